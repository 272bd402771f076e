# Route of the ECO's new and resized cells, extraction and its figures
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/eco_placed.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Nets that stopped an earlier route
# The router can stop with DRT-1231 on a pin whose net the ECO did not touch and whose
# wire meets the pin in another routing tile than the pin's access point (run 012). A
# second route in the same session keeps the stopped pass's wires and ends on shorts,
# so this session writes those nets to eco_reroute.txt and stops, and its next run
# removes their wires before it routes.
set reroute_file $out_dir/eco_reroute.txt
if {[file exists $reroute_file]} {
    set handle [open $reroute_file]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco: wire of $name removed ahead of the route"
        }
    }
    close $handle
}

# Detailed route
source flow/routing.tcl
set route_log ""
if {[catch {tee -variable route_log [list detailed_route_counted $out_dir/eco_drc.rpt eco]} markers]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
        error $markers
    }
    set handle [open $reroute_file a]
    foreach {match pin} $pins {
        set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
        puts $handle [$net getName]
        puts "eco: DRT-1231 at $pin, net [$net getName] to be routed afresh"
    }
    close $handle
    error "eco: route stopped on DRT-1231, nets written to $reroute_file"
}
if {$markers > 0} {
    error "eco: $markers DRC markers after detailed route"
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/eco.odb
extract_corners $out_dir/eco.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Figures against the targets
proc worst {scene kind} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}
proc cell_count {db_block} {
    set cells 0
    set counts {L 0 R 0 SL 0}
    foreach inst [$db_block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER)} $master]} {
            continue
        }
        incr cells
        if {![regexp {^DECAP} $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return [list $cells $counts]
}
lassign [cell_count $block] cells counts
set handle [open $out_dir/eco_routed_cells.txt]
set routed_cells [string trim [read $handle]]
close $handle
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "eco: %d cells after the ECO, %d more than routed, SLVT %.1f%% RVT %.1f%% LVT %.1f%%" \
    $cells [expr {$cells - $routed_cells}] [expr {100.0 * [dict get $counts SL] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}]]

set setup [worst ss max]
set hold_ff [worst ff min]
set hold_tt [worst tt min]
report_checks -path_delay max -group_path_count 1 > /dev/null
set slew_under [expr {100.0 * [sta::max_slew_check_slack_limit]}]
puts [format "eco: function mode on the extraction, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff), %.1f ps (tt), worst slew %.1f%% under its limit" \
    $setup $hold_ff $hold_tt $slew_under]
set missed {}
if {$setup < $eco_setup_margin} {
    lappend missed "setup"
}
if {min($hold_ff, $hold_tt) < $eco_hold_target} {
    lappend missed "hold"
}
if {$slew_under < $eco_slew_target} {
    lappend missed "slew"
}
puts "eco: function mode targets [expr {[llength $missed] ? "MISSED: [join $missed {, }]" : "met"}]"

source flow/report.tcl
stage_reports eco
