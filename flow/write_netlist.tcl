# ----------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a stage database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb

# Taps, fill and decaps have no signal pin and no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $build/$stage.v
