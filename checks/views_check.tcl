source flow/settings.tcl
set_thread_count $threads
set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set constraints $views/work/pxc_model.sdc
file mkdir $work

if {$side eq "model"} {
    # a bare top holding the block as its one instance, with the abstract's pins as its ports
    set file [open $views/$top.lef]
    set directions {}
    set bits {}
    foreach {match name direction} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE SIGNAL} [read $file]] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        dict set directions $base [string tolower $direction]
        if {$bit ne ""} { dict lappend bits $base $bit }
    }
    close $file
    if {![dict size $directions]} { error "views check: no signal pins in $views/$top.lef" }
    set declarations {}
    set connections {}
    dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [lsort -integer [dict get $bits $base]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend declarations "    $direction $range$base;"
        lappend connections ".$base\($base\)"
    }
    set file [open $work/top_$corner.v w]
    puts $file "module pxc_top ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_lef $tech_lef
    read_lef $views/$top.lef
    read_liberty $::env(VIEWS_LIB)
    read_verilog $work/top_$corner.v
    link_design pxc_top
} else {
    foreach lef [list $tech_lef $cell_lef $sram_lef] { read_lef $lef }
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_db $::env(VIEWS_LAYOUT)
    read_spef $views/${top}_$corner.spef
}

# The clocks are ideal at the ports on both sides and propagated inside the block, so the block's
# insertion counts in its arcs as it does in the model's.
read_sdc $constraints
set_propagated_clock [all_clocks]
source tools/view_timing.tcl

# ports that carry no arc: clock sources and ports held by case analysis
set file [open $constraints]
set constant_ports [lmap {match name} [regexp -all -inline {set_case_analysis [01] \[get_ports (\S+)\]} [read $file]] {set name}]
close $file
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Each arc is taken from the worst path of its port and clock, without the port's external delay
# and the clock's uncertainty: setup and hold against the capturing clock at its port, and the
# clock to output delay from the launching edge. The capturing clock's latency counts even where
# the constraints ignore it (resets and crossings), because a Liberty check is always taken against
# the clock pin. A path that the constraints end at a pin with no check and no clock (a reset
# bypass held off by case analysis) has no arc in a model, and is only counted.
proc ns {seconds} { expr {$seconds * 1e9} }
set unclocked 0
set ignored {}
set arcs {}
set timed {}
proc record {port check clock value} {
    set key [list $port $check $clock]
    if {![dict exists $::arcs $key]
        || ($check eq "output_min" ? $value < [dict get $::arcs $key] : $value > [dict get $::arcs $key])} {
        dict set ::arcs $key $value
    }
    dict set ::timed $port 1
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $constant_ports} continue
    if {[get_property $port direction] ni {input output}} continue
    foreach min_max {max min} {
        if {[get_property $port direction] eq "input"} {
            foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1] {
                if {[$end is_output_delay]} continue
                set clock [$end target_clk]
                if {$clock eq "NULL"} {
                    incr unclocked
                    continue
                }
                set data [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]
                set clock_latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                set key [list $name [get_name $clock]]
                if {abs($clock_latency - [$end target_clk_delay]) > 1e-12
                    && (![dict exists $ignored $key] || [ns $clock_latency] > [dict get $ignored $key])} {
                    dict set ignored $key [ns $clock_latency]
                }
                set latency [expr {$clock_latency - [$end check_crpr]}]
                if {$min_max eq "max"} {
                    record $name setup [get_name $clock] [ns [expr {$data + [$end margin] - $latency}]]
                } else {
                    record $name hold [get_name $clock] [ns [expr {$latency + [$end margin] - $data}]]
                }
            }
        } else {
            foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 1] {
                record $name output_$min_max [get_name [$end target_clk]] [ns [$end data_arrival_time]]
            }
        }
    }
}
set bare {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $constant_ports} continue
    if {[get_property $port direction] ni {input output}} continue
    if {![dict exists $timed $name]} { lappend bare $name }
}

set file [open $work/${side}_$corner.arcs w]
dict for {key value} $arcs { puts $file [format "%s %s %s %.4f" {*}$key $value] }
close $file
puts "views check: $side $corner, [dict size $arcs] arcs, [llength $bare] ports without one,\
    [llength $constant_ports] held constant, $unclocked paths ending without a clock"
foreach name $bare { puts "views check: $side $corner: $name has no arc" }
if {$side eq "model" && [llength $bare]} { error "views check: FAIL" }

# the model's arcs against the block's, within 2 % or 10 ps
if {$side eq "block"} {
    set model {}
    set failures [lmap name $bare { format "%s has no arc in the layout" $name }]
    set file [open $work/model_$corner.arcs]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            lappend failures "unparsed model arc: $line"
            continue
        }
        dict set model [lrange $line 0 2] [lindex $line 3]
    }
    close $file
    set largest {0.0 {}}
    set worst {}
    set spread {}
    foreach key [lsort -unique [concat [dict keys $arcs] [dict keys $model]]] {
        if {![dict exists $model $key] || ![dict exists $arcs $key]} {
            lappend failures "[expr {[dict exists $model $key] ? "layout" : "model"}] has no arc $key"
            continue
        }
        set block_value [dict get $arcs $key]
        set model_value [dict get $model $key]
        set difference [expr {$model_value - $block_value}]
        if {abs($difference) > max(0.010, 0.02 * abs($block_value))} {
            lappend failures [format "%s %s %s: model %.4f, layout %.4f" {*}$key $model_value $block_value]
        }
        if {abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $key] }

        # worst of each port group
        lassign $key port check clock
        regsub {\[\d+\]$} $port {} group
        set group_key [list $group $check $clock]
        if {![dict exists $worst $group_key]} {
            dict set worst $group_key [list $model_value $block_value]
            dict set spread $group_key 0.0
        }
        set held [lindex [dict get $worst $group_key] 1]
        if {$check eq "output_min" ? $block_value < $held : $block_value > $held} {
            dict set worst $group_key [list $model_value $block_value]
        }
        dict set spread $group_key [expr {max([dict get $spread $group_key], abs($difference))}]
    }

    puts [format "views check: %-10s %-10s %-8s %8s %8s %10s" group check clock model layout "largest ps"]
    dict for {group_key values} $worst {
        lassign $values model_value block_value
        puts [format "views check: %-10s %-10s %-8s %8.3f %8.3f %10.1f" {*}$group_key $model_value $block_value \
            [expr {1000 * [dict get $spread $group_key]}]]
    }
    puts [format "views check: largest difference %.1f ps at %s" [expr {1000 * [lindex $largest 0]}] [lindex $largest 1]]
    dict for {key latency} $ignored {
        puts [format "views check: %s against %s: the constraints leave out %.3f ns of clock latency" {*}$key $latency]
    }
    foreach failure [lrange $failures 0 19] { puts "views check: $failure" }
    if {[llength $failures]} {
        puts "views check: $corner FAIL, [llength $failures] arcs outside 2 % or 10 ps, missing or unparsed"
        error "views check: FAIL"
    }
    puts "views check: $corner pass"
}
