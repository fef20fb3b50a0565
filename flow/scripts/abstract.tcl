source flow/scripts/setup.tcl

# The LEF is written from the power grid stage, the timing views from the final database
# with extracted parasitics, or from an earlier stage with estimated ones.
set source_stage $::env(ABSTRACT_SOURCE)
if {$::env(VIEW) eq "lef"} {
    set source_stage pdn
}
read_db $build_dir/$source_stage.odb
source flow/scripts/rc.tcl

# The views are written from the functional SDC without its driving cells, one corner in each
# session: with several corners loaded, every view got the slow corner's clock-to-output.
set ::timing_view 1
if {$source_stage in {cts route final}} {
    set ::clock_tree_built 1
}
# Nothing may be timed before write_timing_model: after a timing update with the SDC's output
# loads the model kept their delay in its clock-to-output (48 ps at ss), and the port budgets
# time the design to find the mean clock arrival. The views therefore read the SDC's clocks,
# case analysis and derates alone, which is the SDC up to its port budgets without set_load.
proc read_view_constraints {sdc} {
    global view_dir
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set budgets [string first "\nsource /opt/signoff/sdc.tcl" $text]
    if {$budgets < 0} {
        error "$sdc: the port budgets were not found"
    }
    set text [string range $text 0 $budgets]
    regsub -all -line {^set_load .*$} $text "" text
    set view_sdc $view_dir/timing_view.sdc
    set stream [open $view_sdc w]
    puts -nonewline $stream $text
    close $stream
    read_constraints $view_sdc
}

if {$::env(VIEW) ni {lef antenna}} {
    read_view_constraints $sdc_func
    if {$source_stage eq "final"} {
        # the finish stage's extraction of the final routes
        # In-session extraction fills the database only: the views were timed without wires
        # (0.016 pF on clk_smp against 0.131 pF extracted).
        read_spef $build_dir/final_spef/$::env(VIEW).spef
    } elseif {$source_stage in {route}} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Outputs tied inside the block (scan_out until the chains are stitched) are constants in the
# Liberty views, so that the top does not take them as unconstrained.
proc tied_value {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {$master_name eq $::tie_cell} {
            return [expr {([[$driver getMTerm] getName] eq "HI") ^ $inverted}]
        }
        if {[regexp {__(buf|clkbuf)_\d+$} $master_name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {__(inv|clkinv)_\d+$} $master_name]} {
            set inverted [expr {!$inverted}]
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
        set value [tied_value [$bterm getNet]]
        if {$value ne ""} {
            dict set constants [$bterm getName] $value
        }
    }
}

if {$::env(VIEW) eq "lef"} {
    set view $build_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $view

    # The bloated obstructions start at the core's west edge, and the block's own routes run in
    # the 5.5 um margin west of it, so the top's router put met2 and met4 wires over them (an
    # LVS fault and three m4.2 spacing markers at the canceller's west edge, run signoff-core-8).
    # Every obstruction that spans the core is widened to the whole die.
    set die [[ord::get_db_block] getDieArea]
    set die_rect [format "RECT %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
        [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set half_width [expr {[ord::dbu_to_microns [$die dx]] / 2.0}]
    set stream [open $view]
    set text [read $stream]
    close $stream
    set obstructions [string first "\n  OBS" $text]
    if {$obstructions < 0} {
        error "$view: no obstructions"
    }
    set widened 0
    set lines {}
    foreach line [split [string range $text $obstructions end] "\n"] {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent x1 y1 x2 y2]
                && $x2 - $x1 > $half_width} {
            set line "$indent$die_rect"
            incr widened
        }
        lappend lines $line
    }
    if {!$widened} {
        error "$view: no obstruction spans the core"
    }
    set stream [open $view w]
    puts -nonewline $stream "[string range $text 0 [expr {$obstructions - 1}]][join $lines "\n"]"
    close $stream
    puts "abstract: $widened obstructions widened to the die"
} elseif {$::env(VIEW) eq "antenna"} {
    # The abstract carries no antenna areas, so the LEF for sign-off and integration gets them
    # from the database that the timing views come from: each input's gate area over the cells
    # it drives, and each output's diffusion area from its driver, as the kit's cell LEF gives them.
    set stream [open $cell_lef]
    set antenna {}
    set pin ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line match macro]} {
            set pin ""
        } elseif {[regexp {^\s+PIN (\S+)} $line match pin]} {
        } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA\s+(\S+)\s*;} $line match kind area]} {
            dict set antenna $macro/$pin $kind $area
        }
    }
    close $stream
    set stream [open $build_dir/$design.lef]
    set text [read $stream]
    close $stream
    set annotated 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
            continue
        }
        set gate 0.0
        set diff 0.0
        if {![llength [[$bterm getNet] getITerms]]} {
            puts "[$bterm getName] reaches no cell"
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![dict exists $antenna $key]} {
                continue
            }
            if {[$iterm isInputSignal] && [dict exists $antenna $key GATE]} {
                set gate [expr {$gate + [dict get $antenna $key GATE]}]
            }
            if {[$iterm isOutputSignal] && [dict exists $antenna $key DIFF]} {
                set diff [expr {$diff + [dict get $antenna $key DIFF]}]
            }
        }
        set lines ""
        if {[$bterm getIoType] eq "INPUT" && $gate > 0} {
            append lines [format "\n    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {[$bterm getIoType] eq "OUTPUT" && $diff > 0} {
            append lines [format "\n    ANTENNADIFFAREA %.4f ;" $diff]
        }
        if {$lines eq ""} {
            error "no antenna area for pin [$bterm getName]"
        }
        set header "\n  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;"
        if {[string first $header $text] < 0} {
            error "pin [$bterm getName] not found in $build_dir/$design.lef"
        }
        set text [string map [list $header "$header$lines"] $text]
        incr annotated
    }
    set view $build_dir/$design.antenna.lef
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
    puts "antenna areas on $annotated pins"
} else {
    set view $build_dir/${design}_$::env(VIEW).lib
    write_timing_model -library_name ${design}_$::env(VIEW) $view
}

# The Liberty views leave out the supply pins, which write_timing_model gives as inputs, and
# give the tied outputs their constant.
if {$::env(VIEW) ni {lef antenna}} {
    set stream [open $view]
    set text [read $stream]
    close $stream
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            regsub "\n    pin\\(\"[$bterm getName]\"\\) \\{.*?\n    \\}" $text "" text
        }
    }
    dict for {pin value} $constants {
        set header "    pin(\"$pin\") \{"
        set text [string map [list $header "$header\n      function : \"$value\";"] $text]
    }
    set stream [open $view w]
    puts -nonewline $stream $text
    close $stream
}

# register clock arrivals behind each clock pin on the final parasitics, which the top's ECO
# balances its own tree against
if {$::env(VIEW) ni {lef antenna} && $source_stage eq "final"} {
    # The edge at the pin comes from a clock buffer, as at the top; an ideal edge gave arrivals
    # 0.075 ns earlier at ss than sign-off's buf_4 driver.
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_16 -pin X [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
    set_propagated_clock [all_clocks]
    set stream [open $build_dir/clock_arrivals_$::env(VIEW).txt w]
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set port [get_property $clock sources]
        set start [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2}]
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
                lappend arrivals [expr {fmod(($early + $late) / 2 - $start, $period)}]
            }
        }
        if {![llength $arrivals]} {
            error "no register arrivals on [get_name $clock]"
        }
        puts $stream [format "%s %.4f %.4f %.4f" [get_name $clock] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    close $stream
}
