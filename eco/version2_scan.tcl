# Scan chains of version 2: new flops stitched in, chains balanced again

# Shift hops
# A hop runs from a flop's QN, or a scan_in port, through buffers and inverters to the
# next SI or a scan_out port, as the floorplan check traces it. About a hundred hops of
# release 1.2 pass through a buffer that also drives functional loads, so a hop is cut
# after its last net with other loads: only the part past that net serves the chain
# alone and may move to another driver.
proc shift_paths {net} {
    set paths {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend paths [list flop $inst [list [list $net $iterm]]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach path [shift_paths [$output getNet]] {
                        lassign $path kind object steps
                        lappend paths [list $kind $object [linsert $steps 0 [list $net $iterm]]]
                    }
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend paths [list port [$bterm getName] [list [list $net $bterm]]]
        }
    }
    return $paths
}

proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Returns the next stage (kind, object), the net where the hop may be cut and the
# element on that net that leads on to the next stage.
proc shift_hop {net where} {
    set paths [shift_paths $net]
    if {[llength $paths] != 1} {
        error "eco: scan chain splits or stops at $where ([llength $paths] next stages)"
    }
    lassign [lindex $paths 0] kind object steps
    set cut 0
    for {set index 1} {$index < [llength $steps]} {incr index} {
        if {[sink_count [lindex $steps $index 0]] > 1} {
            set cut $index
        }
    }
    return [list $kind $object {*}[lindex $steps $cut]]
}

proc shift_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName] has no QN net"
    }
    return $net
}

proc trace_chains {block} {
    set chains {}
    set seen {}
    for {set chain 0} {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {incr chain} {
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            error "eco: scan_in\[$chain\] has no net"
        }
        set members {}
        while 1 {
            lassign [shift_hop $net "chain $chain after [llength $members] flops"] kind object
            if {$kind eq "port"} {
                if {$object ne "scan_out\[$chain\]"} {
                    error "eco: scan chain $chain ends at $object"
                }
                break
            }
            if {[dict exists $seen $object]} {
                error "eco: [$object getName] is in two scan chains"
            }
            dict set seen $object $chain
            lappend members $object
            set net [shift_net $object]
        }
        lappend chains $members
    }
    return $chains
}

# Positions and distances
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Insertion point of a flop in one chain: the nearest member, or the nearest on the same
# clock net when that one is within reach, since a hop between clock nets is the one
# that needs hold buffers. The last member keeps its hop to scan_out. Returns the
# member's index, its distance and the distance of the nearest member.
set same_clock_reach 20.0
proc insertion_point {inst members} {
    global same_clock_reach
    set clock [[$inst findITerm CLK] getNet]
    lassign [centre $inst] x y
    set nearest -1
    set nearest_distance 1e30
    set same -1
    set same_distance 1e30
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set member [lindex $members $index]
        lassign [centre $member] member_x member_y
        set d [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$d < $nearest_distance} {
            set nearest $index
            set nearest_distance $d
        }
        if {$d < $same_distance && [[$member findITerm CLK] getNet] eq $clock} {
            set same $index
            set same_distance $d
        }
    }
    if {$nearest < 0} {
        error "eco: a scan chain is too short to take [$inst getName]"
    }
    set nearest_distance [ord::dbu_to_microns $nearest_distance]
    if {$same >= 0 && [ord::dbu_to_microns $same_distance] <= $same_clock_reach} {
        return [list $same [ord::dbu_to_microns $same_distance] $nearest_distance]
    }
    return [list $nearest $nearest_distance $nearest_distance]
}

# Restitches
# The net that fed a handed flop's SI, buffers included, then feeds the next stage, so
# every shift-path hold buffer stays on the hop where it was. The nets whose pins change
# are kept in changed_nets for the reroute.
set changed_nets {}
proc stitch_after {inst member} {
    global changed_nets
    lassign [shift_hop [shift_net $member] [$member getName]] kind next cut_net element
    if {$kind ne "flop"} {
        error "eco: [$inst getName] would follow the last member [$member getName]"
    }
    set inst_net [shift_net $inst]
    $element disconnect
    [$inst findITerm SI] connect $cut_net
    $element connect $inst_net
    lappend changed_nets $cut_net $inst_net
}

proc unstitch {inst} {
    global changed_nets
    set input_net [[$inst findITerm SI] getNet]
    lassign [shift_hop [shift_net $inst] [$inst getName]] kind next cut_net element
    if {$kind ne "flop" || $input_net eq "NULL"} {
        error "eco: [$inst getName] is an end of its scan chain"
    }
    $element disconnect
    [$inst findITerm SI] disconnect
    $element connect $input_net
    lappend changed_nets $input_net $cut_net
}

# Chains as built
set chains [trace_chains $block]
set chain_count [llength $chains]
set original_hops {}
set enable_nets {}
foreach members $chains {
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        dict set original_hops "$from $to" 1
    }
    foreach member $members {
        dict set enable_nets [[$member findITerm SE] getNet] 1
    }
}
puts "eco: scan chains as built [lmap members $chains {llength $members}]"

# New flops
foreach inst $new_flops {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco: $name is no SDFH scan flop"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "eco: $name already has a scan input"
    }
    if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
        error "eco: $name has its SE off the scan-enable nets of the chains"
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        error "eco: $name has no clock"
    }
    if {![$inst isPlaced]} {
        error "eco: $name is not placed"
    }
    shift_net $inst
}

# Insertions
# Each new flop goes to the chain of its nearest member, which is the chain of its band.
foreach inst $new_flops {
    set best ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set point [insertion_point $inst [lindex $chains $chain]]
        if {$best eq "" || [lindex $point 2] < [lindex $best 3]} {
            set best [list $chain {*}$point]
        }
    }
    lassign $best chain index d
    set members [lindex $chains $chain]
    set member [lindex $members $index]
    stitch_after $inst $member
    lset chains $chain [linsert $members [expr {$index + 1}] $inst]
    puts [format "eco: scan %s into chain %d after %s (%.2f um)" [$inst getName] $chain [$member getName] $d]
}

# Balance
# Chain k hands flops to chain k-1 while the chains east of it hold more than their
# share, and to chain k+1 when they hold less. Of the targets within one flop of the
# mean, the one that hands the fewest flops is taken.
set lengths [lmap members $chains {llength $members}]
set total [tcl::mathop::+ {*}$lengths]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set best_flows ""
set best_moves 0
for {set mask 0} {$mask < (1 << $chain_count)} {incr mask} {
    set targets {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend targets [expr {$base + (($mask >> $chain) & 1)}]
    }
    if {[tcl::mathop::+ {*}$targets] != $total} {
        continue
    }
    set flows {}
    set surplus 0
    for {set chain [expr {$chain_count - 1}]} {$chain > 0} {incr chain -1} {
        incr surplus [expr {[lindex $lengths $chain] - [lindex $targets $chain]}]
        lappend flows $surplus
    }
    set flows [linsert [lreverse $flows] 0 0]
    set moves [tcl::mathop::+ {*}[lmap flow $flows {expr {abs($flow)}}]]
    if {$best_flows eq "" || $moves < $best_moves} {
        set best_flows $flows
        set best_moves $moves
    }
}

# Flop of chain source nearest to chain target, ends excluded. The bands follow x, so
# the search walks both chains from the side that faces the other and stops once x
# alone puts a member farther away than the best pair found. A flop whose two chain
# neighbours lie far apart, as at the change from one clock group to the next, is
# passed over while another is found, since its removal would leave a long hop.
set restitch_reach 20.0
proc boundary_flop {source target} {
    global restitch_reach
    set facing [expr {$target < $source ? 1 : -1}]
    set candidates {}
    for {set index 1} {$index < [llength $source] - 1} {incr index} {
        lassign [centre [lindex $source $index]] x y
        lappend candidates [list $index [expr {$facing * $x}] $y]
    }
    set partners {}
    foreach inst [lrange $target 0 end-1] {
        lassign [centre $inst] x y
        lappend partners [list [expr {$facing * $x}] $y]
    }
    set candidates [lsort -integer -index 1 $candidates]
    set partners [lsort -integer -decreasing -index 0 $partners]
    set partner_reach [lindex $partners 0 0]
    foreach reach [list $restitch_reach 1e30] {
        set best ""
        set best_distance 1e30
        foreach candidate $candidates {
            lassign $candidate index x y
            if {$x - $partner_reach > $best_distance} {
                break
            }
            set nearest 1e30
            foreach partner $partners {
                lassign $partner partner_x partner_y
                if {$partner_x < $x && $x - $partner_x > $best_distance} {
                    break
                }
                set nearest [expr {min($nearest, abs($x - $partner_x) + abs($y - $partner_y))}]
            }
            if {$nearest < $best_distance
                    && [distance [lindex $source $index-1] [lindex $source $index+1]] <= $reach} {
                set best [lindex $source $index]
                set best_distance $nearest
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "eco: no flop of a scan chain can be handed on"
}

proc hand_flop {source target} {
    global chains
    set inst [boundary_flop [lindex $chains $source] [lindex $chains $target]]
    unstitch $inst
    set members [lindex $chains $source]
    set index [lsearch -exact $members $inst]
    lset chains $source [lreplace $members $index $index]
    set members [lindex $chains $target]
    lassign [insertion_point $inst $members] index d
    stitch_after $inst [lindex $members $index]
    lset chains $target [linsert $members [expr {$index + 1}] $inst]
    puts [format "eco: scan %s handed from chain %d to chain %d (%.2f um)" [$inst getName] $source $target $d]
}

# Flows toward the west go first, from the east, and those toward the east after, from
# the west, so that a chain has received what it passes on.
set handed 0
for {set chain [expr {$chain_count - 1}]} {$chain > 0} {incr chain -1} {
    for {set flop 0} {$flop < [lindex $best_flows $chain]} {incr flop} {
        hand_flop $chain [expr {$chain - 1}]
        incr handed
    }
}
for {set chain 1} {$chain < $chain_count} {incr chain} {
    for {set flop 0} {$flop < -[lindex $best_flows $chain]} {incr flop} {
        hand_flop [expr {$chain - 1}] $chain
        incr handed
    }
}

# Chains traced again
set traced [trace_chains $block]
if {$traced ne $chains} {
    error "eco: the traced scan chains differ from the restitched ones"
}
set chained {}
foreach members $traced {
    foreach member $members {
        dict set chained $member 1
    }
}
foreach inst $new_flops {
    if {![dict exists $chained $inst]} {
        error "eco: [$inst getName] is in no scan chain"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops != [dict size $chained]} {
    error "eco: [expr {$scan_flops - [dict size $chained]}] scan flops in no chain"
}
set lengths [lmap members $traced {llength $members}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco: scan chains unbalanced, lengths $lengths"
}

# Longest hop that the chains did not have
set longest 0.0
foreach members $traced {
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        if {![dict exists $original_hops "$from $to"]} {
            set longest [expr {max($longest, [distance $from $to])}]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
puts [format "eco: scan chains %s, %d flops added, %d handed, longest new hop %.2f um" \
    [join $lengths] [llength $new_flops] $handed $longest]
