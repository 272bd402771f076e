# Hand-off views at one corner: one mode's constraints, or the timing model and abstract
source flow/open.tcl
set corner $::env(FLOW_CORNER)
set view $::env(FLOW_VIEW)
set views $::env(FLOW_VIEWS)
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1

# Timing model
# The model is read from the resolved functional constraints without their driving cells,
# since the integrating level brings its own drivers and the clock port's would be counted
# into every arc.
if {$view eq "model"} {
    read_sdc $::env(FLOW_SDC)
    write_timing_model -library_name lalibela_cce_$corner -cell_name lalibela_cce $views/lalibela_cce_$corner.lib
    puts "views: $views/lalibela_cce_$corner.lib"
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $views/lalibela_cce.lef
        puts "views: $views/lalibela_cce.lef"
    }
    exit
}

# Constraints as sign-off reads them
# Paths between registers are reported apart, for the views check.
read_sdc constraints/$view.sdc
proc register_slack {side} {
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side -sort_by_slack]
    return [get_property [lindex $ends 0] slack]
}
puts [format "views: %s %s constraints setup %.2f ps hold %.2f ps, between registers setup %.2f ps hold %.2f ps" \
    $view $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [register_slack max] [register_slack min]]

# Resolved constraints
# Every port delay of the block's constraints counts from the mean clock arrival at the
# registers, which write_sdc keeps as a reference pin on the register nearest that mean.
# Here the reference becomes a virtual clock of its clock's waveform and uncertainty, whose
# latency is the mean at this corner, so the port budgets keep their values.
set written $::env(FLOW_OUT)/views_${view}_$corner.written.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle

set references {}
set resolved {}
set clock_end 0
foreach line $lines {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
        set clock_end [expr {[llength $resolved] + 1}]
    }
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{[^\}]+\}\]} $line -> clock]} {
        dict set references $clock 1
        regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
        regsub {\-clock \[get_clocks \{[^\}]+\}\]} $line "-clock \[get_clocks {${clock}_outside}\]" line
    }
    lappend resolved $line
}

set virtual_clocks {}
foreach clock [dict keys $references] {
    set object [get_clocks $clock]
    set waveform [lmap edge [$object waveform] {sta::time_sta_ui $edge}]
    lappend virtual_clocks [format "create_clock -name %s_outside -period %.4f -waveform {%.4f %.4f}" \
        $clock [get_property $object period] {*}$waveform]
    foreach line $lines {
        if {[regexp "^set_clock_uncertainty (.*) $clock\$" $line -> values]} {
            lappend virtual_clocks "set_clock_uncertainty $values ${clock}_outside"
        }
    }
    set mean [mean_clock_arrival $clock]
    lappend virtual_clocks [format "set_clock_latency %.4f \[get_clocks {%s_outside}\]" $mean $clock]
    puts [format "views: %s %s %s mean arrival %.4f ps" $view $corner $clock $mean]
}

set output $views/lalibela_cce_${view}_$corner.sdc
set handle [open $output w]
puts $handle "# Lalibela-CCE $view mode at [string toupper $corner] (ps, fF), written by flow/views.tcl from constraints/$view.sdc on the final layout"
puts $handle "set_units -time ps -capacitance fF"
puts $handle [join [lrange $resolved 0 [expr {$clock_end - 1}]] \n]
puts $handle "# Port clocks, at the mean clock arrival at [string toupper $corner]"
puts $handle [join $virtual_clocks \n]
puts $handle [join [lrange $resolved $clock_end end] \n]
close $handle
puts "views: $output"
