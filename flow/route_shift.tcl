# Hold repair in the shift mode on global-route parasitics, at TT and FF
# The constraints' helper keeps one mode a session, so the shift mode is repaired in a
# session of its own between the function-mode repair and detailed routing. Its own
# misses are inputs held at 0 ps against the mean clock arrival and the crossings
# that scan_en turns into one clock (run 008d: -6.5 ps at TT, 54 endpoints at FF).
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/route_global.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
set_dont_use $place_dont_use

# Hold
global_route -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion_shift.rpt -verbose
estimate_parasitics -global_routing
proc shift_hold {when} {
    global corner_names
    set figures {}
    foreach name [dict keys $corner_names] {
        set slack [sta::worst_slack_scene [sta::find_scene $name] min]
        lappend figures [format "%.1f ps (%s)" [sta::time_sta_ui $slack] $name]
    }
    puts "route: shift mode $when, hold WNS [join $figures {, }]"
}
shift_hold "before repair"

# Clock pin slew on the global routes
# The shift mode clocks every register on core_clk through the same tree, so the
# global-route estimate of its pins is judged here, at the slower of TT and FF.
source flow/report.tcl
clock_slew_report route "tt and ff" 60.0

repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_shift_repair.rpt
global_connect
shift_hold "after repair"
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/route_shift_hold_ends.rpt
write_db $out_dir/route_shift.odb
