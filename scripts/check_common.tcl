# environment settings and input files of the project's own checks
proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc need {path} {
    if {![file readable $path]} {
        error "missing file: $path"
    }
    return $path
}

# wire arcs out of a pin or port, to tell a net with loads from one without
proc wire_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            incr count [expr {[[$edges next] role] eq "wire"}]
        }
        $edges finish
    }
    return $count
}
