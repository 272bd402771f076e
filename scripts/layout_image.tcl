# Instance boxes of a placed database, by kind, for the layout picture
source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set handle [open $::env(FLOW_BOXES) w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        fakeram* {set kind macro}
        ICG* {set kind gate}
        SDF* - DFF* {set kind flop}
        TAPCELL* {set kind tap}
        default {set kind logic}
    }
    # An ECO's own cells, named with FLOW_ECO_PREFIX, are drawn as a kind of their own.
    if {[info exists ::env(FLOW_ECO_PREFIX)] && $::env(FLOW_ECO_PREFIX) ne ""
        && [string match "$::env(FLOW_ECO_PREFIX)*" [$inst getName]]} {
        set kind eco
    }
    set box [$inst getBBox]
    puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
