#!/usr/bin/env bash
# usage: tools/rtl_equivalence.sh OUT NETLIST STAGES "RTL..." "OTHER_RTL..."
# Proves one synthesized netlist equal to two RTL trees in functional mode, both ways after a few cycles,
# so that the two trees are equal to each other. eqcheck runs in the real output folder with its
# inputs one folder below.
set -euo pipefail
out=$1 netlist=$2 stages=$3 first=$4 second=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

rm -rf "$out"
mkdir -p "$out"
real=$(realpath "$out")

for side in first second; do
    mkdir -p "$real/$side/in"
    # shellcheck disable=SC2086
    gatesyn ref --top pxc --lib "$cells" --lib "$sram" --threads 4 -o "$real/$side/in/ref.v" ${!side} \
        > "$real/$side/ref.log" 2>&1 || { tail -5 "$real/$side/ref.log"; exit 4; }
    cp "$netlist" "$real/$side/in/net.v"
    cp -r "$stages" "$real/$side/in/stages"
    cat > "$real/$side/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pxc'
verilog_design2_top: 'pxc'
liberty_files: ['$cells', '$sram']
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
YAML
    status=0
    (cd "$real/$side" && eqcheck --config job.yaml) > "$real/$side.log" 2>&1 || status=$?
    if [ $status -ne 0 ]; then
        tail -3 "$real/$side.log"
        if [ $status -eq 1 ]; then
            echo "rtl equivalence: the netlist differs from the $side RTL"
        else
            echo "rtl equivalence: no answer against the $side RTL"
        fi
        exit $status
    fi
    tail -1 "$real/$side.log"
done
echo "rtl equivalence: pass, both RTL trees equal the netlist"
