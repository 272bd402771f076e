# Threshold voltage shares of the cells, taps and fill left out
source flow/settings.tcl
set_thread_count 1
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $master
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0 || [llength $unknown]} {
    puts "vt: FAIL $total cells counted, [llength $unknown] of no known threshold voltage [lrange $unknown 0 4]"
    exit 1
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set lvt [expr {100.0 * [dict get $counts L] / $total}]
set verdict [expr {$slvt <= $slvt_share_max && $rvt >= $rvt_share_min ? "PASS" : "FAIL"}]
puts [format "vt: %s SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%), LVT %.1f%% of %d cells" \
    $verdict $slvt $slvt_share_max $rvt $rvt_share_min $lvt $total]
if {$verdict eq "FAIL"} {
    exit 1
}
