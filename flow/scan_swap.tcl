# Scan flop swap

source flow/common.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each plain flop
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set enable [[$block findBTerm $scan_en_port] getNet]

# Replace each flop by its twin under the same name and nets, test enable on scan_en. Until the
# stitch, each twin shifts from its own output, so no scan input floats unconstrained.
set swapped 0
set kept 0
foreach {plain scan} $twins {
    set master [$db findMaster $scan]
    foreach inst [instances_of $plain] {
        set name [$inst getName]
        if {[matches_any $name $scan_exclude]} {
            incr kept
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        set q [$twin findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        [$twin findITerm SCD] connect [$q getNet]
        incr swapped
    }
}
global_connect
puts "scan: $swapped flops swapped, $kept kept plain"

save_stage scan_swap
