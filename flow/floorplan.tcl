# Floorplan: outline, macros, pins and taps
source flow/open.tcl
set out_dir $::env(FLOW_OUT)

read_verilog $out_dir/synth.v
link_design $design_top

# Outline
# The outline was fixed at RTL freeze (specification, floorplan section "Outline"):
# the frozen netlist's 7,141 um2 of cells and the six macros' 6,320 um2 at 54%
# utilization and 2:1, as initialize_floorplan -utilization derived it then, with
# side margins twice the top and bottom ones. It is written out here so that a
# changed netlist no longer moves it; the floorplan check holds the script to it.
set die_box {0 0 231.926 115.963}
set core_box {4.32 2.16 227.556 113.67}
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [ord::dbu_to_microns [$site getWidth]]

# Lane macros
# Each lane's state macro is mirrored so that its pins face east, and its timer
# macro stands unmirrored so that its pins face west across the channel. The timer's
# blank east edge backs onto the next lane's state macro with a halo on each side and
# no rows between them: a wider gap there fills with logic whose paths cross the
# macros (run 006).
set lane_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {![regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
        error "macro [$inst getName] is outside every lane"
    }
    dict set lane_macros $lane [$master getName] $inst
}

foreach lane [lsort -integer [dict keys $lane_macros]] {
    set state [dict get $lane_macros $lane fakeram_256x128]
    set timer [dict get $lane_macros $lane fakeram_256x64]
    set state_width [ord::dbu_to_microns [[$state getMaster] getWidth]]
    set state_height [ord::dbu_to_microns [[$state getMaster] getHeight]]
    set timer_width [ord::dbu_to_microns [[$timer getMaster] getWidth]]

    set lane_pitch [expr {$state_width + $macro_channel + $timer_width + 2 * $macro_halo}]
    set offset [expr {$lane_start_x + $lane * $lane_pitch}]
    set state_x [expr {$core_left + round($offset / $site_width) * $site_width}]
    set timer_x [expr {$state_x + $state_width + $macro_channel}]
    set timer_x [expr {$core_left + round(($timer_x - $core_left) / $site_width) * $site_width}]
    if {$timer_x + $timer_width + $macro_halo > $core_right || $core_bottom + $state_height + $macro_halo > $core_top} {
        error "lane $lane macros do not fit the core ($core_right x $core_top um)"
    }

    place_macro -macro_name [$state getName] -location [list $state_x $core_bottom] -orientation MY
    place_macro -macro_name [$timer getName] -location [list $timer_x $core_bottom] -orientation R0
    $state setPlacementStatus FIRM
    $timer setPlacementStatus FIRM
    set macro_right [expr {$timer_x + $timer_width}]
}

# Taps and cut rows
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set centre [expr {$die_width / 2}]
set clock_ports [concat [port_names $block clk] [port_names $block rst_n] [port_names $block axi_phase]]
set test_inputs [concat [port_names $block scan_en] [port_names $block test_mode] [port_names $block scan_in*]]
set write_ports [concat [port_names $block s_axi_aw*] [port_names $block s_axi_w*] [port_names $block s_axi_b*]]
set read_ports [concat [port_names $block s_axi_ar*] [port_names $block s_axi_r*] [port_names $block s_axi_aresetn]]
set_io_pin_constraint -pin_names $clock_ports -region top:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names $write_ports -region top:[expr {$core_left + $lane_start_x}]-[expr {$centre - 6}]
set_io_pin_constraint -pin_names $read_ports -region top:[expr {$centre + 6}]-$macro_right
set_io_pin_constraint -pin_names [port_names $block event_*] -region left:*
set_io_pin_constraint -pin_names [port_names $block upd_*] -region right:*
set_io_pin_constraint -pin_names $test_inputs -region bottom:0-[expr {$core_left + $lane_start_x - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $block scan_out*] \
    -region bottom:[expr {$macro_right + $macro_halo}]-$die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Summary
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $out_dir/floorplan.odb
