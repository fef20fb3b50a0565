source flow/scripts/setup.tcl

# The routed database, or with EXTRACT_SOURCE=eco the first ECO pass's result for the second.
set source route
set spef_dir $build_dir/spef
if {[info exists ::env(EXTRACT_SOURCE)]} {
    set source $::env(EXTRACT_SOURCE)
    set spef_dir $build_dir/spef_$source
}
read_db $build_dir/$source.odb

# Parasitics of the detailed routes for the ECO stage, one extraction a corner with that
# corner's rules. The extraction drops the router's patches from the database in memory, so
# this session writes no database.
file mkdir $spef_dir
foreach corner $corners {
    define_process_corner -ext_model_index 0 $rcx_rules($corner)
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $spef_dir/$corner.spef
}
