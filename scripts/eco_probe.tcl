# Slew and same-flow loop of an ECO's database at SS, in a session of its own
# FLOW_DB is the database; FLOW_SPEF, if set, gives the parasitics of the nets that keep
# their wires (release 1.2's extraction), and every other net with more than one pin
# (new, or with its wire removed) takes a placement estimate. FLOW_SLEW_LIMIT, in ps, if
# set, lowers every pin's slew limit to it, as the timing ECO's margin does. Prints the
# loop's two halves, the count of pins over their limit and the report of them. Used by
# run 021 to judge placements of version 2's patch before routing.
set ::env(FLOW_CORNERS) "ss"
source flow/open.tcl
read_db $::env(FLOW_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
estimate_parasitics -placement
set estimated 0
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef -corner ss $::env(FLOW_SPEF)
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            incr estimated
        }
    }
}
puts "probe: $estimated nets on placement estimates besides the extraction"
read_sdc constraints/func.sdc
if {[info exists ::env(FLOW_SLEW_LIMIT)] && $::env(FLOW_SLEW_LIMIT) ne ""} {
    set_max_transition $::env(FLOW_SLEW_LIMIT) [current_design]
}
source scripts/workload_power.tcl
puts [loop_line "probe:" ss]
puts "probe: [sta::max_slew_violation_count] pins over their slew limit"
report_check_types -max_slew -violators
