# Version 2 as a functional ECO on release 1.2's final database
# The patch (eco/netlist_patch.py) lists the new registers, the logic copied from the
# resynthesized netlist in front of them, the registers whose next state changed and the
# output ports that the new registers drive. Every routed cell stays where it is:
# fill is taken out, the new cells are legalized with the rest locked, the new flops join
# the clock tree at the nearest leaf of their own clock and the scan chains by
# eco/version2_scan.tcl, and the changed nets are routed by flow/eco_route.tcl.
source flow/open.tcl
package require json
set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set handle [open $::env(FLOW_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# Cells as routed
proc cell_count {} {
    global block
    set cells 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
            incr cells
        }
    }
    return $cells
}
remove_fillers
set cells_before [cell_count]
set handle [open $out_dir/eco_routed_cells.txt w]
puts $handle $cells_before
close $handle

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set routed_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set routed_nets [$net getName] [net_pins $net]
    }
}
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $route_adjustment
global_route -start_incremental

# Nets of the patch
# A patch net that drives an output port takes the place of the port's constant: the
# tie cell goes, and the buffer that synthesis put between it and the port stays.
set aliases {}
set removed_cells {}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
foreach entry [dict get $patch ports] {
    set port [dict get $entry port]
    set constant_net [[$block findBTerm $port] getNet]
    set driver [net_driver $constant_net]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set constant_net [[$driver findITerm A] getNet]
        set driver [net_driver $constant_net]
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        error "$port is not driven by a tie cell"
    }
    lappend removed_cells "[$driver getName] ([[$driver getMaster] getName], the constant of $port)"
    odb::dbInst_destroy $driver
    dict set aliases [dict get $entry net new] $constant_net
}

proc patch_net {reference} {
    global block aliases
    if {[dict exists $reference old]} {
        set net [$block findNet [dict get $reference old]]
        if {$net eq "NULL"} {
            error "released net [dict get $reference old] not found"
        }
        return $net
    }
    set name [dict get $reference new]
    if {[dict exists $aliases $name]} {
        return [dict get $aliases $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Logic cells
set new_cells {}
foreach cell [dict get $patch cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    lappend new_cells $inst
}

# Flops
# Each register of the resynthesized netlist becomes the scan flop of the same drive
# and threshold voltage, as the release's flops did.
set new_flops {}
set flop_clocks {}
foreach flop [dict get $patch flops] {
    regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [dict get $flop master] -> drive vt
    set name [dict get $flop name]
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [patch_net [dict get $flop D]]
    [$inst findITerm QN] connect [patch_net [dict get $flop QN]]
    dict set flop_clocks $name [dict get $flop clock]
    lappend new_flops $inst
    lappend new_cells $inst
}

# Registers whose next state changed
set swept_nets {}
foreach entry [dict get $patch rewired] {
    set inst [$block findInst [dict get $entry inst]]
    set iterm [$inst findITerm [dict get $entry pin]]
    lappend swept_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net [dict get $entry net]]
}

# Dead logic
# The released cone of a rewired register input is removed cell by cell from the
# register backward, as long as a cell's output drives nothing.
while {[llength $swept_nets]} {
    set net [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend swept_nets [$iterm getNet]
        }
    }
    lappend removed_cells "[$driver getName] ([[$driver getMaster] getName], dead after the rewire)"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# Taps of far inverters
# Release 1.2 forms the true polarity of each result-register rate bit with an inverter
# beside the output queue, about 120 um from the register and from the carry-save bounds
# that the compares also read (run 020). A compare that read that net added a long stub
# to a weak released driver, and the timing ECO then buffered 36 such nets (55 buffers)
# and resized seven of the inverters, which legalization moved. A new cell instead reads
# a new inverter on the register's own output, which is placed at the register, so the
# released net keeps its pins and wires. The rule: a released net that new cells read,
# driven by an inverter whose input is a register's output, through repeaters or not,
# and which lies more than tap_distance (um) from that register.
set tap_distance 20.0
set microns [$block getDbUnitsPerMicron]
set tapped {}
set tap_sources {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]
            || ![dict exists $routed_nets [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match INVx* [[$driver getMaster] getName]]} {
            continue
        }
        set source [[$driver findITerm A] getNet]
        set register [net_driver $source]
        while {$register ne "NULL" && [string match BUFx* [[$register getMaster] getName]]} {
            set source [[$register findITerm A] getNet]
            set register [net_driver $source]
        }
        if {$register eq "NULL" || ![string match SDF* [[$register getMaster] getName]]} {
            continue
        }
        lassign [$driver getLocation] x y
        lassign [$register getLocation] register_x register_y
        if {(abs($x - $register_x) + abs($y - $register_y)) / double($microns) > $tap_distance} {
            dict lappend tapped [$net getName] $iterm
            dict set tap_sources [$net getName] $source
        }
    }
}
set tap_cells {}
dict for {name iterms} $tapped {
    set driver [net_driver [$block findNet $name]]
    set index [llength $tap_cells]
    set inst [odb::dbInst_create $block [$driver getMaster] version2_tap_$index]
    [$inst findITerm A] connect [dict get $tap_sources $name]
    set net [odb::dbNet_create $block version2_tap_net_$index]
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_cells $inst
    lappend new_cells $inst
}
puts "eco: [llength $tap_cells] tap inverters at their registers, for [tcl::mathop::+ 0 {*}[lmap {name iterms} $tapped {llength $iterms}]] pins on far inverters"

# Placement targets
# A new cell starts at the mean of the released cells on its nets and of its new
# neighbours; a new flop also at the released flop of the next lower bit of its register.
# On a net that a new cell reads, the released point is the net's driver: the new cell
# then adds a short stub to that driver's routed net, not a wire to some far load of it,
# which kept the tapped drivers' slew and the loop's load as routed (run 020 placed the
# compares by a first load and needed 55 slew buffers on the taps). On a net that a new
# cell drives, the points are the released loads and ports.
proc anchor_of {inst} {
    global block
    set name [$inst getName]
    if {[regexp {^(.*)\\\[([0-9]+)\\\]_reg$} $name -> base bit]} {
        for {set lower [expr {$bit - 1}]} {$lower >= 0} {incr lower -1} {
            set neighbour_name "$base\\\[$lower\\\]_reg"
            set neighbour [$block findInst $neighbour_name]
            if {$neighbour ne "NULL" && [dict exists $::routed_cells $neighbour_name]} {
                return [$neighbour getLocation]
            }
        }
    }
    return {}
}
proc released_points {inst} {
    global routed_cells
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} {
            continue
        }
        set reads [$iterm isInputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $routed_cells [$other_inst getName]]
                || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            if {!$reads || [$other isOutputSignal]} {
                lappend points [$other_inst getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}
set positions {}
set fixed_points {}
foreach inst $new_cells {
    set points [released_points $inst]
    set anchor [anchor_of $inst]
    if {[llength $anchor]} {
        lappend points $anchor $anchor $anchor
    }
    dict set fixed_points [$inst getName] $points
    if {[llength $points] == 0} {
        set points [list [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set positions [$inst getName] [list $x $y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [dict get $fixed_points [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne [$inst getName] && [dict exists $positions $other_name]} {
                    lappend points [dict get $positions $other_name]
                }
            }
        }
        if {[llength $points]} {
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            dict set positions [$inst getName] [list $x $y]
        }
    }
}

# Legalization
# The routed cells are locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set microns [$block getDbUnitsPerMicron]
set moved 0.0
foreach inst $new_cells {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, (abs($placed_x - $x) + abs($placed_y - $y)) / $microns)}]
}
puts [format "eco: %d logic cells and %d flops placed, at most %.1f um from their targets" \
    [expr {[llength $new_cells] - [llength $new_flops]}] [llength $new_flops] $moved]

# Clock and scan enable
# A new flop takes the leaf of its own clock gate (or of the ungated tree, for a flop on
# the clock port) whose driver lies nearest, among the leaves that already clock flops,
# so the tree gets no new buffer and the leaf's polarity is the flops'. Its scan enable is that of the nearest flop on the same leaf whose
# enable net has fewer loads than the placement's fanout limit, else of the nearest such
# flop anywhere: run 021 joined two enable nets already at 32 loads or more, and the
# timing ECO buffered both for slew.
set enable_fanout_max 32
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc enable_with_room {inst candidates} {
    global enable_fanout_max
    set best ""
    foreach other $candidates {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        set net [[$other findITerm SE] getNet]
        if {$net eq "NULL" || [load_count $net] >= $enable_fanout_max} {
            continue
        }
        set length [distance $inst $other]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $net]
        }
    }
    return [lindex $best 1]
}
proc clock_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}
foreach inst $new_flops {
    set clock [dict get $flop_clocks [$inst getName]]
    if {[dict exists $clock port]} {
        set root [[$block findBTerm [dict get $clock port]] getNet]
        set source "port [dict get $clock port]"
    } else {
        set gate [$block findInst [dict get $clock gate]]
        if {$gate eq "NULL"} {
            error "clock gate [dict get $clock gate] not found"
        }
        set root [[$gate findITerm GCLK] getNet]
        set source [$gate getName]
    }
    set best ""
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set length [distance $inst [$iterm getInst]]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $leaf [$iterm getInst]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "$source has no leaf that clocks flops"
    }
    lassign $best length leaf driver
    [$inst findITerm CLK] connect $leaf
    set enable [enable_with_room $inst [lmap iterm [$leaf getITerms] {$iterm getInst}]]
    if {$enable eq ""} {
        set enable [enable_with_room $inst [$block getInsts]]
    }
    if {$enable eq ""} {
        error "no scan enable net with fewer than $enable_fanout_max loads"
    }
    [$inst findITerm SE] connect $enable
    puts [format "eco: %s on %s, %.1f um from its driver %s, scan enable %s (%d loads)" [$inst getName] \
        [$leaf getName] [expr {double($length) / $microns}] [$driver getName] [$enable getName] [load_count $enable]]
}

# Scan chains
source eco/version2_scan.tcl

# Drivers of wide nets
# Release 1.2's recovery moved the buffers of many 32-load nets from LVT to RVT, judging
# slew on the extraction. The timing ECO judges slew on placement estimates with a
# margin of 6%, and on run 021 it buffered ten such nets that the patch does not touch
# (20 buffers) after its setup swaps. Those buffers go back to LVT in place, where the
# timing ECO found them, and recovery may move them up again on the extraction.
set restored 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [load_count $net] < $enable_fanout_max - 2} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUFx\w+)_ASAP7_75t_R$} [[$driver getMaster] getName] -> base]} {
        continue
    }
    if {[dict exists $routed_cells [$driver getName]] && [$driver swapMaster [find_master ${base}_ASAP7_75t_L]]} {
        incr restored
    }
}
puts "eco: $restored buffers of nets with [expr {$enable_fanout_max - 2}] loads or more back to LVT"

# Nets to route
# The nets whose pins changed lose their wires; the new ones have none. So do the nets of
# the three pins at which the route of the changes stopped on DRT-1231 in runs 018 and
# 020 to 022 (a pin whose wire meets it in another routing tile than its access point;
# flow/eco_route.tcl), so that the first route takes them afresh rather than a later one.
set stop_pins [list {u_dispatch.fifo_words\[946\]_reg/SE} {g_lane\[0\].u_lane.g_out_entry\[2\].stored\[51\]_reg/D} \
    {u_profiles.tick\[10\]_reg/SE}]
set stop_nets {}
foreach pin $stop_pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [file tail $pin]]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net at $pin"
    }
    dict set stop_nets [[$iterm getNet] getName] $pin
}
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]
                              || [dict exists $stop_nets $name])} {
        incr changed_nets
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $stop_nets $name]} {
            puts "eco: wire of $name removed for [dict get $stop_nets $name]"
        }
    }
}
global_route -end_incremental

set handle [open $out_dir/version2_changes.txt w]
puts $handle "cells added [expr {[llength $new_cells]}]"
puts $handle "cells removed [llength $removed_cells]"
foreach line $removed_cells {
    puts $handle "  $line"
}
puts $handle "nets to route $changed_nets"
close $handle
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed_cells] removed, $changed_nets nets to route"
foreach line $removed_cells {
    puts "eco: removed $line"
}
write_db $out_dir/eco_placed.odb
