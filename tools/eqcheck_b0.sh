#!/bin/bash
set -euo pipefail
a0_synth=$(realpath "$1")
a0_routed=$(realpath "$2")
b0=$(realpath "$3")
table_views=$(realpath "$4")
work_dir=$(realpath -m "$5")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$table_views/bpu_table_slow.lib")
lib_list=$(printf "'%s', " "${libs[@]}")

# one proof in a folder of its own: name, golden, candidate, extra job lines
# eqcheck refuses links and inputs in its working folder, so the inputs go one folder below a real path.
prove() {
  local folder=$work_dir/$1
  mkdir -p "$folder/in"
  cp "$2" "$folder/in/a0.v"
  cp "$3" "$folder/in/b0.v"
  cat > "$folder/job.yaml" <<JOB
input_paths: ['in/a0.v', 'in/b0.v']
verilog_design1_top: bpu
verilog_design2_top: bpu
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: [clk, axi_clk]
control_rule: off
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
$4
JOB
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) && status=0 || status=$?
  grep -h 'Verdict' "$folder/run.log" | sed "s/^.*Verdict/$1: Verdict/"
  return $status
}

rm -rf "$work_dir"
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")

# Against the A0 layout every register, macro and scan link is paired by name, and the scan chains are
# compared too, since the ECO leaves them alone. With two clocks the pulse guard has to be off, so
# glitches on clocks and resets are not looked for.
failed=0
prove routed "$a0_routed" "$b0" "" || failed=1

# Against the synthesized netlist, which has no chains, scan_en is held at 0 and scan_out, which the hub's
# chains drive only after layout, is taken off both sides.
mkdir -p "$work_dir/ports"
for side in a0_synth b0; do
  perl -0pe 's/^(module bpu\s*\([^;]*?),\s*scan_out\b/$1/ms; s/^(\s*)output(\s+\[7:0\]\s+scan_out;)/$1wire$2/m' "${!side}" > "$work_dir/ports/$side.v"
  if perl -0ne 'exit !(/^module bpu\s*\([^;]*\bscan_out\b/ms || /^\s*output\s[^;]*\bscan_out\b/m)' "$work_dir/ports/$side.v"; then
    echo "scan_out is still a port of $side"
    exit 1
  fi
done
prove synthesized "$work_dir/ports/a0_synth.v" "$work_dir/ports/b0.v" "constants: {scan_en: 0}" || failed=1
exit $failed
