# ----------------------------------------------------------------------------
# clock_pins.tcl
# Register clock pins over a slew bar
# ----------------------------------------------------------------------------

# The recovery's session must be open, with a mode read (recover_common.tcl).
# Macro pins are left out: a way macro's clock pin is driven by a leaf
# buffer beside it. Returns {pin slew_ps database_instance} items, worst
# first, and fails if the timer gives no register clock pin at all. The
# worst pin is left in ::clock_pins_worst as {slew_ps pin}.
proc clock_pins_over {bar} {
    set block [ord::get_db_block]
    set found {}
    set counted 0
    set ::clock_pins_worst {0 ""}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set cut [string last / $name]
        set inst [$block findInst [db_name [string range $name 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL"} {
            error "clock_pins_over: no instance for $name"
        }
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        incr counted
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            error "clock_pins_over: no slew at $name"
        }
        if {$slew > [lindex $::clock_pins_worst 0]} {
            set ::clock_pins_worst [list $slew $name]
        }
        if {$slew > $bar} {
            lappend found [list $name $slew $inst]
        }
    }
    if {$counted == 0} {
        error "clock_pins_over: the timer found no register clock pin"
    }
    puts "clock_pins_over: $counted register clock pins, [llength $found] over $bar ps"
    return [lsort -real -decreasing -index 1 $found]
}
