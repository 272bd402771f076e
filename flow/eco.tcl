# Timing ECO on the routed design
# The last setup and hold misses that the extracted parasitics show are repaired on the
# routed database: only new and resized cells move, the wires of every net whose pins
# changed or moved are taken up, and the router mends them incrementally.
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/recover.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $out_dir/route.spef
read_spef -corner ff $out_dir/route.spef
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
set_dont_use $place_dont_use

# Margins of the ECO's repair, in ps: a little beyond the sign-off's zero, since the
# extraction after fill moves slack by a few ps.
set eco_setup_margin 5
set eco_hold_margin 5

source flow/routing.tcl
set block [ord::get_db_block]
proc worst {scene kind} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}
set setup_before [worst ss max]
set hold_before [worst ff min]
puts [format "eco: before, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" $setup_before $hold_before]

# Cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    global_connect
    puts "eco: [dict size $touched] nets taken up for the router"

    detailed_route_counted $out_dir/eco_drc.rpt eco
} else {
    puts "eco: no miss under the margins, nothing changed"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/eco.odb

extract_corners $out_dir/eco.spef

source flow/report.tcl
stage_reports eco
