set output [lindex $argv 0]
set sources [lrange $argv 1 end]
set_thread_count [expr {min(8, [info exists ::env(THREADS)] ? $::env(THREADS) : 8)}]

# libraries at the slow corner, the macro last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops, the lockup latch and hold delay cells are added in layout, and the RTL instantiates
# its clock gates, so synthesis maps plain flops of one drive.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# registers keep their names and polarity for the slice placement and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# top module of the design file, pxc unless a derivative names its own
set top [expr {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne "" ? $::env(SYNTH_TOP) : "pxc"}]
read_slang -top $top {*}$sources
link_design $top
# a speed grade gives its core period, which the constraints take in place of their own
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
read_sdc -read_dir /opt/signoff constraints/pxc_func.sdc

# Paths into the registers of SYNTH_SPEED_INSTANCES lose SYNTH_SPEED_MARGIN ns in synthesis alone, so
# that their sums and products are built for speed while the goal of the rest stays balanced.
set speed_instances [expr {[info exists ::env(SYNTH_SPEED_INSTANCES)] ? $::env(SYNTH_SPEED_INSTANCES) : ""}]
if {[llength $speed_instances]} {
    if {![info exists ::env(SYNTH_SPEED_MARGIN)] || ![string is double -strict $::env(SYNTH_SPEED_MARGIN)]} {
        error "SYNTH_SPEED_INSTANCES needs SYNTH_SPEED_MARGIN in ns"
    }
    set speed_registers {}
    foreach pattern $speed_instances {
        set registers [get_cells -quiet -hierarchical -filter "is_hierarchical == 0" $pattern.*]
        if {![llength $registers]} { error "SYNTH_SPEED_INSTANCES: no register under $pattern" }
        lappend speed_registers {*}$registers
    }
    set_path_margin $::env(SYNTH_SPEED_MARGIN) -to $speed_registers
    puts "synthesis: margin of $::env(SYNTH_SPEED_MARGIN) ns on paths to [llength $speed_registers] registers of $speed_instances"
}

# Clock gates are inferred in the instances of SYNTH_GATED_INSTANCES alone, one for each enable of at least
# SYNTH_GATE_BITS registers, with at most that many behind each gate. Every asynchronous clear is reached by the
# core reset through the scan bypass, and synthesis takes no enable behind a clear that lies under a path
# exception or an untimed input, so for this decision alone the reset's exceptions go and the scan inputs are
# timed like the pixel stream. Layout and sign-off read the constraints as written.
set gated_instances [expr {[info exists ::env(SYNTH_GATED_INSTANCES)] ? $::env(SYNTH_GATED_INSTANCES) : ""}]
if {[llength $gated_instances]} {
    if {![info exists ::env(SYNTH_GATE_BITS)] || ![string is integer -strict $::env(SYNTH_GATE_BITS)]} {
        error "SYNTH_GATED_INSTANCES needs SYNTH_GATE_BITS"
    }
    unset_path_exceptions -from [get_ports rst_core_n]
    set_input_delay 0 -clock clk_core [get_ports {scan_mode scan_en}]
    set gated_registers {}
    foreach pattern $gated_instances {
        lappend gated_registers $pattern.*
    }
    # registers of those instances that keep their enable multiplexers, from SYNTH_UNGATED_REGISTERS
    set ungated [expr {[info exists ::env(SYNTH_UNGATED_REGISTERS)] ? $::env(SYNTH_UNGATED_REGISTERS) : ""}]
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_BITS) -max_bits $::env(SYNTH_GATE_BITS) \
        {*}[expr {[llength $ungated] ? [list -except $ungated] : {}}] {*}$gated_registers
    puts "synthesis: clock gates for enables of $::env(SYNTH_GATE_BITS) or more registers in $gated_instances"
}

# mapping goal from SYNTH_MAPPING
set mapping [expr {[info exists ::env(SYNTH_MAPPING)] ? $::env(SYNTH_MAPPING) : "balanced"}]
switch -- $mapping {
    balanced { synthesize -stages $output/stages }
    area { synthesize -goal area -stages $output/stages }
    delay { synthesize -goal speed -stages $output/stages }
    default { error "SYNTH_MAPPING must be balanced, area or delay, not $mapping" }
}
report_results
write_netlist $output/pxc.v
report_cell_usage > $output/cells.rpt

# counts with and without buffers, macros apart
set file [open $output/cells.rpt]
set report [read $file]
close $file
array set total {cells 0 area 0.0 buffers 0 buffer_area 0.0 macros 0 macro_area 0.0}
foreach {line count area cell} [regexp -all -inline -line {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $report] {
    if {$cell eq "cells"} continue
    if {[string match RM_* $cell]} {
        set total(macros) [expr {$total(macros) + $count}]
        set total(macro_area) [expr {$total(macro_area) + $area}]
        continue
    }
    set total(cells) [expr {$total(cells) + $count}]
    set total(area) [expr {$total(area) + $area}]
    if {[string match sg13g2_buf_* $cell]} {
        set total(buffers) [expr {$total(buffers) + $count}]
        set total(buffer_area) [expr {$total(buffer_area) + $area}]
    }
}
set summary [format "cells %d area %.0f um2; without buffers %d area %.0f um2; macros %d area %.0f um2" \
    $total(cells) $total(area) [expr {$total(cells) - $total(buffers)}] [expr {$total(area) - $total(buffer_area)}] \
    $total(macros) $total(macro_area)]
set file [open $output/counts.txt w]
puts $file $summary
close $file
puts "synthesis: $summary"
