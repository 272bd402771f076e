# Version 2: the same-flow loop back to its floor after recovery
# The plan keeps each half of the loop at SS at or above release 1.2's slack (LOOP_FLOOR,
# in ps). Recovery judges a cell against the ECO's setup margin only, so on version 2's
# layout it left the carry-save-to-result half at +16.9 ps against +18.0 (run 021). Here
# the logic cells of a short half's worst path move one threshold voltage down, the
# slowest stage first, until the half meets its floor. A swap that leaves the half no
# better, or costs setup, hold or slew elsewhere, goes back. A swap changes no wire, so
# the ECO's extraction stands, and the result is written over recover.odb.
set ::env(FLOW_CORNERS) "ss tt ff"
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/recover.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A swap drops the parasitics on the cell's pins, as in recovery.
proc read_eco_spef {} {
    global out_dir
    foreach corner {ss tt ff} {
        read_spef -corner $corner $out_dir/eco.spef
    }
}
read_eco_spef
source scripts/workload_power.tcl

lassign $::env(LOOP_FLOOR) floor_read floor_result
set hold_floor 5.0
set faster {R L L SL}

proc worst_slacks {} {
    set slacks [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
    foreach corner {ss tt ff} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return $slacks
}

proc half_slacks {} {
    lassign [loop_slack ss] first second
    return [list [lindex $first 0] [lindex $second 0]]
}

# Logic stages of a half's worst path, slowest first, as {delay instance}
proc path_stages {from to} {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -corner ss -group_path_count 1] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -of_objects $pin]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {![regexp {^(SDF|DFF|ICG)} $master]} {
                lappend stages [list [expr {$arrival - $previous}] $name]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 0 $stages]
}

set start [worst_slacks]
set start_slew [sta::max_slew_violation_count]
lassign [half_slacks] read_slack result_slack
puts [loop_line "recover: loop before" ss]
set kept_back {}
set swaps 0
for {set step 0} {$step < 20} {incr step} {
    lassign [half_slacks] read_slack result_slack
    if {$read_slack >= $floor_read && $result_slack >= $floor_result} {
        break
    }
    if {$result_slack - $floor_result < $read_slack - $floor_read} {
        set stages [path_stages $loop_carry_save $loop_results]
        set half 1
    } else {
        set stages [path_stages [concat $loop_reads $loop_results] $loop_carry_save]
        set half 0
    }
    set chosen ""
    foreach stage $stages {
        set inst [$block findInst [lindex $stage 1]]
        set master [[$inst getMaster] getName]
        if {[dict exists $kept_back [$inst getName]] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
            continue
        }
        set new [$db findMaster ${base}_ASAP7_75t_[dict get $faster $vt]]
        if {$new ne "NULL"} {
            set chosen [list $inst [$inst getMaster] $new]
            break
        }
    }
    if {$chosen eq ""} {
        break
    }
    lassign $chosen inst old new
    set before [lindex [list $read_slack $result_slack] $half]
    $inst swapMaster $new
    read_eco_spef
    set after [lindex [half_slacks] $half]
    lassign [worst_slacks] setup_ss hold_ss hold_tt hold_ff
    lassign $start start_setup start_hold_ss start_hold_tt start_hold_ff
    if {$after <= $before || $setup_ss < min($start_setup, 5.0)
        || min($hold_ss, $hold_tt, $hold_ff) < min($start_hold_ss, $start_hold_tt, $start_hold_ff, $hold_floor)
        || [sta::max_slew_violation_count] > $start_slew} {
        $inst swapMaster $old
        read_eco_spef
        dict set kept_back [$inst getName] 1
        puts [format "recover: loop %s to %s put back (half %.1f to %.1f ps)" [$inst getName] [$new getName] $before $after]
    } else {
        incr swaps
        puts [format "recover: loop %s %s to %s, half %.1f to %.1f ps" [$inst getName] [$old getName] [$new getName] $before $after]
    }
}
puts [loop_line "recover: loop after $swaps swaps," ss]
lassign [half_slacks] read_slack result_slack
if {$read_slack < $floor_read || $result_slack < $floor_result} {
    puts [format "recover: loop floor MISSED, %.1f and %.1f ps against %.1f and %.1f" $read_slack $result_slack $floor_read $floor_result]
} else {
    puts "recover: loop floor met"
}
lassign [worst_slacks] setup_ss hold_ss hold_tt hold_ff
puts [format "recover: loop setup WNS %.1f ps (ss), hold WNS %.1f / %.1f / %.1f ps (ss / tt / ff), %d pins over their slew limit" \
    $setup_ss $hold_ss $hold_tt $hold_ff [sta::max_slew_violation_count]]

write_db $out_dir/recover.odb
