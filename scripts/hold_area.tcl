source [file join [file dirname [info script]] check_common.tcl]

set level [setting LEVEL exc_canceller]
set out [setting OUT build/signoff/$level]
set limit_pct 8.0
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift}

# hold slack of each mode and corner from the level's sign-off report
set stream [open [need $out/report.json]]
set report [read $stream]
close $stream
set hold_slack {}
foreach corner $corners {
    foreach mode $modes {
        set name hold_slack_${mode}_${corner}_ns
        if {![regexp "\"$name\"\\s*:\\s*(\[-+0-9.eE\]+)" $report -> value]} {
            error "no $name in $out/report.json"
        }
        dict set hold_slack $corner $mode $value
    }
}

# Standard cells are the instances of masters that have a signal pin, which leaves out fill,
# tap and decap cells, and no macro. Hold repair names its cells hold*.
read_db [need $out/layout/final.odb]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set logic_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            continue
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set logic_masters [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
                break
            }
        }
    }
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $logic_masters $master]} {
        continue
    }
    set area [dict get $logic_masters $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0} {
    error "$level has no standard cells in $out/layout/final.odb"
}
set hold_pct [expr {100 * $hold_area / $cell_area}]

# One netlist serves every corner, so each corner has the same hold-repair area, which its
# hold slack shows to be enough or not.
puts "hold-repair cells of $level against standard-cell area ($limit_pct% at most), hold slack in ns"
puts [format "%-13s %6s %10s %11s %7s %8s %8s" corner cells "hold um2" "cells um2" "share %" "func" "shift"]
foreach corner $corners {
    puts [format "%-13s %6d %10.1f %11.1f %7.3f %8.3f %8.3f" $corner $hold_count $hold_area $cell_area $hold_pct \
        [dict get $hold_slack $corner func] [dict get $hold_slack $corner shift]]
}
if {$hold_pct > $limit_pct} {
    puts [format "hold_area %s: FAIL, %.3f%% of the standard-cell area is hold repair" $level $hold_pct]
    exit 1
}
puts "hold_area $level: PASS"
