# A clock net whose sinks lie far apart gets a second driver of the same cell, fed from the
# same input net and placed at the centre of the far half of the sinks, which it then drives.
# The sinks are split at the median of the longer side of their box. Returns 1 when the twin
# is made.
proc clock_twin {net inst_name net_name} {
    set block [ord::get_db_block]
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "NULL" || ![string match *clkbuf* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
        return 0
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set twin [odb::dbInst_create $block [$driver getMaster] $inst_name]
    $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block $net_name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "clock twin: [$net getName] with [llength $sinks] sinks, $inst_name drives [llength $far]"
    return 1
}
