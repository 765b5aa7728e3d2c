# ----------------------------------------------------------------------------
# scan_shift_bench.tcl
# Chain table and cell wrappers for the shift simulation
# ----------------------------------------------------------------------------

# Usage: tclsh scripts/scan_shift_bench.tcl -netlist FILE -order FILE
#            -chains FILE -liberty FILES -models FILES -own CELLS -out DIR

array set option {-own {}}
array set option $argv
foreach name {-netlist -order -chains -liberty -models -out} {
    if {![info exists option($name)]} {
        error "missing option $name"
    }
}
set out_dir $option(-out)
file mkdir $out_dir

proc read_text {path} {
    if {[string match *.gz $path]} {
        set channel [open "|gzip -dc $path" r]
    } else {
        set channel [open $path r]
    }
    set text [read $channel]
    close $channel
    return $text
}

proc fail {message} {
    puts stderr "scan bench: $message"
    exit 1
}

# ============================================================================
# Sequential cells from Liberty
# ============================================================================

# kind is flop, latch or gate; a latch also keeps its enable function
set kind [dict create]
set latch_enable [dict create]
foreach liberty $option(-liberty) {
    set text [read_text $liberty]
    set starts [lmap {match name} [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {lindex $match 0}]
    lappend starts [string length $text]
    for {set index 0} {$index < [llength $starts] - 1} {incr index} {
        set body [string range $text [lindex $starts $index] [lindex $starts $index+1]]
        regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $body -> cell
        if {[string match *clock_gating_integrated_cell* $body]} {
            dict set kind $cell gate
        } elseif {[regexp {\n\s*ff\s*\(} $body]} {
            dict set kind $cell flop
        } elseif {[regexp {\n\s*latch\s*\(} $body]} {
            dict set kind $cell latch
            if {[regexp {enable\s*:\s*"([^"]+)"} $body -> enable]} {
                dict set latch_enable $cell [string map {" " ""} $enable]
            }
        }
    }
}
if {[dict size $kind] == 0} {
    fail "no sequential cell in $option(-liberty)"
}

# ============================================================================
# Netlist
# ============================================================================

set text [read_text $option(-netlist)]
if {![regexp {module\s+(\w+)\s*\(} $text -> top]} {
    fail "$option(-netlist) has no module"
}

# Ports with their widths
set ports {}
foreach {match direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    set width 1
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        set width [expr {abs($high - $low) + 1}]
    }
    lappend ports [list $name $direction $width]
}

# Instances: master counts, and the pins of sequential cells
set masters [dict create]
set pins [dict create]
set master_of [dict create]
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name connections]} {
        continue
    }
    if {$master in {module input output inout wire assign}} {
        continue
    }
    set name [string trimleft $name \\]
    dict incr masters $master
    if {[dict exists $kind $master] && [dict get $kind $master] ne "gate"} {
        set connected [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
            if {$net ne ""} {
                dict set connected $pin $net
            }
        }
        dict set pins $name $connected
        dict set master_of $name $master
    }
}
unset text

# ============================================================================
# Chain order
# ============================================================================

set chain_flops [dict create]
set chain_domains [dict create]
set listed [dict create]
set channel [open $option(-order) r]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
        fail "$option(-order) line $line_number is not 'chain flop domain'"
    }
    lassign $line chain flop domain
    if {[dict exists $listed $flop]} {
        fail "$flop is listed twice in $option(-order)"
    }
    dict set listed $flop $chain
    dict lappend chain_flops $chain $flop
    dict lappend chain_domains $chain $domain
}
close $channel

set chains [dict size $chain_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $chain_flops $chain]} {
        fail "chain $chain has no flop in $option(-order)"
    }
}

# Every scan flop of the netlist stands in the order, and nothing else does
set scan_flops 0
dict for {name connected} $pins {
    if {[dict get $kind [dict get $master_of $name]] eq "flop" && [dict exists $connected SI]} {
        incr scan_flops
        if {![dict exists $listed $name]} {
            fail "scan flop $name is in no chain of $option(-order)"
        }
    }
}
dict for {flop chain} $listed {
    if {![dict exists $pins $flop] || ![dict exists $pins $flop SI]} {
        fail "$flop of chain $chain is not a scan flop of the netlist"
    }
}
if {$scan_flops != [dict size $listed]} {
    fail "netlist has $scan_flops scan flops, $option(-order) lists [dict size $listed]"
}

# ============================================================================
# Scan ports
# ============================================================================

foreach port {scan_in scan_out} {
    set width 0
    foreach entry $ports {
        if {[lindex $entry 0] eq $port} {
            set width [lindex $entry 2]
        }
    }
    if {$width != $chains} {
        fail "$port has $width bits for $chains chains"
    }
}

# ============================================================================
# Chain table
# ============================================================================

# Expected count of each chain from the stitch report
set reported [dict create]
set channel [open $option(-chains) r]
gets $channel header
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain flops latches]} {
        dict set reported $chain [list $flops $latches]
    } elseif {[string trim $line] ne ""} {
        fail "$option(-chains) has an unparsed line: $line"
    }
}
close $channel

# Lockup latches of the netlist by chain
set chain_latches [dict create]
dict for {name connected} $pins {
    if {[regexp {^scan_lockup_(\d+)_(\d+)$} $name -> chain number]} {
        set master [dict get $master_of $name]
        if {[dict get $kind $master] ne "latch"} {
            fail "$name is a $master, not a latch"
        }
        # A lockup latch on the launching clock must be shut while that clock
        # is high, so that the next domain takes the old bit at the shared
        # edge. Such a latch adds no shift cycle.
        if {![dict exists $latch_enable $master] || [dict get $latch_enable $master] ne "!CLK"} {
            fail "$name ($master) is not transparent while its clock is low"
        }
        dict lappend chain_latches $chain $name
    }
}

set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [dict get $chain_flops $chain]
    set domains [dict get $chain_domains $chain]

    # Inversions: a flop that drives the chain from QN inverts
    set inversions 0
    foreach flop $flops {
        set connected [dict get $pins $flop]
        set has_q  [dict exists $connected Q]
        set has_qn [dict exists $connected QN]
        if {$has_q && $has_qn} {
            fail "$flop drives both Q and QN, so its polarity in the chain is unknown"
        } elseif {$has_qn} {
            incr inversions
        } elseif {!$has_q} {
            fail "$flop drives no output"
        }
    }

    set changes 0
    for {set index 1} {$index < [llength $domains]} {incr index} {
        if {[lindex $domains $index] ne [lindex $domains $index-1]} {
            incr changes
        }
    }
    set latches [expr {[dict exists $chain_latches $chain] ? [llength [dict get $chain_latches $chain]] : 0}]
    if {$latches != $changes} {
        fail "chain $chain changes domain $changes times but has $latches lockup latches"
    }

    if {![dict exists $reported $chain]} {
        fail "chain $chain is missing from $option(-chains)"
    }
    lassign [dict get $reported $chain] reported_flops reported_latches
    if {$reported_flops != [llength $flops] || $reported_latches != $latches} {
        fail "chain $chain has [llength $flops] flops and $latches latches, $option(-chains) reports $reported_flops and $reported_latches"
    }

    lappend table [list $chain [llength $flops] $latches [expr {$inversions % 2}] [llength $flops]]
}
if {[dict size $reported] != $chains} {
    fail "$option(-chains) reports [dict size $reported] chains, the order has $chains"
}

# ============================================================================
# Testbench includes
# ============================================================================

proc column {table index} {
    return "'{[join [lmap row $table {lindex $row $index}] {, }]}"
}

set channel [open $out_dir/scan_chains.svh w]
puts $channel "// Generated from [file tail $option(-order)] and [file tail $option(-netlist)]"
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int CHAIN_FLOPS   \[CHAINS\] = [column $table 1];"
puts $channel "localparam int CHAIN_LATCHES \[CHAINS\] = [column $table 2];"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = [column $table 3];"
puts $channel "localparam int CHAIN_SHIFTS  \[CHAINS\] = [column $table 4];"
close $channel

# Design instance: the bench drives the clocks, resets and scan pins, and
# every other input is held low.
set driven {clk_core clk_axi rst_core_n rst_axi_n scan_mode scan_en scan_in}
set connections {}
foreach entry $ports {
    lassign $entry name direction width
    if {$direction eq "input"} {
        lappend connections [format "  .%s(%s)" $name [expr {$name in $driven ? $name : "'0"}]]
    } elseif {$name eq "scan_out"} {
        lappend connections "  .scan_out(scan_out)"
    } else {
        lappend connections "  .${name}()"
    }
}
foreach name $driven {
    if {[lsearch -index 0 $ports $name] < 0} {
        fail "netlist has no port $name"
    }
}
set channel [open $out_dir/scan_dut.svh w]
puts $channel "// Generated from [file tail $option(-netlist)]"
puts $channel "$top dut (\n[join $connections ",\n"]\n);"
close $channel

# ============================================================================
# Cell wrappers
# ============================================================================

# The kit has Verilog models of its RVT cells only. Every threshold voltage
# has the same function, so each cell of the netlist gets a wrapper around
# its RVT model.
set model_ports [dict create]
foreach model $option(-models) {
    set text [read_text $model]
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\nmodule\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*)$} $chunk -> cell body]} {
            continue
        }
        set directions {}
        foreach {match direction names} [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $body] {
            foreach name [split $names ,] {
                lappend directions [string trim $name] $direction
            }
        }
        dict set model_ports $cell $directions
    }
}

# Flop and latch outputs change 10 ps after the clock edge, while clock
# buffers and gates have no delay. A flop whose clock arrives some delta
# cycles late then still takes the old bit of the stage before it.
set output_delay 0.010

set channel [open $out_dir/scan_cells.v w]
puts $channel "// Generated wrappers around the kit's RVT cell models"
puts $channel "`timescale 1ns/1ps"
set wrapped 0
foreach master [lsort [dict keys $masters]] {
    if {$master in $option(-own)} {
        continue
    }
    if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base]} {
        fail "cell $master has no kit model"
    }
    set model ${base}R
    if {![dict exists $model_ports $model]} {
        fail "cell $master has no model $model"
    }
    set delayed [expr {[dict exists $kind $master] && [dict get $kind $master] ne "gate"}]
    set declarations {}
    set connections {}
    set assigns {}
    dict for {pin direction} [dict get $model_ports $model] {
        lappend declarations "$direction wire $pin"
        if {$direction eq "output" && $delayed} {
            lappend connections ".$pin\(${pin}_model\)"
            lappend assigns "  wire ${pin}_model;" "  assign #$output_delay $pin = ${pin}_model;"
        } else {
            lappend connections ".$pin\($pin\)"
        }
    }
    puts $channel "module $master ([join $declarations {, }]);"
    foreach line $assigns {
        puts $channel $line
    }
    puts $channel "  $model model ([join $connections {, }]);"
    puts $channel "endmodule"
    incr wrapped
}
close $channel

# ============================================================================
# Summary
# ============================================================================

puts [format "%-6s %8s %8s %9s %8s" chain flops latches inverts shifts]
foreach row $table {
    puts [format "%-6d %8d %8d %9d %8d" {*}$row]
}
puts "$scan_flops scan flops, $wrapped cell wrappers, top $top"
