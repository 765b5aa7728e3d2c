# ============================================================================
# clock_gate_model.tcl
# Simulation model of the kit clock gate from Liberty
# ============================================================================

# Usage: tclsh scripts/clock_gate_model.tcl LIBERTY CELL OUTPUT.v

lassign $argv liberty cell output

if {[string match *.gz $liberty]} {
    set channel [open "|gzip -dc $liberty" r]
} else {
    set channel [open $liberty r]
}
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Cell group
# ----------------------------------------------------------------------------

set start [string first "cell ($cell)" $text]
if {$start < 0} {
    error "cell $cell not found in $liberty"
}
set depth 0
set stop -1
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
        incr depth
    } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
            set stop $index
            break
        }
    }
}
set body [string range $text $start $stop]

if {![regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $body -> style] || $style ne "latch_posedge_precontrol"} {
    error "$cell is not a rising-edge clock gate with test control"
}

# ----------------------------------------------------------------------------
# Pins by role
# ----------------------------------------------------------------------------

set roles {}
foreach {match name pin} [regexp -all -inline {pin\s*\((\w+)\)\s*\{([^\}]*)} $body] {
    foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
        if {[regexp "$role\\s*:\\s*true" $pin]} {
            dict set roles $role $name
        }
    }
    if {[regexp {state_function\s*:\s*"([^"]+)"} $pin -> function]} {
        set out_function $function
    }
}
foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
    if {![dict exists $roles $role]} {
        error "$cell has no $role"
    }
}
set clock  [dict get $roles clock_gate_clock_pin]
set enable [dict get $roles clock_gate_enable_pin]
set test   [dict get $roles clock_gate_test_pin]
set gated  [dict get $roles clock_gate_out_pin]

# ----------------------------------------------------------------------------
# Latch rows from the state table
# ----------------------------------------------------------------------------

if {![regexp {statetable\s*\(\s*"([^"]+)"\s*,\s*"(\w+)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]+)"} $body -> inputs node table]} {
    error "$cell has no state table"
}
set inputs [split [string trim $inputs]]
set rows {}
foreach row [split [string map [list "\\" " " "\n" " "] $table] ,] {
    lassign [split $row :] levels current next
    set terms {}
    foreach level $levels input $inputs {
        switch -- $level {
            L {lappend terms "!$input"}
            H {lappend terms $input}
            - {}
            default {error "unexpected level $level in $cell"}
        }
    }
    set next [string trim $next]
    if {$next eq "N"} {
        continue
    }
    lappend rows "if ([join $terms { && }]) $node = 1'b[expr {$next eq {H}}];"
}

set function [string map [list & " & " | " | " ! "~" $node $node] [string map {" " ""} $out_function]]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set file [open $output w]
puts $file "// Generated from [file tail $liberty], cell $cell"
puts $file "module $cell (input wire $clock, input wire $enable, input wire $test, output wire $gated);"
puts $file "  logic $node;"
puts $file "  always_latch begin"
puts $file "    [join $rows "\n    else "]"
puts $file "  end"
puts $file "  assign $gated = $function;"
puts $file "endmodule"
close $file
