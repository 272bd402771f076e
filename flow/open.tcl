# Technology, libraries and corners for every OpenROAD stage
source flow/settings.tcl

# Known Liberty notes
# The kit's SIMPLE RVT FF view is a later release whose XOR and half-adder arcs differ
# from the SS view (STA-1111), and the typical-only macro views are read once a corner
# under the same library name (STA-1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Corners
# Kit cells come first, so the session takes their units (ps, fF). The macros have a
# typical view only, which stands in at every corner. A session that writes views or
# judges the tree loads one corner alone (FLOW_CORNER), and one that repairs or checks
# the shift mode or clock slew names its own list (FLOW_CORNERS, from ss, tt and ff).
set kit_corners {ss SS tt TT ff FF}
set corner_names {ss SS ff FF}
foreach variable {FLOW_CORNER FLOW_CORNERS} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set corner_names {}
        foreach corner $::env($variable) {
            dict set corner_names $corner [dict get $kit_corners $corner]
        }
    }
}
define_corners {*}[dict keys $corner_names]
foreach {corner kit_corner} $corner_names {
    foreach library [library_files $kit_corner] {
        read_liberty -corner $corner $library
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
