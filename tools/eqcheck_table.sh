#!/bin/bash
set -euo pipefail
synth_dir=$(realpath "$1")
work_dir=$(realpath -m "$2")
rtl_dir=${3:-rtl}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses links and inputs in its working folder, so the inputs go one folder below a real path
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")
cp "$synth_dir/bpu_table.v" "$work_dir/in/"
cp -r "$synth_dir/stages" "$work_dir/in/"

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
# partition sources, from a patched copy where a third argument names its folder, with the clock gate
# wrapper where that copy has it
rtl_files=("$rtl_dir/bpu_pkg.sv" "$rtl_dir/bpu_sram_bank.sv")
if [ -f "$rtl_dir/bpu_clock_gate.sv" ]; then
  rtl_files+=("$rtl_dir/bpu_clock_gate.sv")
fi
rtl_files+=("$rtl_dir"/bpu_table*.sv)
depth_args=()
if [ -n "${TABLE_UQ_DEPTH:-}" ]; then
  depth_args=(-D "BPU_UQ_DEPTH=$TABLE_UQ_DEPTH")
fi
gatesyn ref --top bpu_table "${lib_args[@]}" "${depth_args[@]}" \
  -o "$work_dir/in/ref.v" --findings "$work_dir/in/findings.txt" "${rtl_files[@]}"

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
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work_dir"
eqcheck --config job.yaml
