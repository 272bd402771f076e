# Timing ECO on the routed design, by threshold-voltage swaps
# The last setup and hold misses that the extracted parasitics show are repaired by
# swapping cells between threshold voltages. The kit's three flavours of a cell share
# one footprint and pin shapes, so no wire moves and the routed database stays clean.
# The resizer's own repair cannot serve here: on the routed database it stopped on
# RSZ-0074 (no global route for a net that the router had drawn) or crashed in its
# buffer-removal estimate (run 008), so cells are neither added nor moved.
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# A swap drops the parasitics of the nets on the cell's pins, and with them the timing
# read garbage (-536 ps after the first pass in run 008), so the unchanged wires' SPEF
# is read again after every change.
proc read_route_spef {} {
    global out_dir
    read_spef -corner ss $out_dir/route.spef
    read_spef -corner ff $out_dir/route.spef
}
read_route_spef

# Margins, in ps: a little beyond the sign-off's zero, since the extraction after fill
# moves slack by a few ps.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_passes 6

set db [ord::get_db]
set block [ord::get_db_block]
proc worst {scene kind} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]
}

# Cells that may change: logic and repair buffers off the clock tree, and for hold the
# scan flops too, whose slower clock-to-output is the only delay that a direct scan
# hop (QN to SI) has. Clock buffers and gates keep their threshold voltage, so the
# tree's latency stays as built.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^SDF} [[$inst getMaster] getName]]} {
                dict set clock_cells [$inst getName] 1
            }
        }
    }
}
proc swappable {inst kind} {
    global clock_cells
    set master [[$inst getMaster] getName]
    set fixed [expr {$kind eq "max" ? {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} : {^(DFF|ICG|TAPCELL|FILLER|DECAP)}}]
    return [expr {![dict exists $clock_cells [$inst getName]] && ![regexp $fixed $master]
        && [regexp {_ASAP7_75t_(L|R|SL)$} $master]}]
}

# Worst slack at an instance's pins, setup (max) or hold (min): its outputs, and for a
# flop its data inputs too, whose setup and hold times change with the flavour.
proc instance_slack {inst kind} {
    set worst 1e9
    set flop [regexp {^SDF} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal] || ($flop && [$iterm isInputSignal])} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$kind]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Instances on the paths to the endpoints that miss a margin
proc path_instances {kind corner margin} {
    global block
    set delay [expr {$kind eq "max" ? "max" : "min"}]
    set found {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 5000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst [$block findInst [file dirname [string map {\\ {}} [get_full_name $pin]]]]
            if {$inst ne "NULL" && [swappable $inst $kind]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

# One step of threshold voltage: faster for setup, slower for hold
proc next_master {inst direction} {
    global db
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    return [$db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

set setup_before [worst ss max]
set hold_before [worst ff min]
puts [format "eco: before, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" $setup_before $hold_before]

# Passes of swaps: the cells on the paths that miss one margin go one step, and a swap
# that breaks the other margin at its pins is undone. Returns the swaps kept.
proc swap_passes {kind corner margin direction other other_margin label} {
    global eco_passes
    set total 0
    for {set pass 1} {$pass <= $eco_passes && [worst $corner $kind] < $margin} {incr pass} {
        set swapped {}
        foreach inst [path_instances $kind $corner $margin] {
            set new [next_master $inst $direction]
            set old [$inst getMaster]
            if {$new ne "NULL" && [$inst swapMaster $new]} {
                lappend swapped [list $inst $old]
            }
        }
        read_route_spef
        set undone 0
        foreach entry $swapped {
            lassign $entry inst old
            if {[instance_slack $inst $other] < $other_margin} {
                $inst swapMaster $old
                incr undone
            }
        }
        if {$undone > 0} {
            read_route_spef
        }
        set kept [expr {[llength $swapped] - $undone}]
        incr total $kept
        puts [format "eco: %s pass %d, %d cells one step %s, %d undone, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
            $label $pass $kept $direction $undone [worst ss max] [worst ff min]]
        if {$kept == 0} {
            break
        }
    }
    return $total
}

# Setup first, one step faster; then hold, one step slower.
set setup_swaps [swap_passes max ss $eco_setup_margin faster min $eco_hold_margin setup]
set hold_swaps [swap_passes min ff $eco_hold_margin slower max $eco_setup_margin hold]
puts [format "eco: after, %d setup and %d hold swaps, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    $setup_swaps $hold_swaps [worst ss max] [worst ff min]]

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/eco.odb

source flow/routing.tcl
extract_corners $out_dir/eco.spef

source flow/report.tcl
stage_reports eco
