# Window lock ECO settings

# Design: the released top's settings, its constraints and its lanes
source flow/izar_dem/settings.tcl
set released_level izar_dem
set released_build build/izar_dem

# ECO
set eco1_rounds 3 ;# rounds of repair, reroute and extraction on the new and touched nets
set eco1_hold_margin 0.02
set eco1_setup_margin 0.05
set eco1_limit_margin 25 ;# percent of slew and load limits kept in hand on the touched nets
set eco1_fill_patterns {FILLER_*} ;# filler cells, taken out for the new cells and put back after
