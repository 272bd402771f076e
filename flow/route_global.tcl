# Global route and repair on its parasitics in the function mode
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
set_dont_use $place_dont_use
set route_slew_margin 20
set route_cap_margin 20

# Global route
# The router stops with an error while any overflow is left.
global_route -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
# Setup and hold margins the size of the gap between this estimate and the routed
# wires' extraction (60 ps and 25 ps) made the routed result worse, setup -99.8 ps and
# hold -33.7 ps with 10,000 more hold buffers (run 008c), so timing keeps the tree
# stage's margins and the ECO on the routed database takes the rest. Slew and
# capacitance take a margin of their own: with none, six pins ended 5.3% over the
# slew limit after extraction (run 008d), and with 10%, eleven pins 2.0% over, so
# the extraction read up to 13% above this estimate (run 010).
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
global_connect
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out_dir/route_repair_setup_ends.rpt
puts [format "route: after global route and repair in the function mode, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
source flow/report.tcl
clock_spread_report route ss
write_db $out_dir/route_global.odb

