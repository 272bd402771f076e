# Two instances timed flat against the block alone, one mode and corner per session
source flow/settings.tcl
set views $::env(FLOW_VIEWS)
set view $::env(FLOW_FLAT_VIEW)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_FLAT_OUT)
set instances {u_cce0 i0_ u_cce1 i1_}
set hold_difference_limit 3.0

set failures 0
proc fail {reason} {
    global failures mode corner
    puts "flat: FAIL $mode $corner $reason"
    incr failures
}
proc finish {} {
    global failures mode corner view
    puts "flat: $mode $corner $view $failures failures"
    exit [expr {$failures > 0}]
}

# A read whose warnings would drop a constraint or a net silently, so any warning fails
proc read_checked {what command} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} message]
    set text [string trim [sta::redirect_string_end]]
    if {$code} {
        fail "$what unread: $message"
    } elseif {[regexp -line {^(Warning|Error).*$} $text line]} {
        fail "$what: $line"
    }
    return [expr {!$code}]
}

# Files
set netlist $views/lalibela_cce.v
set spef $views/lalibela_cce.spef
set sdc $views/lalibela_cce_${mode}_$corner.sdc
set libraries [library_files [string toupper $corner]]
foreach macro $macro_masters {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach file [concat $netlist $spef $sdc $libraries] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
if {$failures} {
    finish
}
set parasitics {}
foreach instance [dict keys $instances] {
    dict set parasitics $instance $spef
}

# Libraries
# Known Liberty notes are silenced as in the flow.
suppress_msg 1212 1111 1140
foreach library $libraries {
    read_liberty $library
}

# Top of two instances
# The top is written from the delivered netlist's ports on every run and never kept in the
# repository. One clock port feeds both instances through the block's own clock-root
# buffer, a strong SLVT cell that a top-level tree would end in; every other port of
# each instance becomes a top port with the instance's prefix.
set clock_driver $cts_root_buffer
if {$view eq "top"} {
    set handle [open $netlist]
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} {
            break
        }
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);$} $line -> direction range name]} {
            lappend ports $name $direction [string trim $range]
        }
    }
    close $handle
    if {[llength $ports] == 0 || [lsearch -exact $ports clk] < 0} {
        fail "no port list with clk in $netlist"
        finish
    }
    set declarations [list " input clk;"]
    set port_names [list clk]
    set connections {}
    dict for {instance prefix} $instances {
        set pins [list ".clk(clock_tree)"]
        foreach {name direction range} $ports {
            if {$name eq "clk"} {
                continue
            }
            lappend port_names $prefix$name
            lappend declarations [string map {"  " " "} " $direction $range $prefix$name;"]
            lappend pins ".$name\($prefix$name\)"
        }
        lappend connections " lalibela_cce $instance ([join $pins {, }]);"
    }
    set top $out/lalibela_cce_pair.v
    set handle [open $top w]
    puts $handle "module lalibela_cce_pair ([join $port_names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle " wire clock_tree;"
    puts $handle " $clock_driver u_clock_driver (.A(clk), .Y(clock_tree));"
    puts $handle [join $connections \n]
    puts $handle "endmodule"
    close $handle
    set design lalibela_cce_pair
    read_checked "netlist" {read_verilog $netlist}
    read_checked "top" {read_verilog $top}
} else {
    set design lalibela_cce
    read_checked "netlist" {read_verilog $netlist}
}
if {![read_checked "link" {link_design $design}]} {
    finish
}
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

# Parasitics
# Each instance reads the delivered SPEF under its own path.
if {$view eq "top"} {
    dict for {instance path} $parasitics {
        read_checked "parasitics of $instance" {read_spef -path $instance $path}
    }
} else {
    read_checked "parasitics" {read_spef $spef}
}

# Port nets at the top
# OpenSTA looks a driver's parasitics up under the highest net that it reaches, which for
# a port net of an instance is the top's net, so those nets read by path go unused. They
# are written again under the top's names: each port net per instance, and the two clock
# port nets joined at the driver's output, where the top wire is taken as ideal. Coupling
# capacitance goes to ground, as read_spef does by default.
proc top_node {node} {
    global port port_node own_net top_net offset pins instance names
    if {$node eq $port} {
        return $port_node
    }
    if {[regexp {^\*(\d+):(\S+)$} $node -> index suffix]} {
        if {"*$index" eq $own_net && [string is integer -strict $suffix]} {
            return "$top_net:[expr {$suffix + $offset}]"
        }
        if {$node in $pins && [dict exists $names $index]} {
            return "$instance/[dict get $names $index]:$suffix"
        }
    }
    return ""
}
if {$view eq "top"} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set header [string range $text 0 [string first "\n*NAME_MAP\n" $text]]
    set names {}
    set map [string range $text [string length $header] [string first "\n*PORTS\n" $text]]
    foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $map] {
        dict set names $index $name
    }
    set port_nets {}
    set position 0
    while {[set position [string first "\n*P " $text $position]] >= 0} {
        set start [string last "\n*D_NET " $text $position]
        set position [string first "\n*END" $text $position]
        lappend port_nets [split [string range $text [expr {$start + 1}] $position] \n]
    }
    unset text map
    set connected {}
    set capacitors {}
    set resistors {}
    set totals {}
    set number 0
    dict for {instance prefix} $instances {
        foreach lines $port_nets {
            lassign [lindex $lines 0] keyword own_net total
            set pins {}
            set connections {}
            set port ""
            set section ""
            foreach line [lrange $lines 1 end] {
                if {$line in {*CONN *CAP *RES}} {
                    set section $line
                } elseif {$section eq "*CONN" && [regexp {^\*P (\S+) ([IOB])} $line -> name direction]} {
                    if {$port ne ""} {
                        fail "port nets: $own_net connects two ports"
                    }
                    set port $name
                } elseif {$section eq "*CONN" && [regexp {^\*I (\S+) (.*)$} $line -> pin rest]} {
                    lappend pins $pin
                    lappend connections $pin $rest
                }
            }
            set top_net $prefix$port
            set port_node $prefix$port
            set offset 0
            if {$port eq "clk"} {
                set top_net clock_tree
                set port_node u_clock_driver:Y
                set offset [expr {$number * 1000000}]
                if {![dict exists $connected $top_net]} {
                    dict set connected $top_net [list "*I u_clock_driver:Y O *D $clock_driver"]
                }
            } else {
                dict set connected $top_net [list "*P $prefix$port $direction"]
            }
            if {![dict exists $totals $top_net]} {
                dict set totals $top_net 0
            }
            dict set totals $top_net [expr {[dict get $totals $top_net] + $total}]
            foreach {pin rest} $connections {
                dict lappend connected $top_net "*I [top_node $pin] $rest"
            }
            set section ""
            foreach line [lrange $lines 1 end-1] {
                set fields [regexp -all -inline {\S+} $line]
                if {$line in {*CONN *CAP *RES}} {
                    set section $line
                } elseif {$section eq "*CAP" && [llength $fields] in {3 4}} {
                    set node [top_node [lindex $fields 1]]
                    if {$node eq "" && [llength $fields] == 4} {
                        set node [top_node [lindex $fields 2]]
                    }
                    if {$node eq ""} {
                        fail "port nets: no node of $own_net in '$line'"
                    }
                    dict lappend capacitors $top_net "$node [lindex $fields end]"
                } elseif {$section eq "*RES" && [llength $fields] == 4} {
                    set from [top_node [lindex $fields 1]]
                    set to [top_node [lindex $fields 2]]
                    if {$from eq "" || $to eq ""} {
                        fail "port nets: resistor outside $own_net in '$line'"
                    }
                    dict lappend resistors $top_net "$from $to [lindex $fields 3]"
                } elseif {$section ne "*CONN"} {
                    fail "port nets: unparsed line '$line' in $own_net"
                }
            }
        }
        incr number
    }
    set boundary $out/lalibela_cce_pair_${corner}.spef
    set handle [open $boundary w]
    puts -nonewline $handle [string map {"*DESIGN \"lalibela_cce\"" "*DESIGN \"lalibela_cce_pair\""} $header]
    dict for {top_net total} $totals {
        puts $handle "\n*D_NET $top_net $total\n*CONN"
        puts $handle [join [dict get $connected $top_net] \n]
        puts $handle "*CAP"
        set count 0
        foreach capacitor [dict get $capacitors $top_net] {
            puts $handle "[incr count] $capacitor"
        }
        puts $handle "*RES"
        set count 0
        foreach resistor [dict get $resistors $top_net] {
            puts $handle "[incr count] $resistor"
        }
        puts $handle "*END"
    }
    close $handle
    puts "flat: $mode $corner port nets [llength $port_nets] per instance, [dict size $totals] at the top"
    read_checked "port net parasitics" {read_spef $boundary}
}

# Constraints carried to the top
# Every command of the delivered file is carried once (units, the core clock on the top
# clock port, port clocks, derates), once per instance (generated clocks renamed with the
# instance, pins under the instance, ports under the instance's prefix), or named here as
# not carried. A command of any other form stops the check.
set handle [open $sdc]
set text [read $handle]
close $handle
if {![regexp "^# Lalibela-CCE $mode mode at [string toupper $corner] " $text]} {
    fail "constraints $sdc are not the $mode mode at [string toupper $corner]"
}
set commands {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend commands $line
    }
}
set port {\[get_ports \{[^\s\}]+\}\]}
set forms [list \
    {^set_units -time ps -capacitance fF$} \
    "^create_clock -name \\S+ -period \\S+ \\\[get_ports \\{clk\\}\\\]$" \
    {^create_clock -name \S+ -period \S+ -waveform \{\S+ \S+\}$} \
    {^create_generated_clock -name \S+ -source \[get_ports \{clk\}\] -edges \{[\d ]+\} \[get_pins \{[^\s\}]+\}\]$} \
    {^set_clock_uncertainty -(setup|hold) \S+ \S+$} \
    {^set_propagated_clock \[get_clocks \{\S+\}\]$} \
    {^set_clock_latency \S+ \[get_clocks \{\S+\}\]$} \
    "^set_(input|output)_delay \\S+ -clock \\\[get_clocks \\{\\S+\\}\\\] -(min|max) -add_delay $port$" \
    "^set_load -pin_load \\S+ $port$" \
    "^set_driving_cell -lib_cell \\S+ -pin \\{\\S+\\} -input_transition_rise \\S+ -input_transition_fall \\S+ $port$" \
    "^set_input_transition \\S+ $port$" \
    "^set_case_analysis (0|1) $port$" \
    "^set_max_delay -ignore_clock_latency -from \\\[list( $port)+\\\] \\S+$" \
    "^set_false_path -hold -from \\\[list( $port)+\\\]$" \
    {^set_timing_derate -(early|late) \S+$} \
    {^set_timing_derate -cell_delay -(early|late) \S+ \[get_lib_cells \{\S+\}\]$}]
set not_carried {{^current_design lalibela_cce$} "the pair is the current design"}

set local_clocks {}
set virtual_clocks {}
foreach command $commands {
    if {[regexp {^create_generated_clock -name (\S+) } $command -> clock]} {
        lappend local_clocks $clock
    }
    if {[regexp {^create_clock -name (\S+) -period \S+ -waveform \{\S+ \S+\}$} $command -> clock]} {
        lappend virtual_clocks $clock
    }
}
set virtual_latency {}
set counts {once 0 instance 0 dropped 0}
set carried {}
foreach command $commands {
    set known 0
    foreach form $forms {
        if {[regexp $form $command]} {
            set known 1
            break
        }
    }
    if {!$known} {
        dict for {form reason} $not_carried {
            if {[regexp $form $command]} {
                set known 2
                puts "flat: $mode $corner not carried: $command ($reason)"
            }
        }
    }
    if {$known == 0} {
        fail "unparsed constraint: [string range $command 0 160]"
        continue
    }
    if {$known == 2} {
        dict incr counts dropped
        continue
    }
    if {[regexp {^set_clock_latency (\S+) \[get_clocks \{(\S+)\}\]$} $command -> latency clock]
            && $clock in $virtual_clocks} {
        dict set virtual_latency $clock $latency
    }
    set names [regexp -all -inline {\[get_ports \{([^\s\}]+)\}\]} $command]
    set per_instance [string match "*get_pins*" $command]
    foreach {match name} $names {
        if {$name ne "clk"} {
            set per_instance 1
        }
    }
    foreach clock $local_clocks {
        if {[regexp "(^|\[\\s\{\])${clock}(\[\\s\}\]|\$)" $command]} {
            set per_instance 1
        }
    }
    if {!$per_instance || $view eq "block"} {
        lappend carried $command
        dict incr counts once
        continue
    }
    dict for {instance prefix} $instances {
        set line [string map [list "\[get_ports \{" "\[get_ports \{$prefix" "\[get_pins \{" "\[get_pins \{$instance/"] $command]
        set line [string map [list "\[get_ports \{${prefix}clk\}\]" "\[get_ports \{clk\}\]"] $line]
        foreach clock $local_clocks {
            set line [regsub -all "(^|\[\\s\{\])${clock}(\[\\s\}\]|\$)" $line "\\1${clock}_$instance\\2"]
        }
        lappend carried $line
    }
    dict incr counts instance
}
puts [format "flat: %s %s constraints %d commands, %d carried once, %d per instance, %d not carried" \
    $mode $corner [llength $commands] [dict get $counts once] [dict get $counts instance] [dict get $counts dropped]]
set constraints $out/${view}_${mode}_$corner.sdc
set handle [open $constraints w]
puts $handle [join $carried \n]
close $handle
if {![read_checked "constraints" {read_sdc $constraints}]} {
    finish
}

# Port clocks
# The delivered port clocks arrive with the block's mean clock arrival, which counts the
# driving cell of the block's clock port. At the top the clock reaches the block through
# the top's driver instead, so the port clocks move by the difference in clock arrival at
# the block's first clock buffer, flat and alone, early and late.
sta::worst_slack_cmd max
if {$view eq "block"} {
    set loads [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {get_full_name $pin}]
    set clock_pin [lindex [lsort $loads] 0]
} else {
    set alone_file $out/block_${mode}_$corner.figures
    set alone {}
    if {[file readable $alone_file]} {
        set handle [open $alone_file]
        set alone [read $handle]
        close $handle
    }
    foreach key {endpoints setup hold clock_pin clock_min clock_max} {
        if {![dict exists $alone $key]} {
            fail "no block-alone $key figure in $alone_file"
            finish
        }
    }
    set clock_pin u_cce0/[dict get $alone clock_pin]
}
set clock_arrival {}
foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [[get_pins $clock_pin] vertices] rise $side]
    dict set clock_arrival $side [sta::time_sta_ui [$path arrival]]
}
if {$view eq "top"} {
    foreach side {min max} {
        dict set shift $side [expr {[dict get $clock_arrival $side] - [dict get $alone clock_$side]}]
    }
    puts [format "flat: %s %s clock at %s %.1f ps early, %.1f ps late, alone %.1f ps, %.1f ps" \
        $mode $corner $clock_pin [dict get $clock_arrival min] [dict get $clock_arrival max] \
        [dict get $alone clock_min] [dict get $alone clock_max]]
    dict for {clock latency} $virtual_latency {
        foreach side {min max} {
            set_clock_latency -$side [expr {$latency + [dict get $shift $side]}] [get_clocks $clock]
        }
    }
}

# Parasitics annotated
# A driver without parasitics passes only where its net has no load (the tree's dummy
# loads, unused SRAM outputs), as in the views check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set groups block
if {$view eq "top"} {
    set groups [concat [dict keys $instances] top]
}
foreach group $groups {
    dict set unannotated $group 0
    dict set loaded $group {}
}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set group [lindex $groups end]
    if {[regexp {^(u_cce\d)/} $name -> instance] && [dict exists $instances $instance]} {
        set group $instance
    }
    # The top's clock port reaches the driver over an ideal wire.
    if {$group eq "top" && $name eq "clk"} {
        continue
    }
    dict incr unannotated $group
    set pin [sta::find_pin $name]
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [get_nets $name]
    }
    if {$net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        dict lappend loaded $group $name
    }
}
foreach group $groups {
    set names [dict get $loaded $group]
    puts "flat: $mode $corner parasitics $group [dict get $unannotated $group] drivers without, [llength $names] of them with loads"
    if {[llength $names]} {
        fail "parasitics $group: [llength $names] loaded drivers without parasitics, [lrange $names 0 4]"
    }
}

# Worst slack inside each instance
# Endpoints are every pin inside the instance with a check (registers, clock gates, SRAM
# pins), reached from registers and from ports. Output ports are left out in both views.
proc worst {pins side} {
    set slack ""
    set endpoint ""
    foreach path [find_timing_paths -to $pins -path_delay $side -sort_by_slack] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $slack $endpoint]
}
set endpoints {}
foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
        continue
    }
    set group block
    if {$view eq "top"} {
        if {![regexp {^(u_cce\d)/} [get_full_name $pin] -> group] || ![dict exists $instances $group]} {
            fail "endpoint [get_full_name $pin] outside the instances"
            continue
        }
    }
    dict lappend endpoints $group $pin
}
set figures {}
foreach group [lsearch -all -inline -not $groups top] {
    set pins [expr {[dict exists $endpoints $group] ? [dict get $endpoints $group] : {}}]
    dict set figures $group endpoints [llength $pins]
    if {[llength $pins] == 0} {
        fail "no endpoints in $group"
        continue
    }
    foreach {name side} {setup max hold min} {
        lassign [worst $pins $side] slack endpoint
        if {![string is double -strict $slack]} {
            fail "no $name figure for $group ([llength $pins] endpoints)"
            continue
        }
        dict set figures $group $name $slack
        puts "worst: $mode $corner $name $group [format %.2f $slack] ps at $endpoint"
    }
}

# Block alone
if {$view eq "block"} {
    set handle [open $out/block_${mode}_$corner.figures w]
    puts $handle [dict get $figures block]
    puts $handle [list clock_pin $clock_pin clock_min [dict get $clock_arrival min] clock_max [dict get $clock_arrival max]]
    close $handle
    if {[dict exists $figures block setup] && [dict exists $figures block hold]} {
        puts [format "flat: %s %s alone setup %+.1f ps, hold %+.1f ps, %d endpoints" $mode $corner \
            [dict get $figures block setup] [dict get $figures block hold] [dict get $figures block endpoints]]
    }
    finish
}

# Flat against alone
# Setup, hold and the endpoint count of each instance against the block alone on the same
# files. A flat hold more than 3 ps worse than the block's own fails: the block's hold
# margin must then be raised.
dict for {instance prefix} $instances {
    if {![dict exists $figures $instance setup] || ![dict exists $figures $instance hold]} {
        continue
    }
    if {[dict get $figures $instance endpoints] != [dict get $alone endpoints]} {
        fail "$instance has [dict get $figures $instance endpoints] endpoints, the block alone [dict get $alone endpoints]"
    }
    foreach name {setup hold} {
        set flat [dict get $figures $instance $name]
        set block [dict get $alone $name]
        set difference [expr {$flat - $block}]
        set line [format "flat: %s %s %s %s %+.1f ps, alone %+.1f ps" $mode $corner $name $instance $flat $block]
        if {$name eq "hold"} {
            append line [format ", difference %+.1f ps" $difference]
        }
        puts $line
        if {$flat < 0} {
            fail "$name $instance [format %+.1f $flat] ps"
        }
        if {$name eq "hold" && $difference < -$hold_difference_limit} {
            fail "hold $instance [format %+.1f $difference] ps against the block alone, over $hold_difference_limit ps"
        }
    }
}
finish
