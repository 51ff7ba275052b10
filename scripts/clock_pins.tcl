# ============================================================================
#  clock_pins.tcl    Clock pins and arrivals of port registers
# ============================================================================

# Clock pins of the registers that capture from or launch to the given pins,
# each once. The registers are found by walking the netlist through the arcs
# that the timer uses, not by listing paths, because a path search keeps
# only the worst paths up to its count and so picks registers by slack.
proc register_clock_pins {pins direction} {
    set registers [dict create]
    if {$direction eq "in"} {
        set data_pins [dict create]
        foreach pin [all_registers -data_pins] {
            dict set data_pins [get_full_name $pin] 1
        }
        foreach pin [get_fanout -from $pins -flat -endpoints_only] {
            if {[dict exists $data_pins [get_full_name $pin]]} {
                set cell [get_cells -of_objects $pin]
                dict set registers [get_full_name $cell] $cell
            }
        }
    } else {
        foreach pin [get_fanin -to $pins -flat -startpoints_only] {
            if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
                set cell [get_cells -of_objects $pin]
                dict set registers [get_full_name $cell] $cell
            }
        }
    }
    set clock_pins {}
    foreach cell [dict values $registers] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
}

proc unique_pins {pins} {
    set unique [dict create]
    foreach pin $pins {
        dict set unique [get_full_name $pin] $pin
    }
    return [dict values $unique]
}

proc arrivals {check pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            check_fail $check "no clock arrival at [get_full_name $pin]"
        }
        lappend values $value
    }
    return $values
}
