# Threshold-voltage mix over its limits: every RVT logic cell moved to SLVT, in memory only
# expect: vt: FAIL
set db [ord::get_db]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        set master [$db findMaster ${base}_ASAP7_75t_SL]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr moved
        }
    }
}
puts "vt_bad: $moved RVT instances, fill included, moved to SLVT"
