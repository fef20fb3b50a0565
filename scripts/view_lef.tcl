source [file join [file dirname [info script]] view_session.tcl]

set lef $out_dir/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# antenna areas
# The abstract has none, so nets into the block could break the antenna rule at the next
# level while its check passes. Each pin gets the gate and diffusion areas of the cell pins on
# its net inside, from the kit's cell LEF and the LEFs of the macros it holds.
proc lef_antenna {path} {
    set areas {}
    set stream [open [need $path]]
    while {[gets $stream line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            dict set areas $macro {}
        } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
            dict set areas $macro $pin {gate 0.0 diff 0.0}
        } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
            set key [string tolower $kind]
            dict set areas $macro $pin $key [expr {[dict get $areas $macro $pin $key] + $value}]
        }
    }
    close $stream
    return $areas
}

set antenna [lef_antenna $cell_lef]
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macro_masters [$master getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    if {[string match sky130_sram_* $master]} {
        set antenna [dict merge $antenna [lef_antenna $sram_dir/lef/$master.lef]]
    } else {
        set antenna [dict merge $antenna [lef_antenna $views_dir/$master/$master.lef]]
    }
}

set pin_areas {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
        continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $antenna [$master getName] $pin]} {
            error "no antenna data for [$master getName]/$pin on the net of [$bterm getName]"
        }
        set gate [expr {$gate + [dict get $antenna [$master getName] $pin gate]}]
        set diff [expr {$diff + [dict get $antenna [$master getName] $pin diff]}]
    }
    if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
        # unread inputs (test_mode of the canceller) have no gate behind them
        if {[llength [[$bterm getNet] getITerms]]} {
            error "input [$bterm getName] reaches cell pins without a gate area"
        }
    }
    dict set pin_areas [$bterm getName] [list $gate $diff]
}

# The abstract obstructs the bounding box on every layer. Where the outline is not a
# rectangle, the obstruction follows the outline instead, so that the area outside it (the
# converters' notch of the top) and the pins on its edges stay open.
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
set units [$block getDbUnitsPerMicron]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [expr {double([$point getX]) / $units}] [expr {double([$point getY]) / $units}]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set text {}
set pin ""
set annotated {}
set in_obstruction 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        lappend text $line
        continue
    }
    if {[regexp {^    USE SIGNAL ;} $line] && [dict exists $pin_areas $pin]} {
        lappend text $line
        lassign [dict get $pin_areas $pin] gate diff
        dict set annotated $pin 1
        if {$gate > 0} {
            lappend text [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {$diff > 0} {
            lappend text [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
        continue
    }
    if {[regexp {^  OBS} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^  END} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [llength $outline] > 8 && [regexp {^\s+RECT } $line]} {
        set line "     POLYGON [join [lmap value $outline {format %.3f $value}]] ;"
    }
    lappend text $line
}
set stream [open $lef w]
puts -nonewline $stream [join $text "\n"]
close $stream

# every signal pin with a gate or a driver behind it carries its areas
set missing {}
dict for {name areas} $pin_areas {
    if {[lindex $areas 0] + [lindex $areas 1] > 0 && ![dict exists $annotated $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "antenna areas missing in $lef for [llength $missing] pins: [lrange $missing 0 9]"
}
puts "wrote $lef"
