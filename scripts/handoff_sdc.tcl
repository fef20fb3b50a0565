source [file join [file dirname [info script]] view_session.tcl]
set mode [setting MODE func]
set project_sdc constraints/$level.$mode.sdc
set handoff_sdc $out_dir/$level.$mode.$corner.sdc

# interfaces of each level, by port pattern
set interfaces {
    exc_core {
        ADC {adc_data*}
        DAC {dac_i* dac_q* dac_strobe}
        STL {stl_data* stl_valid stl_ready}
        Ring {ring_in_* ring_out_*}
        1PPS {pps_in}
        Resets {rst_*}
        Scan {scan_in* scan_out* scan_en test_mode}
    }
    exc_canceller {
        Transmit {slot_start tx_i* tx_q*}
        Receive {rx_valid rx_i* rx_q*}
        Cancelled {err_valid err_i* err_q*}
        Control {adapt coef_clear step*}
        Reset {rst_smp_n}
        Scan {scan_in* scan_out* scan_en test_mode}
    }
}
set interfaces [dict get $interfaces $level]

# the project's SDC, with the tree built, then as the timer holds it
set ::clock_tree_built 1
read_sdc [need $project_sdc]
set written $handoff_sdc.written
write_sdc -no_timestamp -digits 4 $written
set stream [open $written]
set lines [split [regsub -all {\\\n\s*} [read $stream] " "] "\n"]
close $stream
file delete $written

# port names of each bus, to write a whole bus as NAME[*]
set bus_widths {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_widths $bus
    }
}

proc port_patterns {names} {
    set buses {}
    set patterns {}
    foreach name [lsort -dictionary -unique $names] {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict lappend buses $bus $name
        } else {
            lappend patterns $name
        }
    }
    dict for {bus bits} $buses {
        if {[llength $bits] == [dict get $::bus_widths $bus]} {
            lappend patterns "$bus\[*\]"
        } else {
            lappend patterns {*}$bits
        }
    }
    return "\[get_ports {[join [lsort -dictionary $patterns] " "]}\]"
}

proc interface_of {port} {
    dict for {name patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $name
            }
        }
    }
    error "$::project_sdc: port $port has a delay but belongs to no interface of $::level"
}

# The clock's arrival at a reference pin, late for -max and early for -min, as the timer
# adds it to a port delay with -reference_pin.
proc reference_arrival {pin side} {
    sta::worst_slack_cmd $side
    set vertex [lindex [[get_pins [string map {[ \\[ ] \\]} $pin]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
        error "no clock arrival at $pin"
    }
    return [expr {1e9 * [$path arrival]}]
}

# Port delays are taken apart into interface, direction, clock, side, reference pin and value.
# Other commands are kept by kind, and lines that differ only in their ports are joined.
set kinds {
    create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks
    set_propagated_clock clocks set_clock_latency clocks set_clock_transition clocks
    set_case_analysis mode set_disable_timing mode set_logic_zero mode set_logic_one mode
    set_timing_derate variation
    set_driving_cell drivers set_input_transition drivers
    set_load loads set_max_transition loads set_max_capacitance loads set_max_fanout loads
    set_false_path exceptions set_max_delay exceptions set_min_delay exceptions
    set_multicycle_path exceptions
}
set delays {}
set port_clocks {}
set commands {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
        continue
    }
    set command [lindex [split $line] 0]
    if {$command in {set_input_delay set_output_delay}} {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
                $line -> direction value clock options port]} {
            error "unparsed port delay: $line"
        }
        set reference ""
        regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        regsub -- {-reference_pin \[get_pins \{[^\}]+\}\]} $options "" options
        # a delay with neither -min nor -max is both
        set sides {}
        foreach option $options {
            switch -- $option {
                -min {lappend sides min}
                -max {lappend sides max}
                -add_delay {}
                default {error "unexpected option $option in port delay: $line"}
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            dict lappend delays [interface_of $port] [list $direction $clock $reference $side $value $port]
        }
        dict set port_clocks $port $clock 1
        continue
    }
    if {![dict exists $kinds $command]} {
        error "no place for this command in the hand-off SDC: $line"
    }
    # the SRAM derates name the cells in any library
    regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $line {[get_lib_cells {*/\1}]} line
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> head port]} {
        dict lappend commands [dict get $kinds $command] [list $head $port]
    } else {
        dict lappend commands [dict get $kinds $command] [list $line ""]
    }
}
if {![dict size $delays]} {
    error "$project_sdc sets no port delay"
}

# commands in their order, each with the ports of every line that has the same text
proc joined {kind} {
    if {![dict exists $::commands $kind]} {
        return {}
    }
    set order {}
    set ports {}
    foreach entry [dict get $::commands $kind] {
        lassign $entry head port
        if {![dict exists $ports $head]} {
            lappend order $head
            dict set ports $head {}
        }
        if {$port ne ""} {
            dict lappend ports $head $port
        }
    }
    set result {}
    foreach head $order {
        set names [dict get $ports $head]
        if {[llength $names]} {
            lappend result "$head [port_patterns $names]"
        } else {
            lappend result $head
        }
    }
    return $result
}

set text {}
lappend text "# Generated by scripts/handoff_sdc.tcl from $project_sdc, evaluated on the"
lappend text "# final database of $level with the $corner parasitics. It sources nothing: each port"
lappend text "# budget is a plain number for the clock arrival at $corner, as the comment above it"
lappend text "# shows. Regenerate it rather than edit it."
lappend text ""
lappend text "# clocks" {*}[joined clocks] ""
if {[dict exists $commands mode]} {
    lappend text "# mode $mode" {*}[joined mode] ""
}
lappend text "# on-chip variation" {*}[joined variation] ""
lappend text "# drivers and loads"
if {[dict exists $commands drivers]} {
    lappend text "# The timing views are written without port drivers, which write_timing_model would"
    lappend text "# count into every arc."
    lappend text "if {!\[info exists ::timing_view\] || !\$::timing_view} \{"
    foreach line [joined drivers] {
        lappend text "    $line"
    }
    lappend text "\}"
}
lappend text {*}[joined loads] ""

# port budgets, one group for each interface, clock and reference pin
lappend text "# port budgets"
foreach interface [dict keys $interfaces] {
    if {![dict exists $delays $interface]} {
        continue
    }
    set groups {}
    foreach entry [dict get $delays $interface] {
        lassign $entry direction clock reference side value port
        dict lappend groups [list $clock $reference] $entry
    }
    dict for {key entries} $groups {
        lassign $key clock reference
        set port_lists {}
        foreach entry $entries {
            lassign $entry direction clock reference side value port
            dict lappend port_lists [list $direction $side $value] $port
        }
        set origins {}
        set command_lines {}
        foreach line_key [lsort -index 0 [lsort -index 1 [dict keys $port_lists]]] {
            lassign $line_key direction side value
            set ports [dict get $port_lists $line_key]
            if {$reference eq ""} {
                set number $value
                dict lappend origins $direction [format "-%s %.3f" $side $value]
            } else {
                set arrival [reference_arrival $reference $side]
                set sign [expr {$direction eq "input" ? "+" : "-"}]
                set number [expr "$value $sign $arrival"]
                dict lappend origins $direction [format "-%s %.3f %s %.3f" $side $value $sign $arrival]
            }
            # a port timed against two clocks keeps both delays
            set add ""
            foreach port $ports {
                if {[dict size [dict get $port_clocks $port]] > 1} {
                    set add " -add_delay"
                }
            }
            lappend command_lines [format "set_%s_delay -clock %s -%s%s %.3f %s" \
                $direction $clock $side $add $number [port_patterns $ports]]
        }
        if {$reference eq ""} {
            lappend text "# $interface on $clock, budgets against the clock edge at the port"
        } else {
            lappend text "# $interface on $clock, budgets against the clock at $reference,"
            lappend text [format "# the register nearest the mean %s arrival, which the clock reaches %.3f ns (early)" \
                $clock [reference_arrival $reference min]]
            lappend text [format "# to %.3f ns (late) after its edge at %s" [reference_arrival $reference max] $corner]
        }
        dict for {direction terms} $origins {
            lappend text "# ${direction}s: [join $terms {, }]"
        }
        lappend text {*}$command_lines ""
    }
}

if {[dict exists $commands exceptions]} {
    lappend text "# exceptions, as in $project_sdc, whose comments give their reasons"
    lappend text {*}[joined exceptions] ""
}

set stream [open $handoff_sdc w]
puts -nonewline $stream [join $text "\n"]
close $stream
puts "wrote $handoff_sdc"
