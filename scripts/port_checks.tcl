# ============================================================================
# port_checks.tcl
# Port lists of the top level for the unknown-value check
# ============================================================================

# Usage: tclsh scripts/port_checks.tcl TOP.sv MODULE OUTPUT_DIR

lassign $argv source module output_dir

set channel [open $source r]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Port declarations
# ----------------------------------------------------------------------------

set start [string first "module $module" $text]
if {$start < 0} {
    error "module $module not found in $source"
}
set header_end [string first ");" $text [string first "input" $text $start]]
set header [string range $text $start $header_end]

set ports {}
foreach line [split $header \n] {
    set line [regsub {//.*$} $line ""]
    set line [regsub -all {/\*.*?\*/} $line ""]
    if {![regexp {\m(input|output|inout)\M} $line]} {
        continue
    }
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)\s*,?\s*$} $line -> direction msb name]} {
        error "unparsed port line in $source: [string trim $line]"
    }
    set width [expr {$msb eq "" ? 1 : $msb + 1}]
    lappend ports [list $name $direction $width]
}
if {[llength $ports] == 0} {
    error "no ports found for $module in $source"
}

# ----------------------------------------------------------------------------
# Naming rule
# ----------------------------------------------------------------------------

# Control outputs are the handshake, request, acknowledge and done outputs
# of the interfaces, and the scan outputs.
set control_pattern {^((ilk|dlk|rob|ptw|inv|axi)_\w*(valid|ready|req|ack|done)|scan_out)$}

# A data output is qualified by the valid output of its interface whose
# stem (the name without "valid") is the longest prefix of its own name.
set valids {}
foreach port $ports {
    lassign $port name direction
    if {$direction eq "output" && [string match *valid $name]} {
        lappend valids $name
    }
}

proc qualifier {name valids} {
    set best ""
    set best_length 0
    foreach valid $valids {
        set stem [string range $valid 0 end-5]
        if {[string match "${stem}*" $name] && [string length $stem] > $best_length} {
            set best $valid
            set best_length [string length $stem]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Includes
# ----------------------------------------------------------------------------

file mkdir $output_dir
set banner "// Generated from [file tail $source] by port_checks.tcl"

set declarations [open [file join $output_dir xcheck_ports.svh] w]
set inputs [open [file join $output_dir xcheck_inputs.svh] w]
set outputs [open [file join $output_dir xcheck_outputs.svh] w]
foreach channel [list $declarations $inputs $outputs] {
    puts $channel $banner
}

set counts [dict create input 0 control 0 data 0]
foreach port $ports {
    lassign $port name direction width
    if {$width == 1} {
        puts $declarations "logic $name;"
    } else {
        puts $declarations "logic \[[expr {$width - 1}]:0\] $name;"
    }

    if {$direction eq "input"} {
        if {![regexp {^(clk|rst)_} $name]} {
            puts $inputs "`XCHECK_INPUT($name)"
            dict incr counts input
        }
        continue
    }

    set valid [qualifier $name $valids]
    if {[regexp $control_pattern $name] || $valid eq ""} {
        # An output with no valid of its own must always be known
        puts $outputs "`XCHECK_CONTROL($name)"
        dict incr counts control
    } else {
        puts $outputs "`XCHECK_DATA($name, $valid)"
        dict incr counts data
    }
}

close $declarations
close $inputs
close $outputs

puts "[llength $ports] ports of $module: [dict get $counts input] inputs driven,\
      [dict get $counts control] control and [dict get $counts data] data outputs checked"
