# ----------------------------------------------------------------------------
# netlist_break_scan.tcl
# Copy of a netlist with one scan fault
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/netlist_break_scan.tcl INPUT.v ORDER OUTPUT.v FAULT [INVERTER]
# FAULT is one of:
#   swap    scan inputs of the middle flops of chains 0 and 1 exchanged
#   break   scan input of the middle flop of chain 0 left open
#   skip    the middle flop of chain 0 bypassed, so the chain is one short
#   invert  an INVERTER cell added before the middle flop of chain 0

lassign $argv input order_file output fault inverter

set channel [open $input r]
set text [read $channel]
close $channel

# Flops of each chain in order
set chains [dict create]
set channel [open $order_file r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 3} {
        dict lappend chains [lindex $line 0] [lindex $line 1]
    }
}
close $channel
if {![dict exists $chains 0] || ![dict exists $chains 1]} {
    error "$order_file has no chains 0 and 1"
}
proc middle {chain {offset 0}} {
    set flops [dict get $::chains $chain]
    return [lindex $flops [expr {[llength $flops] / 2 + $offset}]]
}

# Text range of the net on a flop's SI pin
proc scan_input {name} {
    set start [string first "\\$name " $::text]
    if {$start < 0} {
        set start [string first " $name (" $::text]
    }
    if {$start < 0} {
        error "no instance $name"
    }
    set stop [string first ";" $::text $start]
    set statement [string range $::text $start $stop]
    if {![regexp -indices {\.SI\s*\(\s*([^()]*?)\s*\)} $statement -> net]} {
        error "$name has no SI pin"
    }
    lassign $net first last
    return [list [expr {$start + $first}] [expr {$start + $last}]]
}

# An escaped name keeps the space that ends it.
proc net_at {range} {
    set net [string range $::text {*}$range]
    if {[string index $net 0] eq "\\"} {
        append net " "
    }
    return $net
}

# Replacements run from the end of the text, so earlier ranges stay valid.
proc replace {edits} {
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last new
        set ::text [string replace $::text $first $last $new]
    }
}

switch -- $fault {
    swap {
        set first  [scan_input [middle 0]]
        set second [scan_input [middle 1]]
        replace [list [list {*}$first [net_at $second]] [list {*}$second [net_at $first]]]
        puts "[middle 0] and [middle 1] exchange scan inputs"
    }
    break {
        set range [scan_input [middle 0]]
        replace [list [list {*}$range scan_fault_open]]
        regsub {\n([ \t]*)wire } $text "\n\\1wire scan_fault_open;\n\\1wire " text
        puts "[middle 0] has an open scan input"
    }
    skip {
        set skipped [scan_input [middle 0]]
        set next    [scan_input [middle 0 1]]
        replace [list [list {*}$next [net_at $skipped]]]
        puts "[middle 0] is bypassed"
    }
    invert {
        set range [scan_input [middle 0]]
        set net [net_at $range]
        replace [list [list {*}$range scan_fault_inverted]]
        regsub {\n([ \t]*)wire } $text "\n\\1wire scan_fault_inverted;\n\\1wire " text
        if {$inverter eq ""} {
            error "fault invert needs an inverter cell"
        }
        set cell " $inverter scan_fault_inverter (.A($net),\n    .Y(scan_fault_inverted));"
        regsub {\nendmodule} $text "\n[string map {\\ \\\\ & \\&} $cell]\nendmodule" text
        puts "[middle 0] takes its scan input through an added inverter"
    }
    default {
        error "unknown fault $fault"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
