# Hold repair undone in effect: every hold buffer swapped to its SLVT flavour, in memory only,
# so that the shortest paths arrive early
# expect: slack: FAIL shift
set db [ord::get_db]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] \
            && [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
        set master [$db findMaster ${base}_ASAP7_75t_SL]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr moved
        }
    }
}
puts "hold_bad: $moved hold buffers swapped to SLVT"
