# ============================================================================
# drop_reset.tcl
# Copy of an RTL file with one register's reset removed
# ============================================================================

# Usage: tclsh scripts/drop_reset.tcl SOURCE.sv REGISTER OUTPUT.sv
#
# Removes the assignment to REGISTER inside the "if (reset) begin" branch of
# its process, so that the register keeps its unknown start value through
# the reset.

lassign $argv source register output

set channel [open $source r]
set lines [split [read -nonewline $channel] \n]
close $channel

set in_reset 0
set removed {}
set kept {}
foreach line $lines {
    if {[regexp {^\s*if \(reset\) begin\s*$} $line]} {
        set in_reset 1
    } elseif {$in_reset && [regexp {^\s*end\M} $line]} {
        set in_reset 0
    }
    if {$in_reset && [regexp "^\\s*$register\\s*<=" $line]} {
        lappend removed [string trim $line]
        continue
    }
    lappend kept $line
}

if {[llength $removed] != 1} {
    error "expected one reset assignment to $register in $source, found [llength $removed]"
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $kept \n]
close $channel

puts "removed from [file tail $source]: [lindex $removed 0]"
