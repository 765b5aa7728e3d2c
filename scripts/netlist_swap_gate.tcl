# ----------------------------------------------------------------------------
# netlist_swap_gate.tcl
# Copy of a netlist with one gate of another function
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/netlist_swap_gate.tcl INPUT.v OUTPUT.v FROM_CELL TO_CELL
# The first instance of FROM_CELL becomes TO_CELL, which must have the same pins.

lassign $argv input output from_cell to_cell

set channel [open $input r]
set text [read $channel]
close $channel

if {![regexp -indices [format {\n(\s*)%s(\s+)(\S+)} $from_cell] $text -> indent space name]} {
    error "$input has no instance of $from_cell"
}
set cell_first [expr {[lindex $indent 1] + 1}]
set cell_last  [expr {[lindex $space 0] - 1}]
puts "[string range $text {*}$name] swapped from $from_cell to $to_cell"
set text [string replace $text $cell_first $cell_last $to_cell]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
