# Global route, repair on its parasitics, detailed route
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

# Global route
# The router stops with an error while any overflow is left.
global_route -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
global_connect
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out_dir/route_global_setup_ends.rpt
puts [format "route: after global route and repair, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
write_db $out_dir/route_global.odb

# Antennas
# The kit has neither antenna rules nor a diode cell, so there is nothing for repair to
# act on, and the check stands alone.
check_antennas -report_file $out_dir/route_antennas.rpt

# Detailed route
source flow/routing.tcl
detailed_route_counted $out_dir/route_drc.rpt route

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/route.odb
extract_corners $out_dir/route.spef

source flow/report.tcl
stage_reports route
