# Workload power at TT and same-flow loop slack at SS of a routed database
# FLOW_LABEL names the database in every line (before or after the recovery stage).
set ::env(FLOW_CORNERS) "ss tt"
source flow/open.tcl
read_db $::env(FLOW_DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {ss tt} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

source scripts/workload_power.tcl
lassign [read_workload_activity $::env(FLOW_SAIF)] annotated pins
lassign [workload_power tt] leakage cell_leakage total
set label $::env(FLOW_LABEL)
puts [format "power: %s leakage %.3f mW (standard cells %.3f mW), total %.2f mW (tt, workload activity on %d of %d pins)" \
    $label $leakage $cell_leakage $total $annotated $pins]
puts [loop_line "power: $label" ss]

# Floor of the loop's halves, in ps at SS (FLOW_LOOP_FLOOR: read to carry-save, then
# carry-save to result), for a layout that must keep another's loop slack: the line
# fails under either, less 0.05 ps for the rounding of the floor's figures.
if {[info exists ::env(FLOW_LOOP_FLOOR)] && $::env(FLOW_LOOP_FLOOR) ne ""} {
    lassign $::env(FLOW_LOOP_FLOOR) first_floor second_floor
    lassign [loop_slack ss] first second
    set first_slack [lindex $first 0]
    set second_slack [lindex $second 0]
    set verdict [expr {$first_slack >= $first_floor - 0.05 && $second_slack >= $second_floor - 0.05 ? "PASS" : "FAIL"}]
    puts [format "power: %s %s loop floor: read to carry-save %.1f ps (floor %.1f), carry-save to result %.1f ps (floor %.1f)" \
        $verdict $label $first_slack $first_floor $second_slack $second_floor]
    if {$verdict eq "FAIL"} {
        exit 1
    }
}
report_power -corner tt
