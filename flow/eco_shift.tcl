# Shift-mode hold of the routed design at TT and FF, on the shift-mode Liberty copies
# The constraints' helper keeps one mode a session, so the shift mode has sessions of its
# own: one repairs it ahead of the function-mode ECO, and one reads it again on the
# ECO's extraction (ECO_SHIFT_CHECK set).
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
set checking [expr {[info exists ::env(ECO_SHIFT_CHECK)] && $::env(ECO_SHIFT_CHECK) ne ""}]
if {$checking} {
    read_db $out_dir/eco.odb
    set parasitics $out_dir/eco.spef
} else {
    read_db $out_dir/route.odb
    set parasitics $out_dir/route.spef
}

# Parasitics ahead of constraints
# The port delays count from the register nearest the mean clock arrival, which the
# constraints pick when they are read, so the SPEF is read first, as at sign-off. With
# the constraints first, s_axi_wdata[24] read +6.3 ps of hold at TT where sign-off read
# -6.5 ps (run 012).
foreach corner [dict keys $corner_names] {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

proc shift_hold {when} {
    global corner_names
    set figures {}
    set worst 1e9
    foreach corner [dict keys $corner_names] {
        set scene [sta::find_scene $corner]
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set worst [expr {min($worst, $slack)}]
        lappend figures [format "%.1f ps TNS %.1f ps (%s)" $slack \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $corner]
    }
    puts "eco: shift mode $when, hold WNS [join $figures {, }]"
    return $worst
}

if {$checking} {
    set worst [shift_hold "after extraction"]
    report_checks -path_delay min -group_path_count 30 -format end > $out_dir/eco_shift_hold_ends.rpt
    puts [format "eco: shift mode hold %s its target of %.1f ps" \
        [expr {$worst >= $eco_hold_target ? "meets" : "MISSES"}] $eco_hold_target]
    exit
}
shift_hold "before repair"

# Cells as routed, without taps and fill, for the ECO's count of added cells
set block [ord::get_db_block]
set routed_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
        incr routed_cells
    }
}
set handle [open $out_dir/eco_routed_cells.txt w]
puts $handle $routed_cells
close $handle

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
set_dont_use $place_dont_use

# Hold buffers
# The routed cells are locked while the buffers go in, so that no routed cell moves and
# legalization places the new buffers alone.
set routed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set routed [$inst getName] $inst
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
dict for {name inst} $routed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# The nets on the new buffers lose their wires, so that the ECO's route draws them again.
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
shift_hold "after repair"
puts "eco: shift mode, $added hold buffers added"
report_checks -path_delay min -group_path_count 30 -format end > $out_dir/eco_shift_repair_ends.rpt
write_db $out_dir/eco_shift.odb
