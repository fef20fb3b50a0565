source [file join [file dirname [info script]] check_common.tcl]

source flow/sky130hd.tcl
set level [setting LEVEL exc_canceller]
set corner [setting CORNER ""]
set source_dir [setting SOURCE build]
set views_dir [setting VIEWS build/views]
set out_dir $views_dir/$level
file mkdir $out_dir

# The top's Liberty views are written from a flat OpenSTA session when the caller sets
# flat_view. Its database holds the canceller as a macro, whose view gives each check arc one
# value for ideal edges at its pins, while the top's scan inputs reach those pins with slow
# transitions (scan arcs up to 0.185 ns off at ss in run liberty-check-2).
set flat_session [expr {[info exists flat_view] && $flat_view && $level eq "exc_core"}]

if {$flat_session} {
    if {$corner ni $corners} {
        error "unknown corner $corner"
    }

    # libraries of the one corner, the SRAMs by their typical view
    read_liberty [need $cell_liberty($corner)]
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty [need $sram_dir/lib/${master}_TT_1p8V_25C.lib]
    }

    # both final netlists, the canceller linked as a module
    set canceller exc_canceller
    read_verilog [need $source_dir/$canceller/final.v]
    read_verilog [need $source_dir/$level/final.v]
    if {![link_design -no_black_boxes $level]} {
        error "$level does not link"
    }
    set instance [get_cells -filter "ref_name == $canceller"]
    if {[llength $instance] != 1} {
        error "$canceller is not linked as one module instance in $level"
    }

    # parasitics of both levels' final routes, the canceller's under its instance
    read_spef [need $source_dir/$level/final_spef/$corner.spef]
    read_spef -path [get_full_name $instance] [need $source_dir/$canceller/final_spef/$corner.spef]
} else {
    read_db [need $source_dir/$level/final.odb]
    set block [ord::get_db_block]
    if {$corner eq ""} {
        return
    }
    if {$corner ni $corners} {
        error "unknown corner $corner"
    }

    # libraries of the one corner
    # The SRAMs have a typical view only. The canceller is read by its own hand-off view of the
    # same corner, so the top's SDC follows the canceller's views.
    read_liberty [need $cell_liberty($corner)]
    set macro_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macro_masters [$master getName] 1
        }
    }
    foreach master [dict keys $macro_masters] {
        if {[string match sky130_sram_* $master]} {
            read_liberty [need $sram_dir/lib/${master}_TT_1p8V_25C.lib]
        } else {
            read_liberty [need $views_dir/$master/${master}_$corner.lib]
        }
    }

    # parasitics of the final routes, from the finish stage
    read_spef [need $source_dir/$level/final_spef/$corner.spef]
}

# Every net that has a load must have parasitics. Drivers without a load (the tree's dummy
# loads, unread inputs) are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set partial_line [lsearch -regexp $lines {^Found \d+ partially}]
if {$partial_line < 0 || ![regexp {^Found (\d+)} [lindex $lines $partial_line] -> partial]} {
    error "no annotation summary from report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange $lines 0 $partial_line] {
    if {[regexp {^ (\S+)$} $line -> name] && [wire_loads $name]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    error "$level $corner: [llength $unannotated] loaded nets without parasitics\
        ([lrange $unannotated 0 9]), $partial partly annotated"
}
