# Timing and area reports of a stage, at SS for setup and FF for hold
proc stage_reports {stage} {
    global out_dir
    set report $out_dir/${stage}_timing.rpt
    report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} > $report
    report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -corner ss -group_path_count 30 -format end > $out_dir/${stage}_setup_ends.rpt
    report_checks -path_delay min -corner ff -group_path_count 30 -format end > $out_dir/${stage}_hold_ends.rpt

    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
    set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
    puts [format "%s: setup WNS %.1f ps TNS %.1f ps (ss), hold WNS %.1f ps TNS %.1f ps (ff), hold WNS %.1f ps (ss)" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns $hold_ss]

    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    puts "$stage: $cells cells without taps and fill"
    report_design_area
}

# Clock pin slew at one corner, worst pins first; stops the stage over a limit, if given
proc clock_slew_report {stage corner {limit ""}} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [list [get_property $pin slew_max] $pin]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    if {$limit eq ""} {
        lassign [lindex $slews 0] worst worst_pin
        puts [format "%s: clock pin slew at %s, worst %.1f ps at %s of %d pins" \
            $stage [string toupper $corner] $worst [get_full_name $worst_pin] [llength $slews]]
        return
    }
    set over 0
    foreach entry $slews {
        lassign $entry slew pin
        if {$slew <= $limit} {
            break
        }
        if {[incr over] <= 10} {
            puts [format "%s: %.1f ps at %s on %s" $stage $slew [get_full_name $pin] \
                [get_full_name [get_nets -of_objects $pin]]]
        }
    }
    lassign [lindex $slews 0] worst worst_pin
    puts [format "%s: clock pin slew at %s, worst %.1f ps at %s, %d of %d pins over %.0f ps" \
        $stage [string toupper $corner] $worst [get_full_name $worst_pin] $over [llength $slews] $limit]
    if {$over > 0} {
        error "$stage: $over clock pins over $limit ps at [string toupper $corner]"
    }
}

# Insertion delay and skew of core_clk at one corner, as the clock report measures them:
# every flop and macro clock pin on the clock, the clock gates left out
proc clock_spread_report {stage corner} {
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "$stage: no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "%s: core_clk at %s, insertion %.1f ps, skew %.1f ps over %d sinks" \
        $stage [string toupper $corner] $latest [expr {$latest - $earliest}] [llength $arrivals]]
}
