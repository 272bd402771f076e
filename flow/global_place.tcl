# Global placement and scan stitching
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/scan.odb
set ::scan_enable_free 1
read_sdc constraints/func.sdc

# Parasitic estimates
# Clock nets are estimated on M5, where the tree is built, instead of the platform's
# blended figure.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $place_dont_use

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
# Eight chains are cut from the flops sorted by x, so that every chain stays within one
# vertical band of the die. Within a band the flops of one clock net follow each other,
# since neighbours on different clock gates differ in clock arrival and every such shift
# path would take hold buffers. The groups go bottom to top by their mean height, and
# each is walked in strips of ten rows, left to right and right to left in turn, which
# keeps each shift wire to a few microns. SDFH has only QN, so every stage inverts the
# shifted data.
set block [ord::get_db_block]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set clock_net [[$inst findITerm CLK] getNet]
        lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [$clock_net getName]]
    }
}
set scan_flops [lsort -integer -index 1 $scan_flops]
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set flop_count [llength $scan_flops]
set strip_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set groups {}
    foreach member [lrange $scan_flops $first $last] {
        dict lappend groups [lindex $member 3] $member
    }
    set group_heights {}
    dict for {group group_members} $groups {
        set heights [lmap member $group_members {lindex $member 2}]
        lappend group_heights [list $group [expr {double([tcl::mathop::+ {*}$heights]) / [llength $heights]}]]
    }
    set members {}
    set forward 1
    foreach entry [lsort -real -index 1 $group_heights] {
        set strips {}
        foreach member [dict get $groups [lindex $entry 0]] {
            dict lappend strips [expr {[lindex $member 2] / $strip_height}] $member
        }
        foreach strip [lsort -integer [dict keys $strips]] {
            set order [expr {$forward ? "-increasing" : "-decreasing"}]
            lappend members {*}[lsort -integer $order -index 1 [dict get $strips $strip]]
            set forward [expr {!$forward}]
        }
    }

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set shift_net [$scan_in getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $shift_net
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $shift_net
        set shift_net [[$inst findITerm QN] getNet]
        if {$shift_net eq "NULL"} {
            set shift_net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $shift_net
        }
    }

    # The port was tied low until now, through a tie cell and maybe a buffer, which
    # are removed once nothing else uses them.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set tail_net [$scan_out getNet]
    set unused {}
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend unused [$iterm getInst]
            $iterm disconnect
        }
    }
    while {[llength $unused]} {
        set inst [lindex $unused 0]
        set unused [lrange $unused 1 end]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            error "scan_out\[$chain\] was driven by [$inst getName]"
        }
        set input_nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend input_nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $input_nets {
            set pins [$net getITerms]
            if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0} {
                lappend unused [[lindex $pins 0] getInst]
                [lindex $pins 0] disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    # The name holds no brackets: escaped in the SPEF, such a name matched no instance,
    # and the nets on both sides of the eight buffers went unannotated (run 008).
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $tail_net
    set tail_box [[lindex $members end 0] getBBox]
    $buffer setLocation [$tail_box xMin] [$tail_box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops"
}
global_connect

write_db $out_dir/global_place.odb
