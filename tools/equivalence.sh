#!/usr/bin/env bash
# usage: [EQUIVALENCE_TOP=TOP] tools/equivalence.sh NETLIST STAGES OUT RTL...
# Proves the layout netlist, scan stitched, equal to the RTL in functional mode. eqcheck refuses
# inputs in its working folder and paths through links, so it runs in the real output folder with
# its inputs one folder below.
set -euo pipefail
netlist=$1 stages=$2 out=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
top=${EQUIVALENCE_TOP:-pxc}

rm -rf "$out"
mkdir -p "$out/in"
real=$(realpath "$out")

# reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out --threads 8 \
    -o "$real/in/ref.v" "$@" > "$real/ref.log" 2>&1

# the layout netlist with its scan outputs made inner wires
python3 - "$netlist" "$real/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\boutput \[7:0\] scan_out;", "wire [7:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" "$real/in/stages"

cat > "$real/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
YAML

# exit 1 is a proven difference, any other failure is no answer
cd "$real"
eqcheck --config job.yaml || {
    status=$?
    if [ $status -eq 1 ]; then echo "equivalence: the netlist differs from the RTL"; else echo "equivalence: no answer"; fi
    exit $status
}
