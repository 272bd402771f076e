# Steps shared by the stages that route: the detailed router with its marker count, and
# extraction read back at both corners

# Detailed route on the routing thread count (ROUTE_THREADS, else the settings' count);
# prints and returns the marker count. The router's result repeats at a fixed count.
proc detailed_route_counted {report stage} {
    global route_threads
    set threads $route_threads
    if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
        set threads $::env(ROUTE_THREADS)
    }
    puts "$stage: detailed route on $threads threads"
    set_thread_count $threads
    detailed_route -output_drc $report -verbose 1
    set_thread_count $::env(THREADS)
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
        close $handle
    }
    puts "$stage: $markers DRC markers after detailed route"
    return $markers
}

# Extraction with the platform's rules, written and read back at every corner of the
# session. The database must be written before, since extraction drops the router's
# patches.
proc extract_corners {spef} {
    global platform_dir corner_names
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corner_names] {
        read_spef -corner $corner $spef
    }
}
