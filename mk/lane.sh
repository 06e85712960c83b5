#!/usr/bin/env bash
# One lane of make signoff or make release: its steps in order, each after the steps named behind '@'
# (in any lane) have ended. A step that fails is written to the failed-steps file and the lane goes
# on, so that one run shows every miss. Usage:
#   lane.sh LANE BUILD_DIR FAILED_FILE SIGNOFF_LOG_DIR MAKE_COMMAND STEP[@AFTER[,AFTER]] ...
# The make command is an argument and never the environment's MAKE, which the simulator and the
# sign-off's copies read as the make that they run.
set -u
lane=$1
build=$2
failed=$3
signoff_logs=$4
read -r -a make_command <<< "$5"
shift 5
lanes=$build/lanes
mkdir -p "$lanes" "$signoff_logs"

for entry in "$@"; do
  step=${entry%%@*}
  after=""
  if [[ $entry == *@* ]]; then
    after=${entry#*@}
  fi

  for previous in ${after//,/ }; do
    while [ ! -f "$lanes/$previous.done" ]; do
      sleep 10
    done
  done

  start=$(date +%s)
  status=0
  case $step in
    build-*)
      log=$lanes/$step.log
      "${make_command[@]}" --no-print-directory lane-$step > "$log" 2>&1 || status=1
      ;;
    signoff-*)
      name=${step#signoff-}
      log=$signoff_logs/$name.log
      if grep -qx "build-$name" "$failed" 2> /dev/null; then
        echo "SIGNOFF NOT RUN $name: the level did not build" > "$log"
        status=1
      else
        "${make_command[@]}" --no-print-directory lane-$step > "$log" 2>&1 || status=1
      fi
      ;;
    *)
      log=$build/$step.log
      "${make_command[@]}" --no-print-directory "$step" > "$log" 2>&1 || status=1
      ;;
  esac

  seconds=$(( $(date +%s) - start ))
  verdict=""
  if [[ $step == signoff-* ]]; then
    verdict=": $(grep -E '^SIGNOFF ' "$log" | tail -n 1)"
  fi
  if [ $status -eq 0 ]; then
    echo "pass $step ($seconds s, lane $lane)$verdict"
  else
    echo "$step" >> "$failed"
    echo "FAIL $step ($seconds s, lane $lane, see $log)$verdict"
  fi
  touch "$lanes/$step.done"
done

touch "$lanes/$lane.done"
