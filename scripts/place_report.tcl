# Placement report of uist_tmc: density and route usage in the lerp
# region, setup slack at SS in func by path group, scan chain lengths.
# Sourced at the end of the placement stage.

# Lerp region: the band under the SRAM row, one half SRAM high, where
# tmc_interp takes the four corners from the macros' rd_out pins.
set sram_x0 1e12
set sram_x1 -1e12
set sram_y0 1e12
foreach inst [pnr_sram_instances] {
    set box [$inst getBBox]
    set sram_x0 [expr {min($sram_x0, [$box xMin])}]
    set sram_x1 [expr {max($sram_x1, [$box xMax])}]
    set sram_y0 [expr {min($sram_y0, [$box yMin])}]
}
set lerp_y1 $sram_y0
set lerp_y0 [expr {$sram_y0 - [[[lindex [pnr_sram_instances] 0] getMaster] getHeight] / 2}]
set lerp_box [list $sram_x0 $lerp_y0 $sram_x1 $lerp_y1]

proc add_to {dictionary_name key value} {
    upvar 1 $dictionary_name dictionary
    if {[dict exists $dictionary $key]} {
        dict set dictionary $key [expr {[dict get $dictionary $key] + $value}]
    } else {
        dict set dictionary $key $value
    }
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Cell area over row area in the region and in its worst 10 um window.
proc region_density {box window} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set columns [expr {int(ceil(($x1 - $x0) / double($window)))}]
    set lines [expr {int(ceil(($y1 - $y0) / double($window)))}]
    set cells [dict create]
    set rows [dict create]
    set total_cells 0.0
    set total_rows 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        for {set column 0} {$column < $columns} {incr column} {
            for {set line 0} {$line < $lines} {incr line} {
                set wx0 [expr {$x0 + $column * $window}]
                set wy0 [expr {$y0 + $line * $window}]
                set area [expr {double([overlap [$rbox xMin] [$rbox xMax] $wx0 [expr {min($x1, $wx0 + $window)}]]) * [overlap [$rbox yMin] [$rbox yMax] $wy0 [expr {min($y1, $wy0 + $window)}]]}]
                add_to rows "$column $line" $area
                set total_rows [expr {$total_rows + $area}]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set ibox [$inst getBBox]
        if {[$ibox xMax] <= $x0 || [$ibox xMin] >= $x1 || [$ibox yMax] <= $y0 || [$ibox yMin] >= $y1} {
            continue
        }
        for {set column 0} {$column < $columns} {incr column} {
            for {set line 0} {$line < $lines} {incr line} {
                set wx0 [expr {$x0 + $column * $window}]
                set wy0 [expr {$y0 + $line * $window}]
                set area [expr {double([overlap [$ibox xMin] [$ibox xMax] $wx0 [expr {min($x1, $wx0 + $window)}]]) * [overlap [$ibox yMin] [$ibox yMax] $wy0 [expr {min($y1, $wy0 + $window)}]]}]
                if {$area > 0} {
                    add_to cells "$column $line" $area
                    set total_cells [expr {$total_cells + $area}]
                }
            }
        }
    }
    set worst 0.0
    dict for {key area} $rows {
        if {$area > 0.25 * $window * $window} {
            set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
            set worst [expr {max($worst, $used / $area)}]
        }
    }
    return [list [expr {$total_rows > 0 ? $total_cells / $total_rows : 0.0}] $worst]
}

set report [open [pnr_report_file place place.rpt] w]
proc note {text} {
    global report
    puts $report $text
    puts "PLACE $text"
}

# Density
set window_um 10
lassign [region_density $lerp_box [expr {$window_um * $dbu}]] lerp_density lerp_worst
note [format "lerp_region_um %.2f %.2f %.2f %.2f" {*}[lmap value $lerp_box {expr {$value / double($dbu)}}]]
note [format "lerp_density_pct %.1f" [expr {100 * $lerp_density}]]
note [format "lerp_worst_window_density_pct %.1f (%d um windows)" [expr {100 * $lerp_worst}] $window_um]
set core [$block getCoreArea]
lassign [region_density [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [expr {$window_um * $dbu}]] core_density core_worst
note [format "core_row_density_pct %.1f" [expr {100 * $core_density}]]
note [format "core_worst_window_density_pct %.1f (%d um windows)" [expr {100 * $core_worst}] $window_um]

# Global route, for the congestion figures only; the routes are not kept.
# Its congestion table (GRT-0096) is in the stage log.
global_route -allow_congestion -verbose
set segments_file [pnr_report_file place global_route_segments.txt]
write_global_route_segments $segments_file

# Route usage by layer in a box: global-route wire length there over the
# length of its tracks. Supply straps count as free tracks, so on M5 to M7
# the figure is a lower bound.
set route_segments {}
set handle [open $segments_file r]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 6 && [lindex $line 2] eq [lindex $line 5]} {
        lappend route_segments $line
    }
}
close $handle

proc route_usage {box layers} {
    lassign $box lx0 ly0 lx1 ly1
    set demand [dict create]
    foreach segment $::route_segments {
        lassign $segment x0 y0 layer0 x1 y1 layer1
        set along_x [overlap [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $lx0 $lx1]
        set along_y [overlap [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $ly0 $ly1]
        if {$y0 == $y1 && $y0 >= $ly0 && $y0 < $ly1} {
            add_to demand $layer0 $along_x
        } elseif {$x0 == $x1 && $x0 >= $lx0 && $x0 < $lx1} {
            add_to demand $layer0 $along_y
        }
    }
    set tech [ord::get_db_tech]
    set usage {}
    foreach layer $layers {
        set pitch [[$tech findLayer $layer] getPitch]
        set capacity [expr {double($lx1 - $lx0) * ($ly1 - $ly0) / $pitch}]
        set used [expr {[dict exists $demand $layer] ? [dict get $demand $layer] : 0.0}]
        lappend usage $layer [expr {100.0 * $used / $capacity}]
    }
    return $usage
}

# Under the SRAM row: the lerp region
foreach {layer pct} [route_usage $lerp_box {M2 M3 M4 M5 M6 M7}] {
    note [format "lerp_route_usage_pct %s %.1f" $layer $pct]
}

# Pin channels: between the two SRAMs of each pair over the macros' height, and in the channel's lowest 10 um,
# its mouth, on the layers that take the pins (M4) and carry them south (M3, M5)
set srams_by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [pnr_sram_instances]]
foreach {west east} $srams_by_x {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [[$west getBBox] yMin]
    set name [regsub {.*u_ram_a} [$west getName] {}]
    foreach {part box} [list whole [list $x0 $y0 $x1 [[$west getBBox] yMax]] mouth [list $x0 $y0 $x1 [expr {$y0 + $window_um * $dbu}]]] {
        note "channel_route_usage_pct $name $part [join [lmap {layer pct} [route_usage $box {M3 M4 M5}] { format "%s %.1f" $layer $pct }]]"
    }
}

# Setup at SS in func on the placement estimate (ideal clocks)
estimate_parasitics -placement
note [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
note [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]

set srams [get_cells -filter "ref_name == $sram_master" *]
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
set path_groups [list \
    register_to_register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    clock_gate_enable [list -to [get_pins -of_objects $clock_gates -filter "direction == input"]] \
    into_sram [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    out_of_sram [list -from $srams] \
    input_ports [list -from [all_inputs]] \
    output_ports [list -to [all_outputs]]]
set paths_file [pnr_report_file place worst_paths.rpt]
file delete $paths_file
foreach {group options} $path_groups {
    set path [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        note "worst_setup_slack_ps $group none"
        continue
    }
    note [format "worst_setup_slack_ps %s %s from %s to %s" $group [sta::format_time [$path slack] 1] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    report_checks -path_delay max {*}$options -group_path_count 1 -fields {slew capacitance fanout} >> $paths_file
}

# Scan chains
note "scan_chain_count [llength $chain_lengths]"
note "scan_chain_length_min [tcl::mathfunc::min {*}$chain_lengths]"
note "scan_chain_length_max [tcl::mathfunc::max {*}$chain_lengths]"
close $report
