source flow/settings.tcl
set_thread_count $threads

read_libraries
read_verilog $netlist
link_design $top
read_sdc $sdc

# measured area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flop_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        set flop_growth [expr {$flop_growth + $scan_area - $area}]
    }
}

# The clock tree, the hold delay cells at the SRAM inputs and timing repair add about 15% to the
# synthesized cells on this kit, on top of the scan flops that replace every flop.
set repair_allowance 0.15
set planned_area [expr {$cell_area + $flop_growth + $repair_allowance * $cell_area}]
set core_area [expr {($planned_area + $macro_area) / $utilization}]

# outline
# A die of width aspect * height, with the margins all round, holds the core area. The margins
# are whole sites in x and whole rows in y.
lassign $core_margin margin_x margin_y
set site_master [$scan_master getSite]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
proc core_for {core_area} {
    set a $::aspect
    set b [expr {-2.0 * ($::margin_y * $::aspect + $::margin_x)}]
    set c [expr {4.0 * $::margin_x * $::margin_y - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {int(ceil(($die_height - 2.0 * $::margin_y) / $::row_height))}]
    set sites [expr {int(ceil(($::aspect * $die_height - 2.0 * $::margin_x) / $::site_width))}]
    list $sites $rows
}
lassign [core_for $core_area] sites rows
puts "floorplan: this netlist's own estimate is a core of $sites sites by $rows rows"

# The outline was fixed at RTL freeze, so another netlist of the same RTL keeps it and the estimate
# above is only reported. Before a freeze a trial cell area can set it instead.
if {[llength $frozen_core]} {
    lassign $frozen_core sites rows
} elseif {$trial_cell_area ne ""} {
    lassign [core_for [expr {($trial_cell_area + $macro_area) / $utilization}]] sites rows
    puts [format "floorplan: trial outline for %.0f um2 of cells, a core of %d sites by %d rows" \
        $trial_cell_area $sites $rows]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, repair allowance %.0f um2, macros %.0f um2" \
    $cell_area $flop_growth [expr {$repair_allowance * $cell_area}] $macro_area]
puts [format "floorplan: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, planned utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100.0 * ($planned_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' pin grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
# TopMetal1 carries only the grid, on its own pitch
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# macros
# Each macro takes its row from sram_rows, bank 0 in the west and bank 1 in the east. Rows 0 and 2
# are mirrored so that their pins face north, rows 1 and 3 face south, and rows 1 and 2 stand back
# to back in the middle. Each row pair is centred, so the lane bands run past both ends.
foreach {key place} [sram_places] {
    set srams([join $key ,]) [lindex $place 0]
}
set sram_width [expr {double([[$srams(0,0) getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$srams(0,0) getMaster] getHeight]) / $dbu}]

proc snap {value step} { expr {round($value / $step) * $step} }
set pair_width [expr {2.0 * $sram_width + $seam_width}]
set west_x [snap [expr {$margin_x + ($core_width - $pair_width) / 2.0}] $site_width]
set east_x [snap [expr {$west_x + $sram_width + $seam_width}] $site_width]
set middle [expr {$margin_y + $core_height / 2.0}]
set row_y(0) $margin_y
set row_y(1) [snap [expr {$middle - $side_halo - $sram_height}] $track_y_pitch]
set row_y(2) [snap [expr {$middle + $side_halo}] $track_y_pitch]
set row_y(3) [expr {floor(($margin_y + $core_height - $sram_height) / $track_y_pitch) * $track_y_pitch}]
array set row_orient {0 MX 1 R0 2 MX 3 R0}
array set row_pins_north {0 1 1 0 2 1 3 0}
foreach key [lsort [array names srams]] {
    lassign [split $key ,] row bank
    set x [expr {$bank == 0 ? $west_x : $east_x}]
    place_macro -macro_name [$srams($key) getName] -location [list $x $row_y($row)] \
        -orientation $row_orient($row) -exact
}

# halos
# Rows stop the side halo short of every macro edge, and a hard blockage widens the halo to the
# pin halo on the pin edge, where the capture and write registers and the hold cells stand. The
# seams between the banks are blocked as well.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
foreach key [lsort [array names srams]] {
    lassign [split $key ,] row bank
    set box [$srams($key) getBBox]
    set left [expr {double([$box xMin]) / $dbu - $side_halo}]
    set right [expr {double([$box xMax]) / $dbu + $side_halo}]
    if {$row_pins_north($row)} {
        set bottom [expr {double([$box yMax]) / $dbu}]
        set upper [expr {$bottom + $pin_halo}]
    } else {
        set upper [expr {double([$box yMin]) / $dbu}]
        set bottom [expr {$upper - $pin_halo}]
    }
    create_blockage -region [list $left $bottom $right $upper]
}
foreach row {0 1 2 3} {
    set west [$srams($row,0) getBBox]
    set east [$srams($row,1) getBBox]
    create_blockage -region [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
        [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]]
}

# pins
if {$pin_places eq ""} {
    # The core clock and reset enter at the southwest corner, beside the chip's clock pad.
    set west_end [expr {$west_x - $side_halo}]
    set pin_layer_horizontal Metal3
    set pin_layer_vertical Metal2
    place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list 0 [expr {$margin_y + 20.0}]] -force_to_die_boundary
    place_pin -pin_name rst_core_n -layer $pin_layer_horizontal -location [list 0 [expr {$margin_y + 40.0}]] -force_to_die_boundary

    proc ports_like {patterns} {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] { lappend names [get_name $port] }
        }
        return $names
    }
    set edge_low [expr {$margin_y + 0.15 * $core_height}]
    set edge_high [expr {$margin_y + 0.85 * $core_height}]
    proc pin_span {span} {
        if {![llength $span]} { return $::edge_low-$::edge_high }
        lassign $span low high
        return [expr {$::margin_y + $low}]-[expr {$::margin_y + $high}]
    }
    set_io_pin_constraint -pin_names [ports_like {pix_*}] -region left:[pin_span $pixel_pin_span]
    set_io_pin_constraint -pin_names [ports_like {res_*}] -region right:[pin_span $result_pin_span]
    set_io_pin_constraint -pin_names [ports_like {reg_* clk_reg rst_reg_n}] \
        -region top:[expr {$margin_x + 10.0}]-[expr {$west_end - 10.0}]
    set_io_pin_constraint -pin_names [ports_like {scan_*}] \
        -region bottom:[expr {$margin_x + 10.0}]-[expr {$west_end - 10.0}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # A speed grade takes every signal pin where the released layout has it.
    set file [open $pin_places]
    set placed {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line name layer x y width height status
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            {*}[expr {$status eq "placed" ? "-placed_status" : ""}]
        lappend placed $name
    }
    close $file
    set ports [lmap port [get_ports *] { get_name $port }]
    if {[lsort $ports] ne [lsort $placed]} {
        error "floorplan: $pin_places lists [llength $placed] pins for [llength $ports] ports"
    }
    puts "floorplan: [llength $placed] pins placed from $pin_places"
}

source flow/scan_swap.tcl
source flow/grid.tcl

save_stage floorplan
