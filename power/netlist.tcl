source flow/settings.tcl
source checks/script_inputs.tcl
set script_label power-netlist
need_environment {POWER_LAYOUT POWER_NETLIST}
if {![file exists $::env(POWER_LAYOUT)]} { fail "missing input $::env(POWER_LAYOUT)" }

foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
read_liberty $cell_lib
read_liberty $sram_lib
if {[file extension $::env(POWER_LAYOUT)] eq ".def"} {
    read_def $::env(POWER_LAYOUT)
} else {
    read_db $::env(POWER_LAYOUT)
}
write_verilog $::env(POWER_NETLIST)
