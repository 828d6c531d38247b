set script_label "path detail"
source checks/script_inputs.tcl
need_environment {PATH_SIGNOFF PATH_CORNER PATH_KIND PATH_LIST PATH_SDC}
set run $::env(PATH_SIGNOFF)
set corner $::env(PATH_CORNER)
set kind $::env(PATH_KIND)

# The libraries that the run timed with are named in its own script for the corner. They are read with
# its layout and parasitics, so that every slack is the run's.
set script $run/timing/func/$corner/sta.tcl
foreach file [list $script $run/layout/final.odb $run/parasitics/$corner.spef $::env(PATH_SDC) $::env(PATH_LIST)] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set libraries {}
set handle [open $script]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::libs (\[list .*\])$} $line -> listed]} { set libraries [subst $listed] }
}
close $handle
if {[llength $libraries] == 0} { fail "no libraries named in $script" }
foreach library $libraries { read_liberty $library }
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

# Instance names hold brackets and bus pins do too, so only the instance part is escaped.
proc endpoint {name} {
    set slash [string last / $name]
    if {$slash < 0} { return [get_ports $name] }
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    return [get_pins $instance[string range $name $slash end]]
}

# one path a class, as listed by runs/worst_paths.py
set list [open $::env(PATH_LIST)]
set count 0
while {[gets $list line] >= 0} {
    lassign [split $line \t] line_kind line_corner label start end
    if {$line_kind ne $kind || $line_corner ne $corner} continue
    set from [endpoint $start]
    set to [endpoint $end]
    if {$from eq "" || $to eq ""} { fail "$label: $start or $end not found" }
    set side [expr {[string first / $start] < 0 ? "-from" : "-through"}]
    set command [list report_checks -path_delay $kind $side $from -to $to -format full_clock_expanded \
        -fields {input_pins fanout cap slew} -digits 3]
    with_output_to_variable text $command
    if {![string match "*slack (*" $text]} { fail "$label: no path from $start to $end" }
    puts "path detail: class $label"
    puts $text
    incr count
}
close $list
if {$count == 0} { fail "no $kind path at $corner in $::env(PATH_LIST)" }
puts "path detail: $count classes at $corner"
