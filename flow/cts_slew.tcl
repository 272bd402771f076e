# Clock pin slew and leaf wires of the built tree at one corner
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
read_db $out_dir/cts_built.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 > /dev/null

# Clock pin slew
# The sign-off holds every clock pin to 60 ps at TT. On ordinary leaves this estimate
# read a median 1.1 ps under the extraction (run 008d), so the tree stage stops 5 ps
# short of the limit at TT, and global route judges again at the limit itself. SS is
# printed for the margin and not judged, since the bar stands at TT. The estimate
# reads far less on a leaf wire that spans tens of um (60.8 ps against 148 ps), which
# the reach of a leaf in the tree stage prevents.
source flow/report.tcl
set slew_limits {tt 55.0 ss ""}
set leaf_report [list $corner [dict get $slew_limits $corner]]

# Leaf wires
# The longest leaf net by half-perimeter of its pins, driver included
set longest 0.0
set longest_net ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {$sinks == 0 || [llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    if {$length > $longest} {
        set longest $length
        set longest_net [$net getName]
    }
}

puts [format "cts: longest leaf wire %.1f um half-perimeter (%s)" $longest $longest_net]
clock_slew_report cts {*}$leaf_report
