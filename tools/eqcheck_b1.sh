#!/bin/bash
set -euo pipefail
b1_synth=$(realpath "$1")
b1=$(realpath "$2")
table_views=$(realpath "$3")
work_dir=$(realpath -m "$4")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$table_views/bpu_table_slow.lib")
lib_list=$(printf "'%s', " "${libs[@]}")

rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")

# The synthesized netlist has no chains, so scan_en is held at 0 and scan_out, which the hub's chains
# drive only after layout, is taken off both sides. eqcheck refuses links and inputs in its working
# folder, so the inputs go one folder below a real path.
for side in b1_synth b1; do
  perl -0pe 's/^(module bpu\s*\([^;]*?),\s*scan_out\b/$1/ms; s/^(\s*)output(\s+\[7:0\]\s+scan_out;)/$1wire$2/m' "${!side}" > "$work_dir/in/$side.v"
  if perl -0ne 'exit !(/^module bpu\s*\([^;]*\bscan_out\b/ms || /^\s*output\s[^;]*\bscan_out\b/m)' "$work_dir/in/$side.v"; then
    echo "scan_out is still a port of $side"
    exit 1
  fi
done

# With two clocks the pulse guard has to be off, so glitches on clocks and resets are not looked for.
cat > "$work_dir/job.yaml" <<JOB
input_paths: ['in/b1_synth.v', 'in/b1.v']
verilog_design1_top: bpu
verilog_design2_top: bpu
liberty_files: [${lib_list%, }]
registers: paired
mode: strict
clock: [clk, axi_clk]
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
(cd "$work_dir" && eqcheck --config job.yaml > run.log 2>&1) && status=0 || status=$?
grep -h 'Verdict' "$work_dir/run.log" | sed "s/^.*Verdict/synthesized: Verdict/"
exit $status
