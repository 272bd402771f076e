# Timing ECO on the routed design: threshold-voltage swaps, then cells added and resized
# The last setup and hold misses that the extracted parasitics show are first repaired by
# swapping cells between threshold voltages, which keeps every footprint and wire. What
# the swaps cannot mend, hold on paths whose cells are already slow and slew on weak
# drivers, the resizer then repairs with new and resized cells, which are legalized
# with the routed cells locked and routed by the next session (flow/eco_route.tcl).
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/eco_shift.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Parasitics
# A swap drops the parasitics of the nets on the cell's pins, and with them the timing
# read garbage (-536 ps after the first pass in run 008), so the unchanged wires' SPEF
# is read again after every change. The nets that the shift-mode repair changed have no
# wires yet, and the SPEF holds them as they were, so they take placement estimates
# instead; the estimator must have run once over the design before it takes one net.
proc read_route_spef {} {
    global out_dir block corner_names
    foreach corner [dict keys $corner_names] {
        read_spef -corner $corner $out_dir/route.spef
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
}
estimate_parasitics -placement
read_route_spef

# The constraints come after the parasitics, as at sign-off, since the port delays count
# from the register that they pick nearest the mean clock arrival.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Margins of the swaps, in ps
set eco_passes 6
set eco_swap_hold_margin 5

set db [ord::get_db]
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
set setup_swaps [swap_passes max ss $eco_setup_margin faster min $eco_swap_hold_margin setup]
set hold_swaps [swap_passes min ff $eco_swap_hold_margin slower max $eco_setup_margin hold]
puts [format "eco: after swaps, %d setup and %d hold swaps, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff)" \
    $setup_swaps $hold_swaps [worst ss max] [worst ff min]]

# The swaps leave the estimator with nets marked as changed, and the resizer then stops
# (EST-0104), so the design is estimated once more and the SPEF read over it again.
estimate_parasitics -placement
read_route_spef

# Cells and nets as routed
# A swap keeps the cell's footprint and pin shapes, so a cell counts as changed only if
# the repairs below add it or give it another size.
proc footprint {inst} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [footprint $inst]
}
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}

# Resizer repairs
# On a routed database the resizer builds a net's buffer tree from its global route,
# which the router rebuilds from the stored guides, and for some nets that route
# misses a pin (RSZ-0074, run 012). The repairs therefore estimate the nets they
# change from placement, and the setup repair resizes cells without buffering. The
# hold margin is wider than the target, since the estimate of a new buffer's nets read
# up to 9 ps of hold better than their extraction (run 012).
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
set_dont_use $place_dont_use
global_route -start_incremental
est::set_parasitics_src placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
puts [format "eco: after repair, setup WNS %.1f ps (ss), hold WNS %.1f ps (ff), %.1f ps (tt), %.1f ps (ss)" \
    [worst ss max] [worst ff min] [worst tt min] [worst ss min]]

# Legalization
# The cells as routed are locked, so that only the new and resized cells move.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [footprint $inst]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those on new and resized cells, and those whose pins changed
set changed_nets {}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
        dict set changed_nets $name $net
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        incr unrouted
    }
}
global_route -end_incremental
puts "eco: [llength $changed_cells] cells new or resized in the function mode, $unrouted nets to route"
write_db $out_dir/eco_placed.odb
