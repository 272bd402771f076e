# Flow settings by stage, read by the Yosys and OpenROAD scripts

set design_top lalibela_cce
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $::env(FLOW_LIB_DIR)

# Libraries
# The first threshold voltage gives the flip-flops, tie cells and clock buffers.
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}
proc library_files {corner} {
    global library_dir vt_list vt_names
    set files {}
    foreach vt $vt_list {
        set name [dict get $vt_names $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $library_dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib
        }
    }
    return $files
}
set macro_masters {fakeram_256x128 fakeram_256x64}

# Synthesis
set synth_corner SS
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DFFASRHQN*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9

# Floorplan
set core_utilization 54
set lane_start_x 20.0
set macro_channel 14.0
set macro_halo 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54

# Placement
set place_density 0.62
set placed_utilization_max 66
set setup_margin 0
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# Clock tree
# SLVT clock buffers, x12 and up: with LVT and a BUFx8 level the tree reached 386 ps
# at SS (run 005), against 350 ps.
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Leaves of 20 flops in 40 um routed 90 to 100 um of M2 to M4 wire and reached 55 to
# 61 ps of clock pin slew at TT (run 008d), against 60 ps: leaves are smaller now.
set cts_cluster_size 16
set cts_cluster_diameter 30
set hold_margin 10
set insertion_limit_core 350
set insertion_limit_axi 420
set skew_limit 80

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M5
set clock_layer_max M6

# Routing
set route_adjustment 0.25
set route_threads 8
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Threshold voltage recovery
set slvt_share_max 32
set rvt_share_min 35
set recovery_setup_margin 15
set recovery_hold_margin 5

# Timing ECO
# Targets on the flow's extraction, in ps: hold at FF and TT in both modes and setup at
# SS, and data slew 3% under the Liberty's limit at SS; the repairs run on estimates
# with wider margins, as their new nets read better there than once routed.
set eco_setup_margin 5
set eco_hold_target 5
set eco_hold_margin 10
set eco_slew_target 3
set eco_slew_margin 6
