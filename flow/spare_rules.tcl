# Spare flop rules

# Split a check_setup listing of unconstrained endpoints into the endpoints that count and the count
# of those left out. An endpoint is left out when its cell's leaf name matches the pattern and every
# clock pin of the cell holds a constant, as the tie cells or the mode's case analysis set it. A
# spare-named flop whose clock is live still counts.
proc split_spare_endpoints {text pattern} {
    set tied [dict create]
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        set clocks {}
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $pin is_register_clock]} {
                lappend clocks $pin
            }
        }
        if {![llength $clocks]} {
            continue
        }
        set constant 1
        foreach pin $clocks {
            if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
                set constant 0
            }
        }
        if {$constant} {
            foreach pin [get_pins -quiet -of_objects $cell] {
                dict set tied [get_full_name $pin] 1
            }
        }
    }

    # Sort the listing
    set counted {}
    set left_out 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[dict exists $tied $name]} {
            incr left_out
        } else {
            lappend counted $name
        }
    }
    return [list $counted $left_out]
}

# The layout stages' rules with the endpoints of tied spare flops left out
proc check_spare_rules {stage} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    lassign [split_spare_endpoints $text $::spare_pattern] counted left_out
    puts "check: $stage leaves out $left_out endpoints of tied spare flops"

    # Run the released rules on the shortened listing. check_setup answers that one call from it and
    # is restored after, so that the released rules stay exactly as the released levels ran them.
    set ::spare_listing [join [lmap name $counted {string cat "  " $name}] "\n"]
    rename ::check_setup ::spare_check_setup
    proc ::check_setup {args} {
        if {$args ne {-verbose -unconstrained_endpoints}} {
            error "check_spare_rules: check_setup $args was not expected"
        }
        puts $::spare_listing
    }
    catch {check_backend_rules $stage} message options
    rename ::check_setup {}
    rename ::spare_check_setup ::check_setup
    return -options $options $message
}
