# Fill, final database, DEF, netlist, constraints and parasitics
source flow/open.tcl
set out_dir $::env(FLOW_OUT)
read_db $out_dir/recover.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Fill
# Rows next to cells of each threshold voltage take fill of the same implant.
set fillers {}
foreach master $filler_masters {
    foreach vt $vt_list {
        lappend fillers [regsub {_L$} $master _$vt]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Hand-off files
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
foreach mode {func shift} {
    file copy -force constraints/$mode.sdc $out_dir/final_$mode.sdc
}

# Extracted parasitics
source flow/routing.tcl
extract_corners $out_dir/final.spef

source flow/report.tcl
stage_reports final
