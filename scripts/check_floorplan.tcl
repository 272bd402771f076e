# Floorplan, pin, scan and layer targets on a placed database
source flow/settings.tcl
set_thread_count 1
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(FLOW_DB)
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

set block [ord::get_db_block]
set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: PASS $name $detail"
    } else {
        puts "check: FAIL $name $detail"
        incr failures
    }
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
set tolerance 0.01

# Outline
# The die and core are fixed at RTL freeze (specification, floorplan section
# "Outline"): the floorplan script must set exactly these, and the database must hold
# them, in um.
set frozen_die {0 0 231.926 115.963}
set frozen_core {4.32 2.16 227.556 113.67}
set handle [open flow/floorplan.tcl]
set floorplan_script [read $handle]
close $handle
set script_die ""
set script_core ""
regexp -line {^set die_box \{([^\}]*)\}} $floorplan_script -> script_die
regexp -line {^set core_box \{([^\}]*)\}} $floorplan_script -> script_core
set die [$block getDieArea]
set core [$block getCoreArea]
proc box_microns {rect} {
    return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}
proc same_box {a b} {
    if {[llength $a] != 4 || [llength $b] != 4} {
        return 0
    }
    foreach x $a y $b {
        if {![string is double -strict $x] || abs($x - $y) > 0.0005} {
            return 0
        }
    }
    return 1
}
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {[same_box $script_die $frozen_die] && [same_box $script_core $frozen_core]
        && [same_box [box_microns $die] $frozen_die] && [same_box [box_microns $core] $frozen_core]
        && abs($die_ratio - 2.0) < 0.005 && abs($core_ratio - 2.0) < 0.005}] \
    [format "die {%s} core {%s} um (script: die {%s} core {%s}), die %.4f:1, core %.4f:1" \
        [box_microns $die] [box_microns $core] $script_die $script_core $die_ratio $core_ratio]

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
# Fill counts as free area, so the figure reads the same on the final layout.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$core_utilization == 54 && $utilization >= $core_utilization && $utilization <= $placed_utilization_max}] \
    [format "%.1f%% placed (floorplan set at %s%%, ceiling %s%%)" $utilization $core_utilization $placed_utilization_max]

# Macros
set lanes {}
foreach inst $macros {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
        dict set lanes $lane [[$inst getMaster] getName] $inst
    }
}
result macro_count [expr {[llength $macros] == 2 * [dict size $lanes] && [dict size $lanes] > 0}] \
    "[llength $macros] macros in [dict size $lanes] lanes"

set orientation_errors {}
set position_errors {}
set channel_errors {}
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set previous_right ""
foreach lane [lsort -integer [dict keys $lanes]] {
    if {![dict exists $lanes $lane fakeram_256x128] || ![dict exists $lanes $lane fakeram_256x64]} {
        lappend position_errors "lane $lane lacks a macro"
        continue
    }
    set state [dict get $lanes $lane fakeram_256x128]
    set timer [dict get $lanes $lane fakeram_256x64]
    if {[$state getOrient] ne "MY"} {
        lappend orientation_errors "[$state getName] [$state getOrient]"
    }
    if {[$timer getOrient] ne "R0"} {
        lappend orientation_errors "[$timer getName] [$timer getOrient]"
    }
    set state_box [$state getBBox]
    set timer_box [$timer getBBox]
    foreach inst [list $state $timer] box [list $state_box $timer_box] {
        if {abs([microns [$box yMin]] - $core_bottom) > $tolerance} {
            lappend position_errors "[$inst getName] not flush with the south core edge"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend position_errors "[$inst getName] outside the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend position_errors "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    set channel [expr {[microns [$timer_box xMin]] - [microns [$state_box xMax]]}]
    if {abs($channel - $macro_channel) > 0.06} {
        lappend channel_errors [format "lane %d channel %.3f um" $lane $channel]
    }
    if {$previous_right ne "" && [microns [$state_box xMin]] - $previous_right < $macro_halo} {
        lappend channel_errors [format "lane %d is %.3f um from the lane before" $lane [expr {[microns [$state_box xMin]] - $previous_right}]]
    }
    if {$lane == 0 && abs([microns [$state_box xMin]] - $core_left - $lane_start_x) > 1.0} {
        lappend position_errors "lane 0 starts at [expr {[microns [$state_box xMin]] - $core_left}] um"
    }
    set previous_right [microns [$timer_box xMax]]
}
result macro_orientation [expr {[llength $orientation_errors] == 0}] [join $orientation_errors "; "]
result macro_position [expr {[llength $position_errors] == 0}] [join $position_errors "; "]
result macro_channel [expr {[llength $channel_errors] == 0}] [join $channel_errors "; "]

# Keep-outs
# Cells are judged against the halos once they sit on rows. Before legalization only
# the rows are, since the legalizer places cells on rows alone.
set row_levels {}
foreach row [$block getRows] {
    dict set row_levels [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_levels [lindex [$inst getLocation] 1]]} {
        set legalized 0
        break
    }
}
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$legalized} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
            lappend intruders "row [$row getName]"
        }
    }
}
set judged [expr {$legalized ? "cells and rows" : "rows (cells not yet legalized)"}]
result macro_halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] $judged inside a $macro_halo um halo [lrange $intruders 0 4]"

# Pins
source scripts/pin_sides.tcl
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macro_left [expr {$core_left + $lane_start_x - $macro_halo}]
set macro_right $previous_right
set side_errors {}
set layer_errors {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend side_errors "$name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lassign [box_side $box $die_width $die_height] side x y
    set placed_well [expr {$side eq [expected_side $name]}]
    if {$name in {clk rst_n axi_phase} && abs($x - $die_width / 2) > 10} {
        set placed_well 0
    }
    if {[string match scan_out* $name] && $x < $macro_right} {
        set placed_well 0
    }
    if {[regexp {^(scan_en|test_mode|scan_in)} $name] && $x > $macro_left} {
        set placed_well 0
    }
    if {!$placed_well} {
        lappend side_errors [format "%s on %s at (%.2f, %.2f)" $name $side $x $y]
    }
    set expected_layer [expr {$side in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$layer ne $expected_layer} {
        lappend layer_errors "$name on $layer"
    }
}
result pin_side [expr {[llength $side_errors] == 0}] [join [lrange $side_errors 0 9] "; "]
result pin_layer [expr {[llength $layer_errors] == 0}] [join [lrange $layer_errors 0 9] "; "]

# Supply pins
set supply_errors {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        lappend supply_errors "$name missing"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    if {[lsort [dict keys $pin_layers]] ne {M8 M9}} {
        lappend supply_errors "$name pins on [lsort [dict keys $pin_layers]]"
    }
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq $name && [$iterm getNet] ne $net} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        lappend supply_errors "$unconnected $name pins off the net"
    }
}
result supply_pins [expr {[llength $supply_errors] == 0}] [join $supply_errors "; "]

# Scan flops
# The enable may reach the flops through the buffer tree that repair builds.
proc buffered_from {net port} {
    global enable_sources
    if {[dict exists $enable_sources $net]} {
        return [dict get $enable_sources $net]
    }
    set found 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            set found 1
        }
    }
    if {!$found} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set input [[$inst findITerm A] getNet]
                set found [expr {$input ne "NULL" && [buffered_from $input $port]}]
            }
        }
    }
    dict set enable_sources $net $found
    return $found
}
set enable_sources {}
set scan_flops {}
set plain_flops {}
set synchronizer_flops {}
set enable_errors 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
        set enable_net [[$inst findITerm SE] getNet]
        if {$enable_net eq "NULL" || ![buffered_from $enable_net scan_en]} {
            incr enable_errors
        }
    } elseif {[string match DFFASRHQN* $master]} {
        lappend synchronizer_flops [$inst getName]
    } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
        lappend plain_flops [$inst getName]
    }
}
set synchronizers_named [expr {[llength $synchronizer_flops] == 4 && \
    [llength [lsearch -all -regexp $synchronizer_flops {^u_(core|axi)_reset\.}]] == 4}]
result scan_flops [expr {[llength $plain_flops] == 0 && $synchronizers_named && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops, synchronizers: $synchronizer_flops"
result scan_enable [expr {$enable_errors == 0}] "$enable_errors scan flops with SE off scan_en"

# Scan chains
# A chain is followed from scan_in through SI pins, buffers and inverters to scan_out.
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach stage [next_stage [$output getNet]] {
                        lappend found $stage
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set chain_errors {}
set lengths {}
set chain 0
while {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            lappend chain_errors "chain $chain splits or stops after $length flops"
            break
        }
        lassign [lindex $stages 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set name [$object getName]
        if {[dict get $scan_flops $name]} {
            lappend chain_errors "$name is in two chains"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_errors "chain $chain ends at '$end'"
    }
    lappend lengths $length
    incr chain
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    lappend chain_errors "$unchained scan flops in no chain"
}
if {[llength $lengths] != 8} {
    lappend chain_errors "[llength $lengths] chains"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_errors "unequal lengths $lengths"
}
result scan_chains [expr {[llength $chain_errors] == 0}] "lengths $lengths [join [lrange $chain_errors 0 4] {; }]"

# Routing layers
set tech [ord::get_db_tech]
set layer_errors {}
if {$signal_layer_max ne "M7" || $clock_layer_min ne "M5" || $clock_layer_max ne "M6"} {
    lappend layer_errors "settings give signals up to $signal_layer_max and clocks on $clock_layer_min-$clock_layer_max"
}
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                    lappend layer_errors "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
foreach name {VDD VSS} {
    set levels {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set levels [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $levels $layer]} {
            lappend layer_errors "$name has no $layer straps"
        }
    }
}
result routing_layers [expr {[llength $layer_errors] == 0}] [join [lrange $layer_errors 0 4] "; "]

puts "check: $failures failures"
if {$failures} {
    exit 1
}
