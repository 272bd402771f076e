# Per-layer wire RC of the global-route estimate fitted to the routed extraction
source flow/open.tcl
set out_dir $::env(CORRELATE_OUT)
set layer_rc_file $::env(LAYER_RC_FILE)
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out_dir
read_db $::env(FLOW_DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment

# Fresh global route
# The guides stored in the database come back dilated to whole boxes, and their
# estimate reads about 20 ps worse than a fresh route of the same netlist, so the
# routes are rebuilt as the route stage builds them.
global_route -congestion_iterations 50

# Net wire R and C of the current parasitics
proc write_net_rc {file} {
    set stream [open $file w]
    puts $stream "net,type,resistance_ohm,capacitance_ff"
    foreach net [get_nets *] {
        set type [[sta::sta_to_db_net $net] getSigType]
        if {$type ne "SIGNAL" && $type ne "CLOCK"} {
            continue
        }
        puts $stream [format "%s,%s,%.4f,%.6f" [get_full_name $net] [string tolower $type] \
            [rsz::sum_parasitic_network_resist $net] \
            [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
    }
    close $stream
}

# Setup paths to the given endpoints: slack, net and cell delay, and each net arc
proc write_paths {file endpoints} {
    set stream [open $file w]
    puts $stream "endpoint,slack_ps,net_delay_ps,from,to,arc_delay_ps"
    foreach endpoint $endpoints {
        set path_end [find_timing_paths -path_delay max -to [get_pins $endpoint]]
        set points [get_property $path_end points]
        set arcs {}
        set net_delay 0.0
        for {set index 1} {$index < [llength $points]} {incr index} {
            set from [get_property [lindex $points [expr {$index - 1}]] pin]
            set to [get_property [lindex $points $index] pin]
            if {[get_property $to direction] ne "input" || [get_property $from direction] eq "input"} {
                continue
            }
            set delay [expr {[get_property [lindex $points $index] arrival] \
                - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
            set net_delay [expr {$net_delay + $delay}]
            lappend arcs [get_full_name $from] [get_full_name $to] $delay
        }
        set slack [get_property $path_end slack]
        puts $stream [format "%s,%.2f,%.2f,,," $endpoint $slack $net_delay]
        foreach {from to delay} $arcs {
            puts $stream [format "%s,,,%s,%s,%.2f" $endpoint $from $to $delay]
        }
    }
    close $stream
}

proc setup_summary {label} {
    puts [format "rc: %s, setup WNS %.1f ps, TNS %.1f ps (ss)" $label \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
}

# Layer lengths and via counts of the global routes
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        lappend layers [$layer getNumber] [$layer getName] [$layer getRoutingLevel]
    }
}
set stream [open $out_dir/route_layers.csv w]
set header net
foreach {number name level} $layers {
    append header ,$name
}
puts $stream $header
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" && [$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set lengths [grt::route_layer_lengths $db_net]
    set line [get_full_name $net]
    foreach {number name level} $layers {
        set value [lindex $lengths $number]
        if {$level > 0} {
            set value [format %.3f [ord::dbu_to_microns $value]]
        }
        append line ,$value
    }
    puts $stream $line
}
close $stream

# Estimate with the platform's values
estimate_parasitics -global_routing
setup_summary "estimate, platform values"
write_net_rc $out_dir/nets_estimate.csv

# Extraction of the routed wires
read_spef $::env(FLOW_SPEF)
setup_summary "extraction"
write_net_rc $out_dir/nets_extraction.csv
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path_end slack] < 0 && [llength $endpoints] < 20} {
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
}
write_paths $out_dir/paths_extraction.csv $endpoints

# Fit of the layer values
exec $python scripts/correlate_rc.py fit $out_dir $layer_rc_file >@ stdout 2>@ stderr

# Estimate with the fitted values
source $layer_rc_file
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
setup_summary "estimate, fitted values"
write_net_rc $out_dir/nets_fitted.csv
write_paths $out_dir/paths_fitted.csv $endpoints

# Estimate with the platform's values again, for the same paths
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
write_paths $out_dir/paths_estimate.csv $endpoints

exec $python scripts/correlate_rc.py report $out_dir >@ stdout 2>@ stderr
