source [file join [file dirname [info script]] check_common.tcl]

set level [setting LEVEL exc_core]
set skew_limit 0.6
set insertion_limits {clk_smp 3.5 clk_adc 3.0 clk_stl 3.0 clk_ring 3.0}

# The top is read flat, both levels with their parasitics, so that the canceller's registers
# count in clk_smp. The canceller alone is read from its own export.
if {$level eq "exc_core"} {
    set ::env(MODE) func
    set load_only 1
    source [file join [file dirname [info script]] flat_timing.tcl]
} else {
    set out [setting CANCELLER_OUT build/signoff/$level]
    set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    set sram_masters {}
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
    }
    read_verilog [need $out/layout/final.v]
    if {![link_design -no_black_boxes $level]} {
        error "$level does not link"
    }
    # Where the flat names hold a slash, sign-off writes | as the SPEF divider.
    foreach corner $corners {
        set spef [need $out/parasitics/$corner.spef]
        set stream [open $spef]
        while {[gets $stream line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
        close $stream
        sta::set_path_divider $divider
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
    set ::clock_tree_built 1
    read_sdc [need constraints/$level.func.sdc]
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
}

# Arrivals are read from the timing graph, which is empty until a search has run.
sta::worst_slack_cmd max

# The latency of a pin is taken midway between its early and late arrival from the clock's
# rising edge, which takes out the derates as sign-off's own clock figures do.
# Returns {corner {pin ns}}.
proc latencies {pins clock} {
    set found {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
                    dict lappend times $corner [$path arrival]
                }
            }
            $paths finish
        }
        dict for {corner values} $times {
            set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
            dict set found $corner [get_full_name $pin] [expr {1e9 * $middle}]
        }
    }
    return $found
}

proc spread {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# sinks
# Macro clock pins (the SRAMs' clk0) are kept apart from the registers.
set macro_pins {}
foreach master $sram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

set failed 0
set clock_pins {}
puts "clock trees of $level, mode func, latency and skew in ns"
puts [format "%-9s %-13s %9s %7s %7s %6s %6s   %6s %7s %7s %6s" clock corner registers \
    "min" "max" "limit" "skew" macros "min" "max" "skew"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] ni $macro_names} {
            lappend registers $pin
        }
    }
    set register_latency [latencies $registers $clock]
    set macro_latency [latencies $macro_pins $clock]
    dict set clock_pins $clock $registers
    foreach corner $corners {
        if {![dict exists $register_latency $corner]
                || [dict size [dict get $register_latency $corner]] != [llength $registers]} {
            puts "$clock $corner: [llength $registers] registers, not every one has a clock arrival"
            set failed 1
            continue
        }
        set values [dict values [dict get $register_latency $corner]]
        lassign [spread $values] early late
        set limit [dict get $insertion_limits $clock]
        set skew [expr {$late - $early}]
        set line [format "%-9s %-13s %9d %7.3f %7.3f %6.1f %6.3f" $clock $corner [llength $values] \
            $early $late $limit $skew]
        if {[dict exists $macro_latency $corner]} {
            set macro_values [dict values [dict get $macro_latency $corner]]
            lassign [spread $macro_values] macro_early macro_late
            set all_skew [expr {[tcl::mathfunc::max $late $macro_late] - [tcl::mathfunc::min $early $macro_early]}]
            append line [format "   %6d %7.3f %7.3f %6.3f" [llength $macro_values] $macro_early $macro_late $all_skew]
            if {$all_skew > $skew_limit} {
                append line "  skew with macros over $skew_limit"
                set failed 1
            }
        }
        if {$late > $limit} {
            append line "  insertion over $limit"
            set failed 1
        }
        if {$skew > $skew_limit} {
            append line "  skew over $skew_limit"
            set failed 1
        }
        puts $line
    }
}

# clk_smp and clk_adc at the registers that cross between them
# Every launching and capturing register of a timed path between the two clocks is taken,
# each with its own clock's latency. Both clocks rise together at the ports.
if {$level eq "exc_core"} {
    set crossing {}
    foreach {from to} {clk_smp clk_adc clk_adc clk_smp} {
        set launch_pins {}
        foreach pin [dict get $clock_pins $from] {
            dict set launch_pins [get_full_name $pin] $pin
        }
        set capture_pins {}
        foreach pin [dict get $clock_pins $to] {
            dict set capture_pins [get_full_name [$pin instance]] $pin
        }
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
        foreach end $ends {
            set path [$end path]
            set capture [get_full_name [[$path pin] instance]]
            if {[dict exists $capture_pins $capture]} {
                dict set crossing $to [dict get $capture_pins $capture] 1
            }
            foreach pin [$path pins] {
                if {[dict exists $launch_pins [get_full_name $pin]]} {
                    dict set crossing $from $pin 1
                    break
                }
            }
        }
    }
    if {![dict exists $crossing clk_smp] || ![dict exists $crossing clk_adc]} {
        puts "no register crosses between clk_smp and clk_adc"
        set failed 1
    } else {
        set smp_latency [latencies [dict keys [dict get $crossing clk_smp]] clk_smp]
        set adc_latency [latencies [dict keys [dict get $crossing clk_adc]] clk_adc]
        puts ""
        puts "clk_smp and clk_adc at the crossing registers"
        puts [format "%-13s %5s %5s %7s %7s %7s %7s %6s" corner smp adc "smp min" "smp max" "adc min" "adc max" "skew"]
        foreach corner $corners {
            lassign [spread [dict values [dict get $smp_latency $corner]]] smp_early smp_late
            lassign [spread [dict values [dict get $adc_latency $corner]]] adc_early adc_late
            set skew [expr {[tcl::mathfunc::max $smp_late $adc_late] - [tcl::mathfunc::min $smp_early $adc_early]}]
            set line [format "%-13s %5d %5d %7.3f %7.3f %7.3f %7.3f %6.3f" $corner \
                [dict size [dict get $smp_latency $corner]] [dict size [dict get $adc_latency $corner]] \
                $smp_early $smp_late $adc_early $adc_late $skew]
            if {$skew > $skew_limit} {
                append line "  skew over $skew_limit"
                set failed 1
            }
            puts $line
        }
    }
}

if {$failed} {
    puts "clock_report $level: FAIL"
    exit 1
}
puts "clock_report $level: PASS"
