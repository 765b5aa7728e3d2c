# ----------------------------------------------------------------------------
# netlist_drop_ports.tcl
# Copy of a flat netlist with ports made wires
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/netlist_drop_ports.tcl INPUT.v OUTPUT.v PORT...

set ports [lassign $argv input output]

set channel [open $input r]
set text [read $channel]
close $channel

# Port list of the top
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list_range]} {
    error "$input has no module header"
}
lassign $list_range first last
set names {}
foreach name [split [string range $text $first $last] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set text [string replace $text $first $last "[join $names ",\n    "]"]

# Declarations become wires, so that the cells and assigns that drive them
# stay in the netlist and only the port goes.
foreach port $ports {
    set pattern [format {\n(\s*)output(\s+\[[^]]*\])?\s+%s\s*;} $port]
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        error "output $port is not declared once in $input"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
