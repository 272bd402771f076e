# Workload power and same-flow loop slack of the loaded design

# Workload activity
# The SAIF comes from the bench's workload run on the layout netlist. Fewer than 95% of
# pins annotated would leave the figure to default activities, so the session stops.
proc read_workload_activity {saif} {
    if {![file exists $saif]} {
        error "no workload activity at $saif"
    }
    read_saif -scope lalibela_cce_tb/dut $saif
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    set total 0
    set annotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> source pins]} {
            incr total $pins
            if {$source ne "unannotated"} {
                incr annotated $pins
            }
        }
    }
    if {$total == 0} {
        error "unread activity annotation report: $annotation"
    }
    set share [expr {100.0 * $annotated / $total}]
    if {$share < 95.0} {
        error [format "workload activity on %.1f%% of %d pins, under 95%%" $share $total]
    }
    return [list $annotated $total]
}

# Leakage, leakage of the standard cells alone and total power at one corner, in mW
# The groups come as total, sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total.
proc workload_power {corner} {
    set groups [sta::design_power [sta::find_scene $corner]]
    set leakage [lindex $groups 2]
    set macro_leakage [lindex $groups 18]
    return [list [expr {$leakage * 1e3}] [expr {($leakage - $macro_leakage) * 1e3}] [expr {[lindex $groups 3] * 1e3}]]
}

# Loop registers
# The first half runs from the SRAM read data and the result register through the
# forwarding select and the multiplier's carry-save tree to the carry-save register, and
# the second from there through the add, subtract and clamps back to the result register.
proc loop_cells {} {
    global loop_reads loop_results loop_carry_save
    if {[info exists loop_reads]} {
        return
    }
    set loop_reads {}
    set loop_results {}
    set loop_carry_save {}
    foreach cell [get_cells *] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[regexp {^g_lane\[\d+\]\.u_lane\.u_(state|timer)\.u_ram$} $name]} {
            lappend loop_reads $cell
        } elseif {[regexp {^g_lane\[\d+\]\.u_lane\.result_\w+(\[\d+\])?_reg$} $name]} {
            lappend loop_results $cell
        } elseif {[regexp {^g_lane\[\d+\]\.u_lane\.csa_\w+(\[\d+\])?_reg$} $name]} {
            lappend loop_carry_save $cell
        }
    }
    foreach {set_name cells} [list reads $loop_reads results $loop_results carry-save $loop_carry_save] {
        if {[llength $cells] == 0} {
            error "no same-flow loop $set_name cells found"
        }
    }
}

# Worst setup path of one half
proc worst_path {from to corner} {
    set worst {}
    foreach path [find_timing_paths -from $from -to $to -path_delay max -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "no timed path in a half of the same-flow loop"
    }
    return $worst
}

# Worst setup slack of each half in ps, with its start and end points
proc loop_slack {corner} {
    global loop_reads loop_results loop_carry_save
    loop_cells
    set first [worst_path [concat $loop_reads $loop_results] $loop_carry_save $corner]
    set second [worst_path $loop_carry_save $loop_results $corner]
    return [list $first $second]
}

proc loop_line {prefix corner} {
    lassign [loop_slack $corner] first second
    return [format "%s same-flow loop setup WNS %.1f ps (%s): read to carry-save %.1f ps (%s to %s), carry-save to result %.1f ps (%s to %s)" \
        $prefix [expr {min([lindex $first 0], [lindex $second 0])}] $corner \
        [lindex $first 0] [lindex $first 1] [lindex $first 2] \
        [lindex $second 0] [lindex $second 1] [lindex $second 2]]
}
