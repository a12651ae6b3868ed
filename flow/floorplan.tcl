# Floorplan of uist_tmc: die, rows, tracks, SRAM row, taps, blockages and pins.

source flow/common.tcl
pnr_read_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Sizes
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [pnr_sram_instances]
if {[llength $srams] != 8} {
    pnr_fail "expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# Outline, frozen at RTL freeze: 1.6:1 with west and east short, 53% starting
# utilisation of the frozen netlist (the specification's floorplan section
# derives these numbers). 334 rows of 0.270 um and 2,720 sites of 0.054 um
# inside a 2.16 um margin. The share of the pin channel's vertical tracks
# that the channel width counts on is set here too (see below).
set rows 334
set sites 2720
set margin 2.160
set track_share 0.4
# A level with an outline of its own names a plan file (FLOORPLAN_PLAN) that
# sets rows, sites and track_share in place of these, and may ask for spare
# cells (spare_columns by spare_rows clusters).
set spare_columns 0
set spare_rows 0
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) ne ""} {
    source $::env(FLOORPLAN_PLAN)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cell_area_um2 %.1f macro_area_um2 %.1f" $cell_area $macro_area]
puts [format "FLOORPLAN core_um %.3f x %.3f die_um %.3f x %.3f aspect %.3f rows %d sites %d utilisation_pct %.2f" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Pin channel between the two SRAMs of a pair. Both macros' signal pins
# leave the channel at its south mouth on the vertical layers M3 and M5,
# of which a share of the tracks is counted on (40% for the block); the rest
# carries the power straps and the nets that cross.
set signal_pins 0
foreach mterm [$sram_master_db getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
    }
}
set vertical_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048}]
# Common multiple of the site width (0.054) and the M5 pitch (0.048)
set placement_grid 0.432
set channel_raw [expr {2 * $signal_pins / ($vertical_tracks_per_um * $track_share)}]
# Every SRAM origin stays on the placement grid, so the macro grid's M5
# straps, placed from each origin, land on M5 tracks. The channel is the
# least width that keeps the b macro on the grid, and the pairs stand a
# small gap apart that keeps the next a macro on it.
set sram_step [expr {$placement_grid * ceil($sram_width / $placement_grid - 1e-6)}]
set channel [expr {$placement_grid * ceil(($sram_width + $channel_raw) / $placement_grid - 1e-6) - $sram_width}]
set pair_gap [expr {$sram_step - $sram_width}]
# Rows stop half a channel from every SRAM side, which clears the channels
# of rows, and 8 rows below the SRAM row unless the plan says otherwise.
set halo_x [expr {$channel / 2.0}]
set halo_y [expr {[info exists sram_halo_south] ? $sram_halo_south : 2.160}]
puts [format "FLOORPLAN sram_signal_pins %d channel_um %.3f pair_gap_um %.3f halo_x_um %.3f halo_y_um %.3f" \
    $signal_pins $channel $pair_gap $halo_x $halo_y]

# SRAM row: pairs a00|b00, a01|b01, a10|b10, a11|b11 from west to east.
# The a macro is mirrored (MY) so that its pins face the b macro's across
# the channel; neighbouring pairs stand back to back, pair_gap apart.
proc sram_by_position {srams bank position} {
    foreach inst $srams {
        if {[regexp "u_ram_${bank}${position}\$" [$inst getName]]} {
            return $inst
        }
    }
    pnr_fail "no SRAM instance ends in u_ram_${bank}${position}"
}

set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set row_x0 [expr {$placement_grid * round((($core_x0 + $core_x1) / 2.0 - $row_width / 2.0) / $placement_grid)}]
# A plan may hold the row's east end where an earlier level had it, so that the row grows west only
if {[info exists row_x1_held]} {
    set row_x0 [expr {$placement_grid * round(($row_x1_held - $row_width) / $placement_grid)}]
}
# The SRAMs' M4 pins sit on multiples of 0.048 um from the macro's origin,
# so the origin goes onto the M4 track grid, up to one pitch below the
# core's north edge (0.036 um here).
set m4_pitch 0.048
set sram_y [expr {$m4_pitch * floor(($core_y1 - $sram_height) / $m4_pitch + 1e-6)}]
set x $row_x0
set mouths {}
foreach position {00 01 10 11} {
    set a [sram_by_position $srams a $position]
    set b [sram_by_position $srams b $position]
    place_macro -macro_name [$a getName] -location [list $x $sram_y] -orientation MY -exact
    set channel_x0 [expr {$x + $sram_width}]
    lappend mouths $channel_x0
    place_macro -macro_name [$b getName] -location [list [expr {$channel_x0 + $channel}] $sram_y] -orientation R0 -exact
    set x [expr {$channel_x0 + $channel + $sram_width + $pair_gap}]
}
set row_x1 [expr {$x - $pair_gap}]
foreach inst $srams {
    $inst setPlacementStatus FIRM
}

# Taps in a checkerboard of 14 um: 28 um apart within a row, so every
# cell lies within 14 um of a tap of its row (the limit is 30 um);
# endcaps at the row ends.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance 14 -halo_width_x $halo_x -halo_width_y $halo_y

# Each channel mouth gathers some 150 nets into the logic below: global
# placement leaves 20 rows under it free. The blockage is soft, since the
# taps there are fixed and the legaliser may still use the room.
set mouth_depth 5.400
foreach channel_x0 $mouths {
    set x0 [expr {$channel_x0 - $halo_x}]
    set x1 [expr {$channel_x0 + $channel + $halo_x}]
    set y1 [expr {$sram_y - $halo_y}]
    create_blockage -region [list $x0 [expr {$y1 - $mouth_depth}] $x1 $y1] -soft
}

# Pins on tracks: M4 on the west and east edges, M5 on the north and south.
proc on_track {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_edge_pins {names edge layer first step} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west  { set location [list 0 [on_track $along 0.012 0.048]] }
            east  { set location [list $width [on_track $along 0.012 0.048]] }
            north { set location [list [on_track $along 0.012 0.048] $height] }
            south { set location [list [on_track $along 0.012 0.048] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_bits {name msb lsb} {
    set bits {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set pin_pitch 1.080
set west_pins [concat in_ready in_valid in_tag [bus_bits in_data 31 0]]
set east_pins [concat out_valid out_ready [bus_bits out_data 31 0]]
set middle_y [expr {$die_height / 2.0}]
set first_y [expr {$middle_y + $pin_pitch * ([llength $west_pins] - 1) / 2.0}]
place_edge_pins $west_pins west M4 $first_y [expr {-$pin_pitch}]
set first_y [expr {$middle_y + $pin_pitch * ([llength $east_pins] - 1) / 2.0}]
place_edge_pins $east_pins east M4 $first_y [expr {-$pin_pitch}]

place_edge_pins core_clk south M5 [expr {$die_width / 2.0}] 0

# Control inputs in the middle of the north edge west of the SRAM row.
set north_west_pins {tx_on core_rst_n scan_en}
set control_pitch 2.160
set west_span_middle [expr {($core_x0 + $row_x0 - $halo_x) / 2.0}]
if {[info exists west_span_middle_held]} {
    set west_span_middle $west_span_middle_held
}
place_edge_pins $north_west_pins north M5 \
    [expr {$west_span_middle - $control_pitch * ([llength $north_west_pins] - 1) / 2.0}] $control_pitch

# Scan ports east of the SRAM row, each chain's input beside its output,
# at least every second M5 track.
set scan_pins {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_span_x0 [expr {$row_x1 + $halo_x + 1.0}]
if {[info exists east_span_x0_held]} {
    set east_span_x0 $east_span_x0_held
}
set east_span_x1 [expr {$core_x1 - 1.0}]
set scan_pitch [expr {0.048 * floor(($east_span_x1 - $east_span_x0) / ([llength $scan_pins] - 1) / 0.048)}]
if {$scan_pitch < 0.096} {
    pnr_fail [format "%.3f um east of the SRAM row is too short for %d scan pins" \
        [expr {$east_span_x1 - $east_span_x0}] [llength $scan_pins]]
}
place_edge_pins $scan_pins north M5 $east_span_x0 $scan_pitch

# Pins that a plan adds on the north edge, each at its x
if {[info exists north_extra_pins]} {
    foreach {name along} $north_extra_pins {
        place_edge_pins [list $name] north M5 [expr $along] 0
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        pnr_fail "port [$bterm getName] has no pin"
    }
}

# Spare cells for a later metal-only change (flow/spares.tcl), in the free rows
if {$spare_columns > 0 && $spare_rows > 0} {
    source flow/spares.tcl
    spares_insert $spare_columns $spare_rows [list [expr {$row_x0 - $halo_x}] [expr {$sram_y - $halo_y}] \
        [expr {$row_x1 + $halo_x}] $core_y1]
}

pnr_write_checkpoint floorplan 1_floorplan
