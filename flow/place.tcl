# Placement repair and legalization at both corners
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/global_place.odb
set ::scan_enable_free 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $place_dont_use

# Port buffers and electrical repair
# Nets over 32 loads are split into buffer trees. On such nets the global-route
# estimate read single wire delays far short of the extraction (34 ps against 85 ps on
# a 71-load net of a lane's profile select, run 008d), while per-layer resistance and
# capacitance already agreed with it in total.
estimate_parasitics -placement
buffer_ports
set_max_fanout 32 [current_design]
repair_design

# Setup repair
# Hold is repaired after the clock tree, since ideal clocks give it no meaning yet.
repair_timing -setup -setup_margin $setup_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
source flow/report.tcl
stage_reports place

write_db $out_dir/place.odb
