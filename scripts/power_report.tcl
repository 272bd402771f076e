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
report_power -corner tt
