# Wire resistance and capacitance per unit length for one layer, from the kit's OpenRCX rules,
# which sign-off extracts with: the capacitance to both neighbours at the layer's track spacing
# plus the fringe, averaged over the rules' tables for the layers above and below.
proc rules_layer_rc {rules_file rules_layer spacing} {
    set stream [open $rules_file]
    set text [read $stream]
    close $stream

    set pattern "^Metal $rules_layer (?:OVER \\d+|UNDER \\d+|OVER \\d+ UNDER \\d+)\\nDIST count \\d+ width \\S+\\n((?:\\S+ \\S+ \\S+ \\S+\\n)+)"
    set capacitances {}
    foreach {match rows} [regexp -all -inline -line $pattern $text] {
        set previous {}
        foreach row [split [string trim $rows] "\n"] {
            lassign $row distance coupling fringe resistance
            if {$previous ne "" && $distance >= $spacing} {
                lassign $previous near_distance near_coupling near_fringe
                set weight [expr {($spacing - $near_distance) / ($distance - $near_distance)}]
                set coupling [expr {$near_coupling + $weight * ($coupling - $near_coupling)}]
                set fringe [expr {$near_fringe + $weight * ($fringe - $near_fringe)}]
                break
            }
            set previous $row
        }
        lappend capacitances [expr {2 * $coupling + $fringe}]
    }
    if {![llength $capacitances]} {
        error "no capacitance tables for layer $rules_layer in $rules_file"
    }
    set capacitance [expr {[tcl::mathop::+ {*}$capacitances] / [llength $capacitances]}]
    return [list $resistance $capacitance]
}

# layer, index in the rules, track spacing (pitch less minimum width)
set rc_layers {
    li1  1 0.29
    met1 2 0.20
    met2 3 0.32
    met3 4 0.38
    met4 5 0.62
    met5 6 1.80
}

foreach corner $corners {
    foreach {layer rules_layer spacing} $rc_layers {
        lassign [rules_layer_rc $rcx_rules($corner) $rules_layer $spacing] resistance capacitance
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }

    set_layer_rc -corner $corner -via mcon -resistance 9.249146E-3
    set_layer_rc -corner $corner -via via -resistance 4.5E-3
    set_layer_rc -corner $corner -via via2 -resistance 3.368786E-3
    set_layer_rc -corner $corner -via via3 -resistance 0.376635E-3
    set_layer_rc -corner $corner -via via4 -resistance 0.00580E-3

    set_wire_rc -corner $corner -signal -layers {met2 met3}
    # Clock routes on met3 and met4 have few close neighbours: extraction gave the top's long
    # upper clock nets 50 to 70% of the capacitance of the layers' figures at track spacing
    # (run signoff-core-9), about what the rules give for neighbours 1.5 um away. The tree is
    # balanced on this estimate, and at track spacing the west arm routed 0.3 to 0.4 ns early.
    set clock_rc {}
    foreach rules_layer {4 5} {
        lappend clock_rc [rules_layer_rc $rcx_rules($corner) $rules_layer 1.5]
    }
    set_wire_rc -corner $corner -clock \
        -resistance [expr {([lindex $clock_rc 0 0] + [lindex $clock_rc 1 0]) / 2}] \
        -capacitance [expr {([lindex $clock_rc 0 1] + [lindex $clock_rc 1 1]) / 2}]
}
