# ECO 2, routing session: the derivative's routed DEF with the connections of the edit list, in which every net
# that the ECO leaves alone is special wiring, so that the router cannot move it. Only the changed nets are routed.
# A net that only gains pins keeps its wire and gets a branch; a net that loses a pin is routed anew.

source flow/common.tcl
if {![info exists ::env(PNR_ECO2_HOOKS)] || ![file exists $::env(PNR_ECO2_HOOKS)]} {
    pnr_fail "PNR_ECO2_HOOKS does not name the layout tool's ECO 2 hook file"
}
source $::env(PNR_ECO2_HOOKS)

set start_def $::env(START_DEF)
set out_dir $::env(ECO2_DIR)
set edits_file $out_dir/edits.txt

pnr_read_lefs
read_def $start_def
set block [ord::get_db_block]

proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        pnr_fail "instance $name not found"
    }
    return $inst
}

proc db_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        pnr_fail "net $name not found"
    }
    return $net
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layer [[[$shape getTechVia] getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {[lsearch $layers $layer] < 0} {
            lappend layers $layer
        }
    }
    return $layers
}

# Edit list
set handle [open $edits_file r]
set edits [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^(#|\s*$)}]
close $handle

# Changed nets
# New nets, nets that gain a pin, and nets that lose one. The last are routed anew and must lie on M1 to M5.
set new_nets {}
set gaining [dict create]
set losing [dict create]
foreach edit $edits {
    switch -- [lindex $edit 0] {
        net {
            lappend new_nets [lindex $edit 1]
        }
        connect {
            lassign $edit kind inst_name pin_name net_name
            set pin [[db_inst $inst_name] findITerm $pin_name]
            if {$pin eq "NULL"} {
                pnr_fail "$inst_name has no pin $pin_name"
            }
            if {[$pin getNet] ne "NULL"} {
                dict set losing [[$pin getNet] getName] 1
            }
            if {[lsearch $new_nets $net_name] < 0} {
                dict set gaining $net_name 1
            }
        }
        default {
            pnr_fail "unread edit: $edit"
        }
    }
}
set rerouted [dict keys $losing]
set branched [lmap name [dict keys $gaining] {expr {[dict exists $losing $name] ? [continue] : $name}}]
set low_branched {}
foreach name [concat $rerouted $branched] {
    set high [lmap layer [wire_layers [db_net $name]] {expr {$layer in {M6 M7 M8 M9} ? $layer : [continue]}}]
    if {[llength $high] && [lsearch $rerouted $name] >= 0} {
        puts "ECO2 rerouted net $name has wire on $high"
    } elseif {![llength $high] && [lsearch $branched $name] >= 0} {
        lappend low_branched $name
    }
}
puts "ECO2 new_nets [llength $new_nets] branched_nets [llength $branched] rerouted_nets [llength $rerouted]"
puts "ECO2 branched $branched"
puts "ECO2 rerouted $rerouted"

# Held wiring
# Every other net becomes special, with its wire as special boxes: the router neither moves nor reroutes it.
set changed [concat $new_nets $branched $rerouted]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO2 held_nets $held"

# Connections
global_route -start_incremental
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        pnr_fail "net $name exists"
    }
    [odb::dbNet_create $block $name] setSigType SIGNAL
}
foreach edit $edits {
    if {[lindex $edit 0] eq "connect"} {
        lassign $edit kind inst_name pin_name net_name
        set pin [[db_inst $inst_name] findITerm $pin_name]
        $pin disconnect
        $pin connect [db_net $net_name]
    }
}
foreach name $rerouted {
    set wire [[db_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# New wire on M2 to M5 only. A branched net that has wire higher up is left free, since the layer range would
# have the router take that wire up again.
hook_eco2_net_layers [concat $new_nets $rerouted $low_branched] M2 M5
global_route -end_incremental
detailed_route -output_drc [pnr_report_file eco2 drc_scratch.rpt] {*}$route_args
set markers [[ord::get_db_block] findMarkerCategory DRC]
puts "ECO2 scratch_drc_markers [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]"
write_def $out_dir/scratch.def
