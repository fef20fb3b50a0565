source flow/scripts/setup.tcl
read_db $build_dir/pdn.odb
source flow/scripts/rc.tcl
read_constraints $sdc_func
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ties, one cell per load
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_tie_fanout $tie_cell/HI
repair_tie_fanout $tie_cell/LO

# The timing-driven placer keeps none of its trial repairs: on the reset and scan enable nets
# they were strings of buffers along one wire, which later repair could not undo. It does not
# try those nets at all, since the top's reset net stopped it (RSZ-2008), and their unbuffered
# paths are left out of its slack, which they would otherwise set. Repair after placement
# builds their trees.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 500 && [$net getName] ni $clock_sources} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
if {[llength $held]} {
    set_false_path -through [get_nets [lmap net $held {$net getName}]]
}
# Regions that a level keeps for cells added after placement take a lower density, as partial
# blockages that the placer alone reads.
set reserved {}
if {[info exists place_reserved_regions]} {
    set core [[ord::get_db_block] getCoreArea]
    foreach region $place_reserved_regions {
        lassign $region left bottom right top density
        set x0 [expr {[$core xMin] + round($left * [$core dx])}]
        set y0 [expr {[$core yMin] + round($bottom * [$core dy])}]
        set x1 [expr {[$core xMin] + round($right * [$core dx])}]
        set y1 [expr {[$core yMin] + round($top * [$core dy])}]
        set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $density
        lappend reserved $blockage
    }
}
if {$timing_driven_placement && (![info exists ::env(TIMING_DRIVEN)] || $::env(TIMING_DRIVEN))} {
    global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
} else {
    global_placement -routability_driven -density $place_density
}
foreach blockage $reserved {
    odb::dbBlockage_destroy $blockage
}
if {[llength $held]} {
    unset_path_exceptions -through [get_nets [lmap net $held {$net getName}]]
}
foreach net $held {
    $net setDoNotTouch 0
}

estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $build_dir/global_place.odb
