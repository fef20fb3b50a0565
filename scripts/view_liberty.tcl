set flat_view 1
source [file join [file dirname [info script]] view_session.tcl]

# Liberty of one corner, written in a session that has loaded that corner alone: with several,
# every view got the slow corner's clock-to-output. The hand-off SDC leaves out its port
# drivers here, which write_timing_model would count into every arc (the clock port's driver
# into every clock latency).
# Nothing may be timed before write_timing_model. After a timing update with the SDC's output
# loads, the model kept their delay in its clock-to-output (48 ps at ss), and the next level
# adds its own load on top, so the hand-off SDC is read here rather than the project's, whose
# at_mean_arrival times the design.
set ::timing_view 1
read_sdc [need $out_dir/$level.func.$corner.sdc]
set library $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $library

# The supply pins, which write_timing_model gives as inputs from a database, are left out, and
# the cell's area gets the semicolon that the writer leaves off. The final netlists of the flat
# session have no supply ports.
set stream [open $library]
set text [read $stream]
close $stream
if {!$flat_session} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            regsub "\n    pin\\(\"[$bterm getName]\"\\) \\{.*?\n    \\}" $text "" text
        }
    }
}
regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text
set stream [open $library w]
puts -nonewline $stream $text
close $stream
puts "wrote $library"
