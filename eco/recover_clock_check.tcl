# ----------------------------------------------------------------------------
# recover_clock_check.tcl
# Register clock pin slew against the recovery's bar, func mode
# ----------------------------------------------------------------------------

# Fails when any register clock pin's slew at SS is over REC_CLOCK_SLEW,
# or when the timer finds no register clock pin. The clock tree is the same
# in both modes, so func mode stands for both.
source [file join [file dirname [info script]] recover_common.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]

open_recovery $::env(REC_IN_ODB)
read_mode func $::env(REC_IN_SPEF)
set bar $::env(REC_CLOCK_SLEW)
set over [clock_pins_over $bar]

lassign $::clock_pins_worst worst worst_pin

set out [open $::env(REC_CLOCK_CHECK) w]
puts $out [format "%-24s %10.1f" slew_bar_ps $bar]
puts $out [format "%-24s %10.1f  %s" worst_slew_ps $worst $worst_pin]
puts $out [format "%-24s %10d" pins_over [llength $over]]
foreach item $over {
    lassign $item pin slew
    puts $out [format "  over %-60s %7.1f ps" $pin $slew]
}
close $out
if {[llength $over]} {
    puts "recover_clock_check: [llength $over] register clock pins over $bar ps"
    exit 1
}
