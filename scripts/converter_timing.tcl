source [file join [file dirname [info script]] check_common.tcl]

set source_dir [setting SOURCE_DIR build]
set work_dir [setting WORK_DIR build/converter_timing]
set view_dir views/converters
set adc_late [setting ADC_LATE $view_dir/exc_adc_late.lib]
set adc_early [setting ADC_EARLY $view_dir/exc_adc_early.lib]
set dac_view [setting DAC_VIEW $view_dir/exc_dac.lib]
set bench_netlist $view_dir/exc_converter_bench.v
set corners {ss tt ff}
# exc_core's SDC drives adc_data through the kit's buf_4 of each corner, the ADC views through
# one drive for every corner, which leaves up to about 11 ps on the routed port nets.
set tolerance 0.015
file mkdir $work_dir

# Each corner is timed twice, in sessions of their own: exc_core alone under its func SDC, and
# the bench with the converter views on those ports. The two run side by side.
if {![info exists ::env(CORNER)]} {
    set failed 0
    set program [info nameofexecutable]
    if {$program eq ""} {
        set program sta
    }
    foreach corner $corners {
        set sessions {}
        foreach design {exc_core exc_converter_bench} {
            file delete $work_dir/${design}_$corner.slacks
            set ::env(CORNER) $corner
            set ::env(DESIGN) $design
            lappend sessions $design [open "|$program -no_init -exit [info script] >& $work_dir/${design}_$corner.log" w]
        }
        unset ::env(CORNER) ::env(DESIGN)
        foreach {design pipe} $sessions {
            if {[catch {close $pipe}]} {
                puts "$design at $corner did not finish, see $work_dir/${design}_$corner.log"
                set failed 1
            }
        }
    }

    # slack of every port in both sessions
    set ports {}
    foreach corner $corners {
        foreach design {exc_core exc_converter_bench} {
            set file $work_dir/${design}_$corner.slacks
            if {![file readable $file]} {
                puts "no slacks from $design at $corner"
                set failed 1
                continue
            }
            set stream [open $file]
            while {[gets $stream line] >= 0} {
                if {[regexp {^annotation (\d+) (\d+)$} $line -> unannotated partial]} {
                    set annotation($design,$corner) [list $unannotated $partial]
                } elseif {[regexp {^(adc|dac) (setup|hold) (\S+) ([-+0-9.eE]+)$} $line -> group check port slack]} {
                    set slacks($design,$corner,$group,$check,$port) $slack
                    dict set ports $group $port 1
                } else {
                    puts "$file: unparsed line: $line"
                    set failed 1
                }
            }
            close $stream
        }
    }

    # Apart from the two ideal converter clocks, the bench must have exactly the parasitics of
    # exc_core alone, or its SPEF did not land on the wrapper.
    foreach corner $corners {
        if {![info exists annotation(exc_core,$corner)] || ![info exists annotation(exc_converter_bench,$corner)]} {
            puts "no annotation count at $corner"
            set failed 1
            continue
        }
        lassign $annotation(exc_core,$corner) core_unannotated core_partial
        lassign $annotation(exc_converter_bench,$corner) bench_unannotated bench_partial
        puts "$corner: drivers without parasitics $core_unannotated (exc_core) and $bench_unannotated (bench),\
            partly annotated $core_partial and $bench_partial"
        if {$bench_unannotated != $core_unannotated + 2 || $bench_partial != $core_partial} {
            puts "$corner: the bench's parasitics differ from exc_core's"
            set failed 1
        }
    }

    set expected {adc 14 dac 33}
    foreach {group count} $expected {
        if {![dict exists $ports $group]} {
            dict set ports $group {}
        }
        if {[dict size [dict get $ports $group]] != $count} {
            puts "$group: expected $count ports"
            set failed 1
        }
    }

    puts ""
    puts "worst slack (ns) at the converter ports, exc_core's func SDC against the converter views,"
    puts "and the largest difference of one port's slack (tolerance [format %.3f $tolerance] ns)"
    set row "%-6s %-5s %-6s %9s %9s %11s  %-13s %s"
    puts [format $row corner ports check SDC views difference port result]
    foreach corner $corners {
        foreach {group count} $expected {
            foreach check {setup hold} {
                set worst(exc_core) ""
                set worst(exc_converter_bench) ""
                set largest ""
                set largest_port ""
                set result agree
                foreach port [dict keys [dict get $ports $group]] {
                    if {![info exists slacks(exc_core,$corner,$group,$check,$port)]
                        || ![info exists slacks(exc_converter_bench,$corner,$group,$check,$port)]} {
                        set result incomplete
                        continue
                    }
                    foreach design {exc_core exc_converter_bench} {
                        set slack $slacks($design,$corner,$group,$check,$port)
                        if {$worst($design) eq "" || $slack < $worst($design)} {
                            set worst($design) $slack
                        }
                    }
                    set difference [expr {$slacks(exc_converter_bench,$corner,$group,$check,$port)
                                          - $slacks(exc_core,$corner,$group,$check,$port)}]
                    if {$largest eq "" || abs($difference) > abs($largest)} {
                        set largest $difference
                        set largest_port $port
                    }
                }
                if {$result eq "incomplete" || $largest eq ""} {
                    set failed 1
                    puts [format $row $corner $group $check - - - - incomplete]
                    continue
                }
                if {abs($largest) > $tolerance} {
                    set result DISAGREE
                    set failed 1
                }
                puts [format $row $corner $group $check [format %.3f $worst(exc_core)] \
                    [format %.3f $worst(exc_converter_bench)] [format %+.3f $largest] $largest_port $result]
            }
        }
    }

    if {$failed} {
        puts "converter_timing: FAIL"
        exit 1
    }
    puts "converter_timing: PASS"
    exit 0
}

set corner $::env(CORNER)
set design $::env(DESIGN)
source flow/sky130hd.tcl
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# libraries
read_liberty [need $cell_liberty($corner)]
read_liberty [need $source_dir/exc_canceller/exc_canceller_$corner.lib]
foreach master $sram_masters {
    read_liberty [need $source_dir/exc_core/views/${master}_$corner.lib]
}
if {$design eq "exc_converter_bench"} {
    read_liberty [need $dac_view]
    read_liberty -max [need $adc_late]
    read_liberty -min [need $adc_early]
}

# netlists
read_verilog [need $source_dir/exc_core/final.v]
if {$design eq "exc_converter_bench"} {
    read_verilog [need $bench_netlist]
}
if {![link_design -no_black_boxes $design]} {
    error "$design does not link"
}

# parasitics
# The bench gets exc_core's SPEF moved up one level: every instance and inner net is put under
# u_core, and the node of each converter port is put on the converter pin that meets it. Read
# with -path instead, the nets that cross the wrapper's boundary would lose their parasitics.
# On those nets the timer also drops a coupling capacitance at a pin inside u_core, so there
# it is written as the grounded capacitance that a flat read makes of it.
proc rebase_spef {source target instance converter_pins} {
    set core_ports {}
    foreach pin [get_pins $instance/*] {
        dict set core_ports [file tail [get_full_name $pin]] 1
    }
    set port_nets {}
    set input [open $source]
    set output [open $target w]
    fconfigure $input -buffersize 1048576
    fconfigure $output -buffersize 1048576
    set section header
    set divider /
    set boundary 0
    while {[gets $input line] >= 0} {
        switch -glob -- $line {
            {\*DIVIDER *} {
                set divider [lindex $line 1]
            }
            {\*DESIGN *} {
                set line "*DESIGN \"exc_converter_bench\""
            }
            {\*NAME_MAP*} {
                set section names
            }
            {\*PORTS*} {
                set section ports
            }
            {\*D_NET *} {
                set section nets
                set net [lindex $line 1]
                set boundary [dict exists $port_nets $net]
                set nodes {}
            }
            {\*CONN*} - {\*CAP*} - {\*RES*} - {\*END*} {
                set part [string trim $line]
            }
        }

        if {$section eq "names" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
            if {[dict exists $core_ports $name]} {
                dict set port_nets $index 1
            } else {
                set line "$index $instance$divider$name"
            }
        } elseif {$section eq "ports" && [dict exists $converter_pins [lindex $line 0]]} {
            continue
        } elseif {$section eq "nets" && ($boundary || [string first adc_data $line] >= 0 || [string first dac_ $line] >= 0)} {
            set words {}
            foreach word [regexp -all -inline {\S+} $line] {
                if {[dict exists $converter_pins $word]} {
                    set word [dict get $converter_pins $word]
                }
                lappend words $word
            }
            if {[regexp {^\*P (\S+) ([IOB])\s*$} $line -> port direction] && [dict exists $converter_pins $port]} {
                set words [list *I [dict get $converter_pins $port] [string map {I O O I} $direction]]
            }
            if {$boundary && [regexp {^\*[PI] } $line]} {
                dict set nodes [lindex $words 1] 1
            } elseif {$boundary && $part eq "*CAP" && [llength $words] == 4} {
                lassign $words number first second capacitance
                foreach node [list $first $second] {
                    if {[dict exists $nodes $node] || [string first $net: $node] == 0} {
                        puts $output "$number $node $capacitance"
                    }
                }
                continue
            }
            if {![string match {\*D_NET *} $line]} {
                set line [join $words " "]
            }
        }
        puts $output $line
    }
    close $input
    close $output
}

set spef [need $source_dir/exc_core/final_spef/$corner.spef]
if {$design eq "exc_converter_bench"} {
    set converter_pins {}
    foreach pin [get_pins {u_adc/adc_data* u_dac/dac_*}] {
        set name [get_full_name $pin]
        dict set converter_pins [file tail $name] [string map {/ :} $name]
    }
    set rebased $work_dir/exc_converter_bench_$corner.spef
    rebase_spef $spef $rebased u_core $converter_pins
    set spef $rebased
}
read_spef $spef
if {$design eq "exc_converter_bench"} {
    file delete $rebased
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "unparsed annotation report: $annotation"
}

# constraints
# The bench repeats what exc_core's func SDC sets for the converter paths: the clocks, their
# uncertainty, case analysis, derates and the driver at exc_core's own clock pins. The
# converter views carry budgets, not silicon, so they are not derated.
if {$design eq "exc_core"} {
    set ::clock_tree_built 1
    read_sdc [need constraints/exc_core.func.sdc]
    set_propagated_clock [all_clocks]
    set adc_pins [get_ports adc_data*]
    set dac_pins [get_ports {dac_i* dac_q* dac_strobe}]
} else {
    create_clock -name clk_smp -period 11.997 [get_ports {clk_smp dac_clock}]
    create_clock -name clk_adc -period 23.994 [get_ports {clk_adc adc_clock}]
    set_clock_uncertainty -setup 0.36 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_propagated_clock [all_clocks]

    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    foreach master $sram_masters {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
    }
    set_timing_derate -early -cell_delay 1.0 [get_cells {u_adc u_dac}]
    set_timing_derate -late -cell_delay 1.0 [get_cells {u_adc u_dac}]

    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_smp clk_adc}]
    set adc_pins [get_pins u_adc/adc_data*]
    set dac_pins [get_pins {u_dac/dac_i* u_dac/dac_q* u_dac/dac_strobe}]
}

# worst slack of every converter port
set stream [open $work_dir/${design}_$corner.slacks.new w]
puts $stream "annotation $unannotated $partial"
foreach {group pins through} [list adc $adc_pins -through dac $dac_pins -to] {
    foreach {check side} {setup max hold min} {
        foreach pin $pins {
            set ends [find_timing_paths $through $pin -path_delay $side -group_path_count 1]
            if {[llength $ends] != 1} {
                error "$design at $corner: no $check path through [get_full_name $pin]"
            }
            puts $stream "$group $check [file tail [get_full_name $pin]] [get_property [lindex $ends 0] slack]"
        }
        report_checks $through $pins -path_delay $side -format full_clock_expanded -fields {slew cap} \
            -digits 4 > $work_dir/${design}_${corner}_${group}_$check.rpt
    }
}
close $stream
file rename -force $work_dir/${design}_$corner.slacks.new $work_dir/${design}_$corner.slacks
