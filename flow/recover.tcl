# Threshold-voltage recovery by slack, after the timing ECO
# Logic cells whose paths have setup slack to spare move to a higher threshold voltage,
# one step at a time, with setup at SS and hold at SS, TT and FF judged after every
# pass, so the stage loads all three corners whatever the caller asked for. A swap
# changes no wire, so the ECO's extraction stands for the whole stage.
set ::env(FLOW_CORNERS) "ss tt ff"
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/eco.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# A swap drops the parasitics of the nets on the cell's pins, and the timing then reads
# garbage (-1,021 ps at SS after one pass on run 008d, -56.6 ps in a fresh session), so
# the unchanged wires' SPEF is read again after every change, as in the ECO stage.
proc read_eco_spef {} {
    global out_dir
    foreach corner {ss tt ff} {
        read_spef -corner $corner $out_dir/eco.spef
    }
}
read_eco_spef

# Floors, in ps: a pass goes back whole if setup at SS ends under the lesser of its start
# and the ECO stage's margin, or hold at a corner under the lesser of its start and the
# recovery hold margin.
set recovery_setup_floor 5

# Slew, in ps: a slower cell drives its nets with a slower edge, and that edge slows the
# next cell's output edge too. Judged by slack alone, recovery left 57 pins up to 4.6%
# over the Liberty's 320 ps at SS (run 013's first attempt), so a swapped cell goes back
# where a pin on its output nets, or on the nets that its loads drive, ends over 310 ps
# (the limit less 3%), and the pass goes back whole if more pins break a limit than at
# the start.
set recovery_slew_max 310

set db [ord::get_db]
set block [ord::get_db_block]

# Leakage and the same-flow loop (the workload's total power is make power-report's)
source scripts/workload_power.tcl

# Cells by threshold voltage, taps and fill left out
proc vt_counts {block} {
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc worst_slacks {} {
    set slacks [list [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
    foreach corner {ss tt ff} {
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    }
    return $slacks
}

# Worst setup slack around a cell: at its outputs, at the drivers of its inputs and at the
# outputs of the logic cells that it drives
# A slower cell loads its drivers with more input capacitance, and its slower edge at a
# side input raises the output slew of the next cell, which STA takes as the worst over
# that cell's inputs. Either one slows a critical path that does not pass through the cell
# (the loop lost 1.4 ps on run 008d with only the cell's own slack judged).
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc instance_slack {inst} {
    set worst [output_slack $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set neighbours {}
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && ![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                    lappend neighbours [$load getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            set neighbours [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        }
        foreach neighbour $neighbours {
            set worst [expr {min($worst, [output_slack $neighbour])}]
        }
    }
    return $worst
}

# Worst slew at the pins of an instance's output nets and of the nets that its logic
# loads drive, at the slowest corner loaded
proc pin_slew {iterm} {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    return [expr {[string is double -strict $slew] ? $slew : 0.0}]
}
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}
proc output_slew {inst} {
    set worst 0.0
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [pin_slew $iterm])}]
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
                continue
            }
            foreach next_net [output_nets $load] {
                foreach next_iterm [$next_net getITerms] {
                    set worst [expr {max($worst, [pin_slew $next_iterm])}]
                }
            }
        }
    }
    return $worst
}

proc recovery_figures {when} {
    global block
    set counts [vt_counts $block]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    lassign [workload_power tt] leakage cell_leakage
    puts [format "recover: %s leakage %.3f mW (standard cells %.3f mW) at TT, SLVT %.1f%% RVT %.1f%% LVT %.1f%% of %d cells" \
        $when $leakage $cell_leakage [expr {100.0 * [dict get $counts SL] / $total}] \
        [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] $total]
    puts [loop_line "recover: $when" ss]
    foreach corner {ss tt ff} {
        set scene [sta::find_scene $corner]
        puts [format "recover: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (%s, func)" $when \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]] $corner]
    }
}

recovery_figures before
set start_slacks [worst_slacks]
set start_slew_misses [sta::max_slew_violation_count]
puts "recover: before $start_slew_misses pins over their slew limit"

# Candidates
# Logic cells off the clock tree may move up. Flops, clock buffers and gates keep their
# threshold voltage, so the tree's latency stays as built.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    lappend logic_cells $inst
}
set next_vt {SL L L R}

# Swap by slack
# Each pass moves the SLVT and LVT logic cells whose worst path has more than the pass's
# slack one step up, SLVT to LVT and LVT to RVT, and goes on after the Vt shares are met.
# The slack steps down to the margin, so cells on paths with room to spare go first and
# the later passes see what they cost. A cell that had to go back is not tried again.
set pass_slacks [list 120 60 30 $recovery_setup_margin $recovery_setup_margin $recovery_setup_margin]
set kept_back {}
set pass 0
foreach pass_slack $pass_slacks {
    incr pass
    set candidates {}
    foreach inst $logic_cells {
        set master [[$inst getMaster] getName]
        if {[dict exists $kept_back $inst] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
            continue
        }
        set new [$db findMaster ${base}_ASAP7_75t_[dict get $next_vt $vt]]
        if {$new ne "NULL" && [instance_slack $inst] > $pass_slack} {
            lappend candidates [list $inst [$db findMaster $master] $vt $new]
        }
    }
    set swapped {}
    foreach candidate $candidates {
        lassign $candidate inst old vt new
        if {[$inst swapMaster $new]} {
            lappend swapped [list $inst $old $vt]
        }
    }
    if {[llength $swapped] == 0} {
        if {$pass_slack <= $recovery_setup_margin} {
            puts "recover: pass $pass found no cell with slack to give"
            break
        }
        continue
    }
    read_eco_spef

    # Undo where slack went
    # Swapped cells that now lie on a path under the margin, or drive an edge over the
    # slew ceiling, go back, and then the whole pass if a worst slack fell under its floor
    # or more pins break their slew limit than at the start.
    set below {}
    set moved {SL 0 L 0}
    foreach entry $swapped {
        lassign $entry inst old vt
        if {[instance_slack $inst] < $recovery_setup_margin || [output_slew $inst] > $recovery_slew_max} {
            lappend below $entry
        } else {
            dict incr moved $vt
        }
    }
    foreach entry $below {
        lassign $entry inst old
        $inst swapMaster $old
        dict set kept_back $inst 1
    }
    if {[llength $below]} {
        read_eco_spef
    }
    set slacks [worst_slacks]
    set fallen {}
    foreach label {"setup (ss)" "hold (ss)" "hold (tt)" "hold (ff)"} now $slacks start $start_slacks \
        floor [list $recovery_setup_floor $recovery_hold_margin $recovery_hold_margin $recovery_hold_margin] {
        if {$now < min($start, $floor)} {
            lappend fallen [format "%s %.1f ps" $label $now]
        }
    }
    set slew_misses [sta::max_slew_violation_count]
    if {$slew_misses > $start_slew_misses} {
        lappend fallen "$slew_misses pins over their slew limit"
    }
    if {[llength $fallen]} {
        foreach entry $swapped {
            lassign $entry inst old
            $inst swapMaster $old
        }
        read_eco_spef
        puts "recover: pass $pass undone, worst slack fell to [join $fallen {, }]"
        break
    }
    lassign $slacks setup_ss hold_ss hold_tt hold_ff
    puts [format "recover: pass %d (slack over %s ps) moved %d SLVT cells to LVT and %d LVT cells to RVT, %d put back, setup WNS %.1f ps (ss), hold WNS %.1f / %.1f / %.1f ps (ss / tt / ff), %d pins over their slew limit" \
        $pass $pass_slack [dict get $moved SL] [dict get $moved L] [llength $below] $setup_ss $hold_ss $hold_tt $hold_ff $slew_misses]
}

recovery_figures after
puts "recover: after [sta::max_slew_violation_count] pins over their slew limit"
set counts [vt_counts $block]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {100.0 * [dict get $counts SL] / $total > $slvt_share_max || 100.0 * [dict get $counts R] / $total < $rvt_share_min} {
    error "Vt shares outside SLVT at most $slvt_share_max% and RVT at least $rvt_share_min%"
}

source flow/report.tcl
stage_reports recover

write_db $out_dir/recover.odb
