# Clock tree, post-tree repair and legalization
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/place.odb
set ::scan_enable_free 1
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $place_dont_use

set block [ord::get_db_block]

# Clock nets below a root, through the cells whose names match a pattern
proc clock_tree_nets {root_net through} {
    set found {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp $through [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Macro clock pins held off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of
# the flops they talk to, so their clock pins are taken off now and hung on the
# register tree's leaves once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} {
            set iterm [$inst findITerm [get_property $pin name]]
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Divider gate at the root
# The gate starts the axi_clk tree, so it stands just below the clock pin at the north
# centre, where the trunk begins.
set gate_inst [$block findInst u_clock_div.u_gate.u_icg]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set gate_y [expr {[$core yMax] - 2 * $row_height}]
$gate_inst setLocation $gate_x $gate_y
detailed_placement

# Clock gates upsized
# The RTL's gates are the smallest ICG, which would drive each branch of up to 370
# flops through its own buffers slowly, so each takes the x4 drive before the tree.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    }
}

# Tree
# The tree is built with SLVT buffers on M5 and M6. The tree builder treats the clock
# gates as macros and pads the register tree and the gates' feeds with chains of delay
# buffers to balance them (88 ps at SS ahead of the ungated registers in run 005).
# Those chains are taken out again here, and the gates and ungated leaves are balanced
# by where they hang on the tree instead, which costs no delay.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -apply_ndr none

set removed 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
}
puts "cts: $removed delay buffers taken out of the tree"

set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]

# Ungated leaves
proc leaf_nets {root_net} {
    set leaves {}
    foreach net [clock_tree_nets $root_net {^(BUF|INV)}] {
        set driver ""
        set buffers 0
        set sinks 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                incr buffers
            } else {
                incr sinks
            }
        }
        if {$driver ne "" && $sinks > 0 && $buffers == 0} {
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Sinks grouped by distance, each {iterm x y}: every group lies within the reach of its
# first sink.
proc sink_groups {sinks reach} {
    set groups {}
    set reach [ord::microns_to_dbu $reach]
    while {[llength $sinks]} {
        lassign [lindex $sinks 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $sinks {
            lassign $sink iterm x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set sinks $rest
    }
    return $groups
}

# Centre of a group, and a leaf buffer of the given master there, fed from a tree net
proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc group_leaf {feed master group name} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf_net
    foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf_net
    }
}

# Flops on branch nets
# A flop that the tree builder left on a net that also feeds buffers is clocked a
# level early, so it moves to the nearest leaf of its own tree, the ungated one or a
# clock gate's. Where that leaf is further than the reach below, the flop would hang
# on a long leaf wire (148 ps of clock slew at TT for seven flops 37 to 52 um from
# their leaf in run 008d, and 72.8 ps before routing for one flop 40 um out on a branch
# of lane 1's issue gate in run 010), so the far flops of each branch net are grouped
# by distance and each group gets a leaf buffer of its own at its centre. The padding
# below balances those of the ungated tree.
set leaf_reach 16.0
set group_reach 20.0
set tree_roots [list $root_net]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_roots [[$inst findITerm GCLK] getNet]
    }
}
set moved 0
set local_leaves 0
set master [[ord::get_db] findMaster [lindex $cts_buffers end]]
foreach tree_root $tree_roots {
    set leaves [leaf_nets $tree_root]
    foreach net [clock_tree_nets $tree_root {^(BUF|INV)}] {
        set buffers 0
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            } else {
                lappend sinks $iterm
            }
        }
        if {$buffers == 0 || [$net getBTermCount] > 0} {
            continue
        }
        set far {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set leaf [nearest_leaf $leaves $x $y]
            if {$leaf ne ""} {
                lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
            }
            if {$leaf eq "" || abs($leaf_x - $x) + abs($leaf_y - $y) > [ord::microns_to_dbu $leaf_reach]} {
                lappend far [list $iterm $x $y]
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $leaf 0]
            incr moved
        }
        foreach group [sink_groups $far $group_reach] {
            group_leaf $net $master $group clkleaf_local_[incr local_leaves]
            puts "cts: clkleaf_local_$local_leaves drives [llength $group] flops from [$net getName]"
        }
    }
}
set leaves [leaf_nets $root_net]
puts "cts: $moved flops moved from branch nets to leaves"
puts "cts: $local_leaves local leaf buffers for flops beyond $leaf_reach um of a leaf"

# Long leaves split
# The tree builder's leaves below the clock gates keep no diameter, and some leaf
# buffers stood over 20 um from every one of their sinks (run 010). A leaf buffer
# more than 5 um off its sinks' centre moves there. Sinks still
# further than the reach are grouped, and each group takes a copy of the leaf buffer
# at its centre, fed from the same net, so that it is clocked with its sibling
# leaves; when no sink is near, the first group keeps the buffer. The reach is that of
# the leaves of run 008d that stayed under 46 ps at TT after routing. A leaf of more
# than 24 sinks, which the moves above can make (67 on one leaf of axi_clk, 98 ps at
# TT on the global routes of run 011), is cut into strips of about the cluster size
# across x, each strip on a copy of the buffer.
set split_reach 30.0
set leaf_sinks_max 24
set centre_offset 5.0
set split_leaves 0
set moved_leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] > 0} {
        continue
    }
    set driver ""
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            incr buffers
        } elseif {[$iterm isInputSignal]} {
            lassign [$inst getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "" || $buffers > 0 || ![llength $sinks] || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [group_centre $sinks] centre_x centre_y
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > [ord::microns_to_dbu $centre_offset]} {
        $driver setLocation $centre_x $centre_y
        set driver_x $centre_x
        set driver_y $centre_y
        incr moved_leaves
    }
    set far {}
    set near {}
    foreach sink $sinks {
        lassign $sink iterm x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $split_reach]} {
            lappend far $sink
        } else {
            lappend near $sink
        }
    }
    set groups [sink_groups $far $split_reach]
    if {![llength $near]} {
        set near [lindex $groups 0]
        set groups [lrange $groups 1 end]
        $driver setLocation {*}[group_centre $near]
    }
    if {[llength $near] > $leaf_sinks_max} {
        set parts [expr {int(ceil([llength $near] / double($cts_cluster_size)))}]
        set size [expr {int(ceil([llength $near] / double($parts)))}]
        set near [lsort -integer -index 1 $near]
        for {set start $size} {$start < [llength $near]} {incr start $size} {
            lappend groups [lrange $near $start [expr {$start + $size - 1}]]
        }
        $driver setLocation {*}[group_centre [lrange $near 0 [expr {$size - 1}]]]
    }
    set feed [[$driver findITerm A] getNet]
    foreach group $groups {
        group_leaf $feed [$driver getMaster] $group clkleaf_split_[incr split_leaves]
        puts "cts: clkleaf_split_$split_leaves drives [llength $group] of the [llength $sinks] sinks of [$net getName]"
    }
}
puts "cts: $moved_leaves leaf buffers moved to their sinks' centre"
puts "cts: $split_leaves leaf buffers split off leaves wider than $split_reach um or of more than $leaf_sinks_max sinks"

# Macro clock pins on the register tree
# Each macro takes a buffer of its own at its clock pin, fed from the net above the
# nearest ungated leaf buffer, so that it is clocked with that leaf's flops without
# loading the leaf.
foreach entry $macro_clock_pins {
    lassign $entry iterm original
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_leaf $leaves $pin_x $pin_y] leaf driver
    set feed [[$driver findITerm A] getNet]
    set name [[$iterm getInst] getName]_clock
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName] clocked from [$feed getName] through [$buffer getName]"
}
detailed_placement
global_connect

# Timing with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Branch heads balanced by padding
# With the delay chains gone, every branch head, a clock gate or an ungated leaf
# buffer with its flops or macro, is brought to one target: the latest mean arrival
# of a gate branch as the tree builder left it, which therefore needs nothing. Each
# earlier head takes a chain of clock buffers at its clock input, sized from its
# deficit and the chain buffer's measured delay, three passes in turn. The chain
# buffer has about the input load of the leaf buffers, so that a padded head leaves
# the net above it as it was. The divider's gate is padded to the same target, which
# puts axi_clk's mean on core_clk's.
proc pin_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "cts: no clock arrival at $name ($arrival)"
    }
    return $arrival
}

proc sink_mean {net} {
    set total 0.0
    set count 0
    foreach tree_net [clock_tree_nets $net {^(BUF|INV)}] {
        foreach iterm [$tree_net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} $master]} {
                set total [expr {$total + [pin_arrival $iterm]}]
                incr count
            }
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Clock input and output of a branch head: a gate's CLK and GCLK or a buffer's A and Y
proc head_pins {head} {
    if {[string match ICG* [[$head getMaster] getName]]} {
        return [list [$head findITerm CLK] [$head findITerm GCLK]]
    }
    return [list [$head findITerm A] [$head findITerm Y]]
}

# The chain buffer is the smallest of the tree's own.
set cts_delay_buffer [lindex $cts_buffers end]

proc pad_head {head target stage_delay final} {
    global block cts_delay_buffer
    lassign [head_pins $head] clock_pin output
    set deficit [expr {$target - [sink_mean [$output getNet]]}]
    set count [expr {int($final ? round($deficit / $stage_delay) : floor($deficit / $stage_delay))}]
    if {$count <= 0} {
        return {}
    }
    set net [$clock_pin getNet]
    lassign [$head getLocation] x y
    set master [[ord::get_db] findMaster $cts_delay_buffer]
    set added {}
    $clock_pin disconnect
    for {set i 0} {$i < $count} {incr i} {
        set name clkpad_[incr ::pad_count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block ${name}_net]
        $pad_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pad_net
        set net $pad_net
        lappend added $buffer
    }
    $clock_pin connect $net
    return $added
}

set heads {}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend heads $inst
        if {$inst ne $gate_inst} {
            lappend gates $inst
        }
    }
}
foreach leaf [leaf_nets $root_net] {
    lappend heads [lindex $leaf 1]
}
report_checks -path_delay max -group_path_count 1 > /dev/null
set target 0.0
foreach gate $gates {
    set target [expr {max($target, [sink_mean [[lindex [head_pins $gate] 1] getNet]])}]
}
set pad_count 0
set stage_delay 20.0
foreach pass {1 2 3} {
    set padded {}
    foreach head $heads {
        set padded [concat $padded [pad_head $head $target $stage_delay [expr {$pass == 3}]]]
    }
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    if {[llength $padded]} {
        set total 0.0
        foreach buffer $padded {
            set load [lindex [[[$buffer findITerm Y] getNet] getITerms] end]
            set total [expr {$total + [pin_arrival $load] - [pin_arrival [$buffer findITerm A]]}]
        }
        set stage_delay [expr {$total / [llength $padded]}]
    }
    set worst 0.0
    foreach head $heads {
        set worst [expr {max($worst, abs([sink_mean [[lindex [head_pins $head] 1] getNet]] - $target))}]
    }
    puts [format "cts: padding pass %d, %d heads to %.1f ps at SS, %d buffers at %.1f ps each, worst head %.1f ps off" \
        $pass [llength $heads] $target [llength $padded] $stage_delay $worst]
}

# Early leaves padded
# Heads are balanced by their branch's mean, but the leaves below one gate still spread:
# lane 1's issue leaves were 20 ps ahead of the mean at SS, and set the skew of 66.6 ps
# on the tree and 66.7 ps after routing (run 013), while a rebuild's routing moved the
# latest sink 15 ps later (74.4 ps). A leaf buffer whose flops are clocked more than
# three quarters of a chain buffer ahead of the mean of all flops takes chain buffers at
# its input, which raises the earliest sinks and leaves the latest and the insertion
# delay as they were. Macro leaves keep their place, since the SRAMs' read paths are
# the tightest.
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc leaf_means {} {
    global root_net
    set leaves {}
    set total 0.0
    set count 0
    foreach net [clock_tree_nets $root_net {^(BUF|INV|ICG)}] {
        set sinks [leaf_sinks $net]
        set driver [$net getFirstOutput]
        if {[llength $sinks] == 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set leaf_total 0.0
        set macro 0
        foreach iterm $sinks {
            set leaf_total [expr {$leaf_total + [pin_arrival $iterm]}]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            }
        }
        set total [expr {$total + $leaf_total}]
        incr count [llength $sinks]
        if {!$macro} {
            lappend leaves [list [$driver getInst] [expr {$leaf_total / [llength $sinks]}]]
        }
    }
    return [list [expr {$total / $count}] $leaves]
}
set leaf_target [lindex [leaf_means] 0]
foreach pass {1 2} {
    set padded {}
    foreach leaf [lindex [leaf_means] 1] {
        lassign $leaf buffer leaf_mean
        if {$leaf_target - $leaf_mean > 0.75 * $stage_delay} {
            set padded [concat $padded [pad_head $buffer $leaf_target $stage_delay 1]]
        }
    }
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    lassign [leaf_means] mean leaves
    set earliest [tcl::mathfunc::min {*}[lmap leaf $leaves {lindex $leaf 1}]]
    puts [format "cts: leaf padding pass %d, %d buffers to %.1f ps at SS, flop mean %.1f ps, earliest leaf mean %.1f ps" \
        $pass [llength $padded] $leaf_target $mean $earliest]
}
detailed_placement

# Setup and hold repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/report.tcl
stage_reports cts

write_db $out_dir/cts_built.odb
