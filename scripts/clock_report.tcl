# Insertion delay and skew of both functional clocks at one corner
source flow/open.tcl
set corner $::env(FLOW_CORNER)
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# Sinks by clock
# Every flop and macro clock pin counts, and the clock gates, which are nodes of the
# tree, do not.
set sinks {core_clk {} axi_clk {}}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $sinks $name]} {
            dict lappend sinks $name $pin
        }
    }
}

set failures 0
set limits [dict create core_clk $insertion_limit_core axi_clk $insertion_limit_axi]
set means {}
foreach clock {core_clk axi_clk} {
    set pins [dict get $sinks $clock]
    set arrivals {}
    set macros 0
    set unmeasured 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unmeasured
            continue
        }
        lappend arrivals $arrival
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
    }
    if {[llength $arrivals] == 0 || $unmeasured} {
        puts "clock: FAIL $clock $corner [llength $pins] sinks, $unmeasured without an arrival"
        incr failures
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    set skew [expr {$latest - $earliest}]
    set limit [dict get $limits $clock]
    set verdict [expr {$latest <= $limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "clock: %s %s %s insertion %.1f ps (limit %s), earliest %.1f, mean %.1f, skew %.1f ps (limit %s), %d sinks with %d macro pins" \
        $verdict $clock $corner $latest $limit $earliest $mean $skew $skew_limit [llength $arrivals] $macros]
}
if {[dict size $means] == 2} {
    puts [format "clock: axi_clk mean arrival %.1f ps from core_clk's at %s" \
        [expr {[dict get $means axi_clk] - [dict get $means core_clk]}] $corner]
}

puts "clock: $failures failures at $corner"
if {$failures} {
    exit 1
}
