source flow/sky130hd.tcl
source flow/$::env(LEVEL).tcl
if {[info exists ::env(VIEW)] && $::env(VIEW) in $corners} {
    set corners [list $::env(VIEW)]
}

# scratch runs set BUILD_ROOT to keep their databases apart
set build_root build
if {[info exists ::env(BUILD_ROOT)]} {
    set build_root $::env(BUILD_ROOT)
}
set build_dir $build_root/$design
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $::env(THREADS)

# The SRAM views are typical only and limit their input slew to 0.04 ns, which no driver
# meets at the slow corner and which stops repair_design. The flow reads a copy without that
# limit, and the SDC sets the design's own. The LEF copy gives every input an antenna gate
# area, which the kit leaves out, so that antenna repair sees the nets into the macros.
proc copy_view {source target edit} {
    set stream [open $source]
    set text [read $stream]
    close $stream
    set text [{*}$edit $text]
    set stream [open $target w]
    puts -nonewline $stream $text
    close $stream
}

# The same view serves every corner, under a library name of its own for each, since a
# library that is already loaded is not read again for another corner.
proc sram_view {corner text} {
    regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
    regsub {library\s*\(\s*(\S+?)\s*\)} $text "library (\\1_$corner)" text
    return $text
}

proc add_antenna_gate_area {text} {
    regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
    return $text
}

set macro_lefs {}
set macro_liberty {}
foreach master $sram_masters {
    copy_view $sram_dir/lef/$master.lef $view_dir/$master.lef add_antenna_gate_area
    lappend macro_lefs $view_dir/$master.lef
    foreach corner $corners {
        copy_view $sram_dir/lib/${master}_TT_1p8V_25C.lib $view_dir/${master}_$corner.lib [list sram_view $corner]
        dict lappend macro_liberty $corner $view_dir/${master}_$corner.lib
    }
}
foreach master $block_masters {
    copy_view $block_dir/$master.lef $view_dir/$master.lef add_antenna_gate_area
    lappend macro_lefs $view_dir/$master.lef
    foreach corner $corners {
        dict lappend macro_liberty $corner $block_dir/${master}_$corner.lib
    }
}

# corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_liberty($corner)
    if {[dict exists $macro_liberty $corner]} {
        foreach view [dict get $macro_liberty $corner] {
            read_liberty -corner $corner $view
        }
    }
}
# A constraint that matches nothing, or a timing check that finds an unconstrained or unclocked
# endpoint, stops the flow.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $messages found]} {
        error "$sdc: $found"
    }
}

# The flow leaves scan_en and test_mode free, so that repair also sees the nets and paths
# of shift mode. Sign-off holds them by case analysis in each mode.
proc free_test_pins {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc hold_test_pins {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
        -loops -generated_clocks
    set messages [string trim [utl::teeStringEnd]]

    # Port 1 of every SRAM is idle, its clock tied low, and its clock pin alone may lack a clock.
    utl::teeStringBegin
    check_setup -verbose -no_clock
    foreach line [split [utl::teeStringEnd] "\n"] {
        if {[regexp {^\s+(\S+)$} $line match name]} {
            set cell [get_property [get_cells -of_objects [get_pins $name]] ref_name]
            if {![string match sky130_sram_* $cell] || [get_property [get_pins $name] lib_pin_name] ne "clk1"} {
                append messages "\nunclocked: $name"
            }
        } elseif {[string trim $line] ne "" && ![string match "*unclocked register*" $line]} {
            append messages "\n$line"
        }
    }
    if {[string trim $messages] ne ""} {
        puts $messages
        error "check_setup is not clean"
    }
}

# setup repair, then again without buffering once the chained rebuffer cells are gone
# repair_timing can string dozens of buf_1 rebuffer cells in a row on one branch and then give
# up on that path (45 in a row, 8.8 ns, on the canceller's coefficient write, run
# canceller-place-area-1). Every rebuffer cell that another one drives is removed, which
# leaves the first of each chain.
proc repair_setup {parasitics args} {
    repair_timing -setup {*}$args
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
    puts "chained rebuffer cells removed: [llength $chained]"
    if {![llength $chained]} {
        return
    }
    remove_buffers {*}$chained
    estimate_parasitics -$parasitics
    repair_timing -setup -skip_buffering {*}$args
}
