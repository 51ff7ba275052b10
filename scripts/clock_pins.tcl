# ============================================================================
#  clock_pins.tcl    Clock pins and arrivals of port registers
# ============================================================================

# Clock pins of the registers that launch to or capture from the given pins
proc register_clock_pins {pins direction} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -through $pins -to [all_registers -data_pins] -path_delay max \
                       -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set ends [lmap path $paths {get_property $path endpoint}]
    } else {
        set paths [find_timing_paths -from [all_registers -clock_pins] -through $pins -path_delay max \
                       -group_path_count 1000000 -endpoint_path_count 1000000]
        set ends [lmap path $paths {get_property $path startpoint}]
    }
    set clock_pins {}
    foreach cell [get_cells -quiet -of_objects $ends] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    return $clock_pins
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
