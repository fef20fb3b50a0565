# Instances of a level's database by kind of master, for the placed cell counts in runs/ (read
# from a final database, where every instance is placed):
# scan registers, clock cells (clock buffers and inverters, clock gates and their clones),
# buffers and delay cells, antenna diodes, other logic, and apart from those the macros and
# the taps, fill and decap cells. It fails on a database that cannot be read or holds no
# standard cell.
#   DB=build/exc_core/final.odb openroad -no_init -exit scripts/cell_kinds.tcl

read_db $::env(DB)
set counts [dict create register 0 clock 0 buffer 0 diode 0 logic 0 macro 0 tap_fill 0]
set areas [dict create register 0.0 clock 0.0 buffer 0.0 diode 0.0 logic 0.0 macro 0.0 tap_fill 0.0]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {tapvpwrvgnd|__fill_|__decap_|__tap_} $name]} {
        set kind tap_fill
    } elseif {[regexp {__s?e?df[a-z]*_} $name]} {
        set kind register
    } elseif {[regexp {__clkbuf_|__clkinv|__clkinvlp_|__s?dlclkp_|__clkdlybuf} $name]} {
        set kind clock
    } elseif {[regexp {__buf_|__dlygate|__dlymetal} $name]} {
        set kind buffer
    } elseif {[regexp {__diode_} $name]} {
        set kind diode
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set cells 0
foreach kind {register clock buffer diode logic} {
    set cells [expr {$cells + [dict get $counts $kind]}]
}
if {$cells == 0} {
    puts "cell_kinds: FAIL, no standard cell in $::env(DB)"
    exit 1
}
puts [format "%-10s %8s %12s" kind cells "area um2"]
dict for {kind count} $counts {
    puts [format "%-10s %8d %12.0f" $kind $count [dict get $areas $kind]]
}
puts [format "%-10s %8d" "cells" $cells]
puts "cells: standard cells without taps, fill and decap"
