# Weak clock tree: every clock buffer of the tree swapped to the smallest RVT buffer, in memory
# only, so that insertion delay and skew break their limits
# expect: clock: FAIL
set db [ord::get_db]
set weak [$db findMaster BUFx2_ASAP7_75t_R]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^BUFx1[26]f_ASAP7_75t_SL$} [[$inst getMaster] getName]] && [$inst swapMaster $weak]} {
        incr moved
    }
}
puts "clock_bad: $moved clock buffers swapped to BUFx2_ASAP7_75t_R"
