# Top back-end stage setup

source flow/backend.tcl

# Cell, macro and lane Liberty of one corner; the lanes are timed by their views
proc corner_libraries {corner} {
    set files [list $::platform/lib/sg13g2_stdcell_$corner.lib]
    foreach name $::macros {
        lappend files [macro_view $name lib $corner]
    }
    foreach view $::block_views {
        lappend files [string map [list CORNER $corner] [lindex $view 1]]
    }
    return $files
}

# Put an antenna diode beside each lane input and beside each gate that a lane output drives. The
# lane's abstract gives its pins no antenna figures, so the router's check sees no fault there,
# while the wires into the lane's gates and from its drivers still collect charge.
proc protect_lane_pins {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set count 0
    foreach lane [instances_of $::lane_master] {
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                        lappend places [[$sink getInst] getLocation]
                    }
                }
            }
            foreach place $places {
                set diode [odb::dbInst_create $block $master "lane_antenna_$count"]
                [$diode findITerm A] connect $net
                $diode setLocation {*}$place
                $diode setPlacementStatus PLACED
                incr count
            }
        }
    }
    global_connect
    puts "route: $count antenna diodes at the lanes' pins"
    return $count
}

# Put each scan input back behind the element before it through buffers alone, as the shared
# step does, for the top's chains, which also pass through lanes and latches: a latch shifts in
# at D, and the element after a lane is left as the lane's abstract shows no inverters inside.
proc restore_scan_taps {} {
    set block [ord::get_db_block]
    set file [open $::build/scan_chains.txt]
    set previous ""
    set moved 0
    foreach line [split [read $file] "\n"] {
        if {[regexp {^chain } $line]} {
            set previous ""
            continue
        }
        if {![regexp {^\s+(\S+)\s+\S+(\s+(\S+))?} $line -> name - kind]} {
            continue
        }
        if {$kind eq "lane"} {
            set previous ""
            continue
        }
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
            error "scan: $name of the chain description is not in the layout"
        }
        if {$previous ne ""} {
            set source [[$previous findITerm Q] getNet]
            set pin [$inst findITerm [expr {$kind eq "latch" ? "D" : "SCD"}]]
            while {[$pin getNet] ne $source} {
                set driver [[$pin getNet] getFirstOutput]
                if {$driver eq "NULL"} {
                    error "scan: [$inst getName] has an undriven scan input"
                }
                set master [[[$driver getInst] getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    set pin [[$driver getInst] findITerm A]
                    continue
                }
                if {![string match sg13g2_inv_* $master]} {
                    error "scan: [$inst getName] shifts from [[$driver getInst] getName] ($master)"
                }

                # Follow the inverters to the element before, and take that pin off them
                set hop $driver
                set inverters 0
                while {[$hop getInst] ne $previous} {
                    set master [[[$hop getInst] getMaster] getName]
                    if {[string match sg13g2_inv_* $master]} {
                        incr inverters
                    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                        error "scan: [$inst getName] does not reach [$previous getName] through buffers and inverters"
                    }
                    set hop [[[[$hop getInst] findITerm A] getNet] getFirstOutput]
                    if {$hop eq "NULL"} {
                        error "scan: [$inst getName] does not reach [$previous getName]"
                    }
                }
                if {$inverters % 2} {
                    error "scan: [$inst getName] reaches [$previous getName] inverted"
                }
                $pin disconnect
                $pin connect $source
                incr moved
            }
        }
        set previous $inst
    }
    close $file
    puts "scan: $moved scan inputs put back behind their element through buffers alone"
    return $moved
}
