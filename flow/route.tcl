# Detailed route, after the repair of both modes
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/route_shift.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment

# Function mode after the shift repair
global_route -congestion_iterations 50 -congestion_report_file $out_dir/route_congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out_dir/route_global_setup_ends.rpt
puts [format "route: function mode after the shift repair, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]

# Function mode repaired again
# The shift repair's hold buffers, their legalisation and the new global routes took the
# function mode from +0.1 to -34.3 ps of setup at SS and from 10.0 to 3.9 ps of hold at
# FF on the same estimate (run 011), and detailed routing then left -51.1 and 1.7 ps.
# So the function mode is repaired again before detailed routing.
set_dont_use $place_dont_use
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_final_repair.rpt
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $out_dir/route_final_repair_setup_ends.rpt
puts [format "route: function mode after its second repair, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
source flow/report.tcl
clock_spread_report route ss

# Antennas
# The kit has neither antenna rules nor a diode cell, so there is nothing for repair to
# act on, and the check stands alone.
check_antennas -report_file $out_dir/route_antennas.rpt

# Trunk and branch nets on the double-spacing rule
# The rule is set after global route, which then reserves no extra tracks for it: with
# the rule set at the tree stage the global router took 176 extra passes and 40 minutes
# to clear its overflow, and without it one pass and 13 seconds (run 008), with M5 and
# M6 then 12.6% and 28.1% used. The detailed router keeps the spacing. The kit's width
# tables allow 24 nm and then 120 nm on M5, and 32 nm and then 160 nm on M6, so a
# double-width wire is illegal there (1,425 markers in run 008's first detailed
# route): the tree's wires keep the minimum width, at twice the minimum spacing. The
# chains of padding buffers at the heads are local hops and keep the default rule.
create_ndr -name clock_spaced -spacing {M5:M6 *2}
set tree_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clkpad_* [$net getName]]} {
        continue
    }
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
            if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
    }
    if {$loads > 0 && $sinks == 0} {
        assign_ndr -ndr clock_spaced -net [$net getName]
        incr tree_nets
    }
}
puts "route: $tree_nets tree nets on the double-spacing rule"

# Detailed route
source flow/routing.tcl
detailed_route_counted $out_dir/route_drc.rpt route

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/route.odb
extract_corners $out_dir/route.spef

source flow/report.tcl
stage_reports route
