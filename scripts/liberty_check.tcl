source [file join [file dirname [info script]] check_common.tcl]

set level [setting LEVEL exc_canceller]
set corner [setting CORNER ss]
set views_dir [setting VIEWS build/views]
set view [setting LIBERTY $views_dir/$level/${level}_$corner.lib]
set work_dir [setting WORK $views_dir/state/$level]
file mkdir $work_dir

# A view may differ from flat timing by 10 ps on any arc. Views written as the views target
# writes them agree within 1 ps. The clock port's driving cell counted into the arcs moved
# them by about 0.6 ns at ss, and the output load counted twice by 48 ps, while the next level's
# hold margin is the 50 ps uncertainty.
set tolerance_ns 0.010

# interfaces of each level: ports and their clock
# The top's resets and 1PPS are asynchronous and bounded by set_max_delay alone, so they are
# not compared.
set clock_periods {clk_smp 11.997 clk_adc 23.994 clk_stl 16.0 clk_ring 40.0}
set interfaces {
    exc_core {
        ADC {clk_adc {adc_data*}}
        DAC {clk_smp {dac_i* dac_q* dac_strobe}}
        STL {clk_stl {stl_data* stl_valid stl_ready}}
        Ring {clk_ring {ring_in_* ring_out_*}}
    }
    exc_canceller {
        Transmit {clk_smp {slot_start tx_i* tx_q*}}
        Receive {clk_smp {rx_valid rx_i* rx_q*}}
        Cancelled {clk_smp {err_valid err_i* err_q*}}
        Control {clk_smp {adapt coef_clear step*}}
        Reset {clk_smp {rst_smp_n}}
        Scan {clk_smp {scan_in* scan_out*}}
    }
}
set interfaces [dict get $interfaces $level]

# the top's scan chains, each on the clock of its domain
if {$level eq "exc_core"} {
    foreach {clock first last} {clk_smp 0 11 clk_stl 12 13 clk_adc 14 14 clk_ring 15 15} {
        set ports {}
        for {set chain $first} {$chain <= $last} {incr chain} {
            lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
        dict set interfaces Scan[expr {$first == $last ? $first : "$first-$last"}] [list $clock $ports]
    }
}
set output_load 0.010

# flat netlist and parasitics, as handed off
# The top links the canceller as a module and reads its parasitics under its instance.
set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib]
if {$level eq "exc_core"} {
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib]
    }
    read_verilog [need $views_dir/exc_canceller/exc_canceller.v]
}
read_verilog [need $views_dir/$level/$level.v]
if {![link_design -no_black_boxes $level]} {
    error "$level does not link"
}
read_spef [need $views_dir/$level/${level}_$corner.spef]
if {$level eq "exc_core"} {
    set instance [get_full_name [get_cells -filter "ref_name == exc_canceller"]]
    read_spef -path $instance [need $views_dir/exc_canceller/exc_canceller_$corner.spef]
}

# drivers without a load (the tree's dummy loads, unread inputs) need no parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set partial_line [lsearch -regexp $lines {^Found \d+ partially}]
if {$partial_line < 0 || ![regexp {^Found (\d+)} [lindex $lines $partial_line] -> partial]} {
    error "no annotation summary from report_parasitic_annotation"
}
set unannotated 0
foreach line [lrange $lines 0 $partial_line] {
    if {[regexp {^ (\S+)$} $line -> name] && [wire_loads $name]} {
        incr unannotated
    }
}
if {$unannotated || $partial} {
    error "$level $corner: $unannotated loaded nets without parasitics, $partial partly annotated"
}

# Both designs are timed alike: clocks propagated from their ports, no derate, uncertainty or
# driver, each interface's ports at delay 0 against its clock and the SDC's load on outputs.
# An input's setup figure is its latest data arrival at a register less that register's clock
# latency, plus the setup time, and its hold figure the reverse, as a Liberty check arc
# states them. An output's figures are its latest and earliest arrival after the clock edge.
proc constrain {} {
    foreach {clock period} $::clock_periods {
        if {[llength [get_ports -quiet $clock]]} {
            create_clock -name $clock -period $period [get_ports $clock]
        }
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    dict for {interface settings} $::interfaces {
        lassign $settings clock patterns
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
            } else {
                set_output_delay 0 -clock $clock $port
                set_load $::output_load $port
            }
        }
    }
}

proc launch_time {path_end} {
    set tag [[$path_end path] tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
        error "no launching clock edge in the path tag '$tag'"
    }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# {port {kind {rise|fall ns}}}, kind setup or hold for inputs, max or min for outputs
proc measure {} {
    set figures {}
    dict for {interface settings} $::interfaces {
        foreach port [get_ports [lindex $settings 1]] {
            set name [get_full_name $port]
            set input [expr {[get_property $port direction] eq "input"}]
            foreach rf {rise fall} {
                foreach side {max min} {
                    if {$input} {
                        set kind [expr {$side eq "max" ? "setup" : "hold"}]
                        set ends [find_timing_paths -${rf}_from $port -path_delay $side \
                            -group_path_count 1000000 -endpoint_path_count 1]
                    } else {
                        set kind $side
                        set ends [find_timing_paths -${rf}_to $port -path_delay $side -endpoint_path_count 1]
                    }
                    set worst ""
                    foreach path_end $ends {
                        if {$input && ([$path_end is_output_delay] || [$path_end is_unconstrained])} {
                            continue
                        }
                        set arrival [$path_end data_arrival_time]
                        if {$input} {
                            set latency [$path_end target_clk_delay]
                            set margin [$path_end margin]
                            set value [expr {$side eq "max" ? $arrival - $latency + $margin \
                                : $latency - $arrival + $margin}]
                            if {$worst eq "" || $value > $worst} {
                                set worst $value
                            }
                        } else {
                            set worst [expr {$arrival - [launch_time $path_end]}]
                        }
                    }
                    if {$worst ne ""} {
                        dict set figures $name $kind $rf [expr {1e9 * $worst}]
                    }
                }
            }
        }
    }
    return $figures
}

constrain
set flat [measure]

# the view, under a cell name of its own, in a design that holds only it
set directions {}
set bus_bits {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
        dict lappend bus_bits $name $bit
    }
    dict set directions $name [get_property $port direction]
}
set stream [open [need $view]]
set text [read $stream]
close $stream
if {![regsub "\n  cell \\(\"$level\"\\)" $text "\n  cell (\"${level}_view\")" text]
    || ![regsub {^library \(([^)]+)\)} $text {library (\1_check)} text]} {
    error "$view: no library with a cell $level"
}
set copy $work_dir/${level}_${corner}_view.lib
set stream [open $copy w]
puts -nonewline $stream $text
close $stream

set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bus_bits $name]} {
        set bits [lsort -integer [dict get $bus_bits $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $work_dir/${level}_${corner}_view.v
set stream [open $wrapper w]
puts $stream "module ${level}_wrapper ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  ${level}_view u_view ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_liberty $copy
read_verilog $wrapper
if {![link_design -no_black_boxes ${level}_wrapper]} {
    error "the view of $level does not link"
}
constrain
set modelled [measure]

# one line for each interface and kind of arc
set failed 0
# The view and flat columns give the interface's worst figure (the latest for setup, hold and
# max, the earliest for min), the difference column the arc that comes nearest the tolerance.
puts [format "%-10s %-6s %-6s %8s %8s %8s  %-18s %s" interface corner arc view flat diff arc result]
dict for {interface settings} $interfaces {
    set kinds {}
    foreach port [get_ports [lindex $settings 1]] {
        if {[get_property $port direction] eq "input"} {
            dict set kinds setup 1
            dict set kinds hold 1
        } else {
            dict set kinds max 1
            dict set kinds min 1
        }
    }
    foreach kind [dict keys $kinds] {
        set direction [expr {$kind in {setup hold} ? "input" : "output"}]
        set compared 0
        set missing {}
        set worst ""
        set view_values {}
        set flat_values {}
        foreach port [get_ports [lindex $settings 1]] {
            if {[get_property $port direction] ne $direction} {
                continue
            }
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set in_view [dict exists $modelled $name $kind $rf]
                set in_flat [dict exists $flat $name $kind $rf]
                if {$in_view != $in_flat} {
                    lappend missing "$name $rf, not in the [expr {$in_view ? "flat timing" : "view"}]"
                    continue
                }
                if {!$in_view} {
                    continue
                }
                incr compared
                set view_value [dict get $modelled $name $kind $rf]
                set flat_value [dict get $flat $name $kind $rf]
                lappend view_values $view_value
                lappend flat_values $flat_value
                set difference [expr {$view_value - $flat_value}]
                set excess [expr {abs($difference) - $tolerance_ns}]
                if {$worst eq "" || $excess > [lindex $worst 0]} {
                    set worst [list $excess $difference "$name $rf"]
                }
            }
        }
        set result PASS
        if {!$compared} {
            set result "FAIL, no arc"
        } elseif {[llength $missing]} {
            set result "FAIL, [llength $missing] arcs missing, first: [lindex $missing 0]"
        } elseif {[lindex $worst 0] > 0} {
            set result FAIL
        }
        if {$result ne "PASS"} {
            set failed 1
        }
        if {$compared} {
            lassign $worst excess difference label
            set bound [expr {$kind eq "min" ? "min" : "max"}]
            puts [format "%-10s %-6s %-6s %8.3f %8.3f %+8.3f  %-18s %s" $interface $corner $kind \
                [tcl::mathfunc::$bound {*}$view_values] [tcl::mathfunc::$bound {*}$flat_values] \
                $difference $label $result]
        } else {
            puts [format "%-10s %-6s %-6s %8s %8s %8s  %-18s %s" $interface $corner $kind - - - - $result]
        }
    }
}

if {$failed} {
    puts "liberty_check $level $corner: FAIL"
    exit 1
}
puts "liberty_check $level $corner: PASS"
