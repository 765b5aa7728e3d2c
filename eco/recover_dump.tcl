# ----------------------------------------------------------------------------
# recover_dump.tcl
# Hold slack through hold cells and their drivers, one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recover_common.tcl]

open_recovery $::env(REC_IN_ODB)
read_mode $::env(REC_MODE) $::env(REC_IN_SPEF)

set out [open $::env(REC_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
    set output [get_pins -quiet [$inst getName]/Y]
    if {![is_hold_cell $inst] || $output eq ""} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set driver_pin [expr {$driver eq "NULL" ? "" : [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
    set driver_fast 1e9
    set driver_slow 1e9
    if {$driver_pin ne ""} {
        set driver_fast [hold_through $driver_pin fast]
        set driver_slow [hold_through $driver_pin slow]
    }
    puts $out [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [hold_through $output fast] [hold_through $output slow] \
        $driver_fast $driver_slow]
}
close $out
