source [file join [file dirname [info script]] check_common.tcl]

set top exc_core
set block exc_canceller
set mode [setting MODE func]
set core_out [setting CORE_OUT build/signoff/$top]
set canceller_out [setting CANCELLER_OUT build/signoff/$block]
set report_dir [setting REPORT_DIR build/own_checks]
file mkdir $report_dir/views

# libraries
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
define_corners {*}$corners

# The SRAMs have a typical view only, with a 0.04 ns input slew limit that no driver meets at
# the slow corner. Each corner reads a copy without that limit under a library name of its own,
# since a library that is already loaded is not read again for another corner.
foreach corner $corners {
    read_liberty -corner $corner [need $cell_lib_dir/sky130_fd_sc_hd__$corner.lib]
    foreach master $sram_masters {
        set stream [open [need $sram_lib_dir/${master}_TT_1p8V_25C.lib]]
        set text [read $stream]
        close $stream
        regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
        regsub {library\s*\(\s*(\S+?)\s*\)} $text "library (\\1_$corner)" text
        set view $report_dir/views/${master}_$corner.lib
        set stream [open $view w]
        puts -nonewline $stream $text
        close $stream
        read_liberty -corner $corner $view
    }
}

# netlists
# Sign-off's own export of each level is read, because its parasitics were extracted from
# exactly that layout and carry its names. The canceller links as a module, not by its views.
read_verilog [need $canceller_out/layout/final.v]
read_verilog [need $core_out/layout/final.v]
if {![link_design -no_black_boxes $top]} {
    error "$top does not link"
}
set instance [get_cells -filter "ref_name == $block"]
if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    error "$block is not linked as one module instance in $top"
}
set instance [get_full_name $instance]

# parasitics
# A read with -corner replaces what the corner had, so the canceller's file is added under
# the name that the first read gave to the corner's parasitics. Where the flat names hold a
# slash, sign-off writes | as the SPEF divider.
proc spef_divider {spef} {
    set stream [open $spef]
    while {[gets $stream line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $stream
    return $divider
}

foreach corner $corners {
    set spef [need $core_out/parasitics/$corner.spef]
    sta::set_path_divider [spef_divider $spef]
    read_spef -corner $corner $spef
    set spef [need $canceller_out/parasitics/$corner.spef]
    sta::set_path_divider [spef_divider $spef]
    read_spef -name $corner -path $instance $spef
    sta::set_path_divider /
}

# Drivers that have no parasitics and no load (unused tie and SRAM outputs) are left out.
set unannotated 0
foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set lines [split [sta::redirect_string_end] "\n"]
    set partial_line [lsearch -regexp $lines {^Found \d+ partially}]
    regexp {^Found (\d+)} [lindex $lines $partial_line] -> partial
    set loaded 0
    foreach line [lrange $lines 0 $partial_line] {
        if {[regexp {^ (\S+)$} $line -> name] && [wire_loads $name]} {
            incr loaded
            puts "unannotated at $corner: $name"
        }
    }
    puts "$corner: $loaded loaded nets without parasitics, $partial partly annotated"
    incr unannotated [expr {$loaded + $partial}]
}

# constraints
set ::clock_tree_built 1
read_sdc [need constraints/$top.$mode.sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the clock report reads the design through this script up to here
if {[info exists load_only] && $load_only} {
    return
}

# each level's own figures from its sign-off report
proc level_figure {out name} {
    set stream [open [need $out/report.json]]
    set text [read $stream]
    close $stream
    if {![regexp "\"$name\"\\s*:\\s*(\[-+0-9.eE\]+)" $text -> value]} {
        error "no $name in $out/report.json"
    }
    return $value
}

# worst slack, flat
set failed $unannotated
puts ""
puts "flat timing of $top with $instance ($block) as a module, mode $mode, slack in ns"
puts [format "%-14s %9s %9s   %9s %9s   %9s %9s" corner "flat set" "flat hold" \
    "top set" "top hold" "canc set" "canc hold"]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    set figures {}
    foreach out [list $core_out $canceller_out] {
        foreach word {setup hold} {
            lappend figures [level_figure $out ${word}_slack_${mode}_${corner}_ns]
        }
    }
    puts [format "%-14s %9.3f %9.3f   %9.3f %9.3f   %9.3f %9.3f" $corner $setup $hold {*}$figures]
    if {$setup < 0 || $hold < 0} {
        set failed 1
    }
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/flat_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/flat_${mode}_${corner}_hold.rpt
}

if {$failed} {
    puts "flat_timing $mode: FAIL"
    exit 1
}
puts "flat_timing $mode: PASS"
