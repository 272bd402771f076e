# Setup and hold of one mode at SS, TT and FF on a routed database
set ::env(FLOW_CORNERS) "ss tt ff"
source flow/open.tcl
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}
set mode $::env(FLOW_MODE)
if {$mode eq "func"} {
    set ::scan_enable_free 1
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner {ss tt ff} {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

set failed {}
foreach corner {ss tt ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "slack: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%s)" $mode \
        $setup [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        $hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $corner]
    if {$setup < 0 && $corner eq "ss"} {
        lappend failed "setup at $corner"
    }
    if {$hold < 0} {
        lappend failed "hold at $corner"
    }
}
report_checks -path_delay min -corner ff -group_path_count 10 -format end

if {[llength $failed]} {
    puts "slack: FAIL $mode [join $failed {, }]"
    exit 1
}
puts "slack: PASS $mode"
