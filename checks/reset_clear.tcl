set script_label "reset clear"
source checks/script_inputs.tcl
need_environment {CLEAR_CORNER CLEAR_DEF CLEAR_PARASITICS CLEAR_SDC CLEAR_RECORD}
set corner $::env(CLEAR_CORNER)
set record $::env(CLEAR_RECORD)

source checks/corner_views.tcl
if {![file readable $::env(CLEAR_PARASITICS)]} { fail "cannot read $::env(CLEAR_PARASITICS)" }
read_clocked_layout $corner $::env(CLEAR_DEF) $::env(CLEAR_SDC) $::env(CLEAR_PARASITICS)

# the synchronizer's output stage launches the core reset at the edge at which it takes effect
set sync {}
foreach register [all_registers -cells] {
    if {[string match {u_core_reset_sync.second*} [get_full_name $register]]} { lappend sync $register }
}
if {[llength $sync] != 1} { fail "[llength $sync] cells match the core reset synchronizer's output stage" }
set sync_name [get_full_name $sync]
set sync_output [get_pins -quiet -of_objects $sync -filter "name == Q"]
if {[llength $sync_output] != 1} { fail "$sync_name has [llength $sync_output] pins Q" }

# registers cleared by the core reset, found before the clear arcs join their outputs to the logic
set registers {}
foreach register [all_registers -cells] { dict set registers [get_full_name $register] 1 }
set held {}
set visited {}
set pending [list $sync_output]
while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            if {[get_name $load] eq "RESET_B"} { dict set held $name 1 }
        } elseif {[get_property $cell ref_name] ne $::sram} {
            lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}
if {![dict size $held]} { fail "no register pin RESET_B follows $sync_name" }
puts "reset clear: $corner [dict size $held] registers cleared by $sync_name"

# A clock gate is followed through buffers and inverters to the clock pins that it drives.
proc gated_sinks {pin} {
    set sinks {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return $sinks }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend sinks {*}[gated_sinks $output]
            }
        } elseif {[string match sg13g2_*lgcp* [get_property $cell ref_name]] && [get_name $load] eq "CLK"} {
            lappend sinks {*}[gated_sinks [get_pins -of_objects $cell -filter "name == GCLK"]]
        } else {
            lappend sinks [get_full_name $cell]
        }
    }
    return $sinks
}

# endpoints: every macro input but the clock, every clock gate enable, every core stream output
set macro_cells [get_cells -quiet -filter "ref_name == $::sram"]
if {![llength $macro_cells]} { fail "no $::sram in the layout" }
set macro_pins {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
    if {[get_name $pin] ne "A_CLK" && ![string match A_BIST_* [get_name $pin]]} { lappend macro_pins $pin }
}

# A gate whose registers all take the core reset may pass or drop edges while the reset clears them, so
# its enable is left out. A gate that also clocks a macro or a register without that reset is timed.
set gate_pins {}
set left_out {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    set sinks [gated_sinks [get_pins -of_objects $gate -filter "name == GCLK"]]
    if {![llength $sinks]} { fail "clock gate [get_full_name $gate] drives no clock pin" }
    set all_held 1
    foreach sink $sinks {
        if {![dict exists $held $sink]} { set all_held 0 }
    }
    if {$all_held} {
        lappend left_out [get_full_name $gate]
    } else {
        lappend gate_pins [get_pins -of_objects $gate -filter "name == GATE"]
    }
}
if {![llength $gate_pins] && ![llength $left_out]} { fail "no clock gate in the layout" }
puts "reset clear: $corner [llength $left_out] clock gates left out, every register behind them takes the core reset"

set output_ports [get_ports {pix_ready res_valid res_data[*] res_sof res_sol}]
if {[llength $output_ports] < 4} { fail "the stream outputs are missing" }

# the clear of a register becomes a timing arc from its reset pin to its output
set sta_preset_clear_arcs_enabled 1

# each endpoint's worst path from the synchronizer, for the edge after the reset takes effect (max)
# and for the edge itself (min)
if {[catch {open $record w} channel]} { fail "cannot write $record" }
puts $channel "corner\tcheck\tclass\tendpoint\tslack_ns\tthrough"
set failed 0
foreach {class pins} [list macro $macro_pins gate $gate_pins output $output_ports] {
    if {![llength $pins]} {
        puts "reset clear: $corner $class no endpoints"
        continue
    }
    foreach check {max min} {
        set paths [find_timing_paths -from $sync -to $pins -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        set worst_pin ""
        set negative 0
        foreach path $paths {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            set through ""
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_name $point_pin] eq "RESET_B"} { set through [get_full_name [get_cells -of_objects $point_pin]] }
            }
            puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $corner $check $class $endpoint $slack $through]
            if {$slack < 0} { incr negative }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin "$endpoint through [expr {$through eq "" ? "no clear" : "the clear of $through"}]"
            }
        }
        if {$worst eq ""} {
            puts "reset clear: $corner $check $class [llength $pins] endpoints, none reached from $sync_name"
        } else {
            puts [format "reset clear: %s %s %s %d endpoints reached of %d, worst %.3f ns at %s, %d negative" \
                $corner $check $class [llength $paths] [llength $pins] $worst $worst_pin $negative]
        }
        incr failed $negative
    }
}
close $channel

if {$failed} { fail "$corner $failed endpoints with negative slack" }
puts "reset clear: $corner pass"
