# Hand-off views read back, the abstract in OpenROAD or one mode and corner in OpenSTA
source flow/settings.tcl
set views $::env(FLOW_VIEWS)
set check $::env(FLOW_CHECK)

set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "check: PASS $name $detail"
    } else {
        puts "check: FAIL $name $detail"
        incr failures
    }
}
proc finish {} {
    global failures
    puts "check: $failures failures"
    exit [expr {$failures > 0}]
}

# Signal ports of a Liberty cell, bus bits one by one
# The timing model lists the supply pins as plain inputs.
proc liberty_ports {cell} {
    set ports {}
    foreach port [get_lib_pins $cell/*] {
        if {![$port is_bus] && ![$port is_pwr_gnd] && [get_name $port] ni {VDD VSS}} {
            dict set ports [get_name $port] [get_property $port direction]
        }
    }
    return $ports
}

if {$check eq "abstract"} {
    # Abstract against the kit's technology
    set_thread_count 1
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views/lalibela_cce.lef
    read_liberty $views/lalibela_cce_ss.lib
    set master [[ord::get_db] findMaster lalibela_cce]
    if {$master eq "NULL"} {
        result abstract_read 0 "no macro lalibela_cce in $views/lalibela_cce.lef"
        finish
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    result abstract_read [expr {[$master getType] eq "BLOCK" && abs($width - 2 * $height) < 0.01 * $height}] \
        [format "%s %s, %.3f x %.3f um" [$master getName] [$master getType] $width $height]

    # Pins against the Liberty's ports
    set expected [liberty_ports lalibela_cce_ss/lalibela_cce]
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
                }
            }
        } else {
            dict set found [$mterm getName] $mterm
        }
    }
    set missing {}
    foreach name [dict keys $expected] {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            lappend extra $name
        }
    }
    result abstract_ports [expr {[llength $missing] == 0 && [llength $extra] == 0 && [dict size $found] > 0}] \
        "[dict size $found] signal pins, [dict size $expected] Liberty ports, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
    set supply_text {}
    foreach name {VDD VSS} {
        lappend supply_text "$name [expr {[dict exists $supplies $name] ? [lsort [dict keys [dict get $supplies $name]]] : {none}}]"
    }
    result abstract_supply [expr {[join $supply_text "; "] eq "VDD M8 M9; VSS M8 M9"}] [join $supply_text "; "]

    # Pin edges
    # The same sides and layers as the floorplan check (scripts/pin_sides.tcl). On the
    # abstract the macros are not seen, so the scan pins are held to the west and east
    # halves of the south edge.
    source scripts/pin_sides.tcl
    set side_errors {}
    set layer_errors {}
    dict for {name mterm} $found {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes $box
            }
        }
        if {[llength $boxes] != 1} {
            lappend side_errors "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        lassign [box_side $box $width $height] side x y
        set placed_well [expr {$side eq [expected_side $name]}]
        if {$name in {clk rst_n axi_phase} && abs($x - $width / 2) > 10} {
            set placed_well 0
        }
        if {[regexp {^(scan_en|test_mode|scan_in)} $name] && $x > $width / 2} {
            set placed_well 0
        }
        if {[string match scan_out* $name] && $x < $width / 2} {
            set placed_well 0
        }
        if {!$placed_well} {
            lappend side_errors [format "%s on %s at (%.2f, %.2f)" $name $side $x $y]
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ne [expr {$side in {left right} ? $pin_layer_horizontal : $pin_layer_vertical}]} {
            lappend layer_errors "$name on $layer"
        }
    }
    result abstract_pin_side [expr {[llength $side_errors] == 0}] [join [lrange $side_errors 0 9] "; "]
    result abstract_pin_layer [expr {[llength $layer_errors] == 0}] [join [lrange $layer_errors 0 9] "; "]
    finish
}

# Timing views
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set tolerance 2.0

# Kit and delivered views
# Known Liberty notes are silenced as in the flow.
suppress_msg 1212 1111 1140
set kit_corner [string toupper $corner]
foreach library [library_files $kit_corner] {
    read_liberty $library
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $views/lalibela_cce.v
link_design lalibela_cce
read_spef $views/lalibela_cce.spef
read_sdc $views/lalibela_cce_${mode}_$corner.sdc

# Liberty view against the netlist's ports
set ports {}
foreach port [get_ports *] {
    if {![$port is_bus]} {
        dict set ports [get_full_name $port] [get_property $port direction]
    }
}
if {$mode eq "func"} {
    read_liberty $views/lalibela_cce_$corner.lib
    set model [liberty_ports lalibela_cce_$corner/lalibela_cce]
    set differences {}
    dict for {name direction} $ports {
        if {![dict exists $model $name] || [dict get $model $name] ne $direction} {
            lappend differences $name
        }
    }
    foreach name [dict keys $model] {
        if {![dict exists $ports $name]} {
            lappend differences $name
        }
    }
    result liberty_$corner [expr {[llength $differences] == 0 && [dict size $ports] > 0}] \
        "[dict size $model] ports against [dict size $ports] netlist ports, differing {[lrange $differences 0 9]}"
}

# Parasitics and constraints
# A driver without parasitics passes only where its net has no load (the tree's dummy
# loads, unused SRAM outputs).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set drivers -1
regexp -line {^Found (\d+) unannotated drivers} $annotation -> drivers
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        lappend loaded $name
    }
}
result parasitics_${mode}_$corner [expr {$drivers >= 0 && [llength $loaded] == 0}] \
    "$drivers drivers without parasitics, [llength $loaded] of them with loads [lrange $loaded 0 4]"

# In OpenSTA a clock gate whose enable is held at 1 passes no clock, so in the shift mode,
# which holds scan_en, the registers behind gates are unclocked and only slack is judged.
if {$mode eq "func"} {
    with_output_to_variable setup_report { check_setup -verbose }
    set setup_report [string trim $setup_report]
    result constrained_$corner [expr {$setup_report eq ""}] [string range [string map {\n " "} $setup_report] 0 300]
}

# Flow's figures
set flow {}
set log $::env(FLOW_OUT)/views_${mode}_$corner.log
if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pattern "^views: $mode $corner constraints setup (\\S+) ps hold (\\S+) ps, between registers setup (\\S+) ps hold (\\S+) ps"
    if {[regexp -line $pattern $text -> setup hold setup_registers hold_registers]} {
        set flow [dict create setup $setup hold $hold setup_registers $setup_registers hold_registers $hold_registers]
    }
    foreach {match clock mean} [regexp -all -inline -line "^views: $mode $corner (\\S+) mean arrival (\\S+) ps" $text] {
        dict set flow mean $clock $mean
    }
}
set final {}
if {[file exists $::env(FLOW_OUT)/finish.log]} {
    set handle [open $::env(FLOW_OUT)/finish.log]
    if {[regexp -line {^final: setup WNS (\S+) ps .*, hold WNS (\S+) ps .*\(ff\)} [read $handle] -> setup hold]} {
        set final [dict create setup_ss $setup hold_ff $hold]
    }
    close $handle
}
proc flow_figure {key} {
    global flow
    expr {[dict exists $flow $key] ? [dict get $flow $key] : "none"}
}
proc ps {value} {
    expr {[string is double -strict $value] ? [format %.2f $value] : "none"}
}
proc near {value reference} {
    global tolerance
    expr {[string is double -strict $reference] && abs($value - $reference) <= $tolerance}
}

# Port clocks against the flow's mean arrival
set handle [open $views/lalibela_cce_${mode}_$corner.sdc]
set latencies [regexp -all -inline -line {^set_clock_latency (\S+) \[get_clocks \{(\S+)_outside\}\]$} [read $handle]]
close $handle
set delivered {}
foreach {match latency clock} $latencies {
    dict set delivered $clock $latency
}
set means [expr {[dict exists $flow mean] ? [dict get $flow mean] : {}}]
set reference_ok [expr {[dict size $means] > 0 && [lsort [dict keys $means]] eq [lsort [dict keys $delivered]]}]
dict for {clock mean} $means {
    if {![dict exists $delivered $clock] || abs([dict get $delivered $clock] - $mean) > 0.01} {
        set reference_ok 0
    }
}
result reference_${mode}_$corner $reference_ok "port clock latency {$delivered}, flow's mean arrival {$means} ps"

# Slack against the flow's
# Paths between registers must time as the flow timed the block's constraints on the final
# database. Port paths count from the mean clock arrival here, where sign-off counts from the
# early or late arrival at one register, so the worst of all paths is only shown, except
# that the functional setup at SS and hold at FF must match the finish stage's figures.
proc register_slack {side} {
    set ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay $side -sort_by_slack]
    return [get_property [lindex $ends 0] slack]
}
foreach {name side final_key} {setup max setup_ss hold min hold_ff} {
    set registers [register_slack $side]
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set ok [near $registers [flow_figure ${name}_registers]]
    set detail "between registers [ps $registers] ps (flow [flow_figure ${name}_registers]), all paths [ps $slack] ps (flow [flow_figure $name])"
    if {$mode eq "func" && [string match *_$corner $final_key]} {
        set final_figure [expr {[dict exists $final $final_key] ? [dict get $final $final_key] : "none"}]
        set ok [expr {$ok && [near $slack [flow_figure $name]] && [near $slack $final_figure]}]
        append detail ", finish stage $final_figure ps"
    }
    result ${name}_${mode}_$corner $ok $detail
}
finish
