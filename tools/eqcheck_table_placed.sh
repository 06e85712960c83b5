#!/bin/bash
set -euo pipefail
placed_db=$1
work_dir=$(realpath -m "$2")
rtl_dir=${3:-rtl}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$placed_db" ]; then
  echo "no placed database: $placed_db"
  exit 1
fi
placed_db=$(realpath "$placed_db")

# eqcheck refuses links and inputs in its working folder, so the inputs go one folder below a real path
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")

# Taps, fill and decap have no Liberty view, and eqcheck would drop them as unknown cells. The router
# leaves them out of the netlist, and no_guess in the job makes any other cell that eqcheck cannot read
# fail the check.
PLACED_DB=$placed_db PLACED_NETLIST=$work_dir/placed.v \
  /usr/local/bin/laypnr -exit -no_init "$(dirname "$0")/placed_netlist.tcl" > "$work_dir/netlist.log" 2>&1 || {
  tail -20 "$work_dir/netlist.log"
  exit 1
}
grep -h '^physical cells left out' "$work_dir/netlist.log"
if ! grep -q '^module bpu_table\b' "$work_dir/placed.v"; then
  echo "no module bpu_table in the netlist of $placed_db"
  exit 1
fi

# The chain drives scan_out, which the RTL ties to 0. With scan_en held at 0 the port is taken off the
# reference and off a copy of the netlist.
perl -0pe 's/^(module bpu_table\s*\([^;]*?),\s*scan_out\b/$1/ms; s/^(\s*)output(\s+scan_out;)/$1wire$2/m' \
  "$work_dir/placed.v" > "$work_dir/in/bpu_table.v"
if perl -0ne 'exit !/^module bpu_table\s*\([^;]*\bscan_out\b/ms' "$work_dir/in/bpu_table.v" ||
   grep -qE '^\s*output\b.*\bscan_out\b' "$work_dir/in/bpu_table.v"; then
  echo "scan_out is still a port of the placed netlist"
  exit 1
fi

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib")

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
rtl_files=("$rtl_dir/bpu_pkg.sv" "$rtl_dir/bpu_sram_bank.sv")
if [ -f "$rtl_dir/bpu_clock_gate.sv" ]; then
  rtl_files+=("$rtl_dir/bpu_clock_gate.sv")
fi
rtl_files+=("$rtl_dir"/bpu_table*.sv)
depth_args=()
if [ -n "${TABLE_UQ_DEPTH:-}" ]; then
  depth_args=(-D "BPU_UQ_DEPTH=$TABLE_UQ_DEPTH")
fi
gatesyn ref --top bpu_table "${lib_args[@]}" "${depth_args[@]}" --remove-port scan_out \
  -o "$work_dir/in/ref.v" --findings "$work_dir/in/findings.txt" "${rtl_files[@]}" > "$work_dir/ref.log" 2>&1 || {
  tail -20 "$work_dir/ref.log"
  exit 1
}

# The synthesis stages are not given as hints, since the placed netlists were proved about as fast
# without them, and faulty ones were found up to five times faster.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/bpu_table.v', 'in/ref.v.boxes']
verilog_design1_top: bpu_table
verilog_design2_top: bpu_table
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {scan_en: 0}
no_guess: true
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

(cd "$work_dir" && eqcheck --config job.yaml > run.log 2>&1) && status=0 || status=$?
grep -hE 'Found difference for|Verdict' "$work_dir/run.log" | sed 's/^.*\[eqcheck\] //'
exit $status
