# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 4_gplace

set block [ord::get_db_block]

# ============================================================================
# Netlist tracing
# ============================================================================

proc lib_cell_of {inst} {
    return [get_lib_cells -quiet */[[$inst getMaster] getName]]
}

# Driver of a net: a port name, or the driving instance pin
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Input pin of a buffer, inverter or clock gate that passes the signal
proc through_pin {inst kind} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {$kind eq "gate" && [$mterm getSigType] ne "CLOCK"} {
            continue
        }
        return $iterm
    }
    return ""
}

# Source of a pin's signal through buffers, inverters and clock gates
proc trace_source {iterm {through_gates 1}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $driver
        }
        set inst [$object getInst]
        set lib_cell [lib_cell_of $inst]
        if {$lib_cell eq ""} {
            return $driver
        }
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set next [through_pin $inst plain]
        } elseif {$through_gates && [get_property $lib_cell is_clock_gate]} {
            set next [through_pin $inst gate]
        } else {
            return $driver
        }
        set net [$next getNet]
    }
    return {}
}

# ============================================================================
# Flops, domains and synchronizers
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_cells [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set domain [dict create]
set position [dict create]
foreach flop $flops {
    set source [trace_source [$flop findITerm CLK]]
    if {[lindex $source 0] ne "port"} {
        error "flop [$flop getName] has no clock port"
    }
    dict set domain $flop [lindex $source 1]
    lassign [$flop getLocation] x y
    dict set position $flop [list $x $y]
}

# A synchronizer starts at a flop whose data comes from an asynchronous port;
# each next stage takes the previous stage's output alone. Its stages stay
# together and in order, so that no chain ends on a first stage.
set follower [dict create]
set first_stages {}
foreach flop $flops {
    set source [trace_source [$flop findITerm D] 0]
    lassign $source kind object
    if {$kind eq "port" && $object in $async_ports} {
        lappend first_stages $flop
    } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "QN"} {
        dict lappend follower [$object getInst] $flop
    }
}

set units {}
set grouped [dict create]
foreach first $first_stages {
    set group [list $first]
    set stage $first
    while {[dict exists $follower $stage] && [llength [dict get $follower $stage]] == 1} {
        set stage [lindex [dict get $follower $stage] 0]
        if {[dict get $domain $stage] ne [dict get $domain $first]} {
            break
        }
        lappend group $stage
    }
    if {[llength $group] < 2} {
        error "synchronizer at [$first getName] has no second stage"
    }
    foreach stage $group {
        dict set grouped $stage 1
    }
    lappend units $group
}
foreach flop $flops {
    if {![dict exists $grouped $flop]} {
        lappend units [list $flop]
    }
}

# ============================================================================
# Chains by location
# ============================================================================

# Each chain takes one horizontal band of equal flop count. It runs east
# along the upper half of its band and back west along the lower half, so
# both of its ports stay on the west edge. Within a chain the clk_axi flops
# come first, synchronizers lead their domain, and one lockup latch stands
# where the domain changes.
proc unit_y {unit} {
    return [lindex [dict get $::position [lindex $unit 0]] 1]
}
proc unit_x {unit} {
    return [lindex [dict get $::position [lindex $unit 0]] 0]
}

set units [lmap item [lsort -real -index 0 [lmap unit $units {list [unit_y $unit] $unit}]] {lindex $item 1}]
set total [llength $flops]
set bands {}
set band {}
set count 0
set chain 0
foreach unit $units {
    lappend band $unit
    incr count [llength $unit]
    if {$count >= round(double($total) * ($chain + 1) / $scan_chains) && $chain < $scan_chains - 1} {
        lappend bands $band
        set band {}
        incr chain
    }
}
lappend bands $band

set domain_order {clk_axi clk_core}
set chains {}
foreach band $bands {
    set ordered {}
    foreach clock $domain_order {
        set syncs {}
        set others {}
        foreach unit $band {
            if {[dict get $domain [lindex $unit 0]] ne $clock} {
                continue
            }
            if {[llength $unit] > 1} {
                lappend syncs $unit
            } else {
                lappend others $unit
            }
        }
        set heights [lsort -real [lmap unit $others {unit_y $unit}]]
        set median [lindex $heights [expr {[llength $heights] / 2}]]
        set upper {}
        set lower {}
        foreach unit $others {
            if {[unit_y $unit] >= $median} {
                lappend upper [list [unit_x $unit] $unit]
            } else {
                lappend lower [list [unit_x $unit] $unit]
            }
        }
        set east [lsort -real -increasing -index 0 $upper]
        set west [lsort -real -decreasing -index 0 $lower]
        foreach unit [concat $syncs [lmap item $east {lindex $item 1}] [lmap item $west {lindex $item 1}]] {
            lappend ordered {*}$unit
        }
    }
    lappend chains $ordered
}

# ============================================================================
# Stitching
# ============================================================================

set scan_enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set gate_master   [[ord::get_db] findMaster $scan_out_gate]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set latch_master  [[ord::get_db] findMaster $kit_latch]

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc new_cell {master name near} {
    set cell [odb::dbInst_create $::block $master $name]
    lassign $near x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# Output net of a flop's QN, made if the flop's output was unused
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [new_net [$flop getName]_scan]
        $pin connect $net
    }
    return $net
}

# Drivers left without loads, back to the first cell that still has some
proc remove_dead_logic {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set loaded 1
            } else {
                lappend inputs $pin_net
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_logic $input
            }
        }
    }
}

set latches 0
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %8s %8s %8s" chain flops latches domains]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan port $index is missing"
    }

    # scan_in port, through its buffer
    set first [lindex $chain 0]
    set in_net [$in_port getNet]
    set in_buffer [new_cell $buffer_master scan_in_buffer_$index [dict get $position $first]]
    [$in_buffer findITerm A] connect $in_net
    set feed [new_net scan_in_net_$index]
    [$in_buffer findITerm Y] connect $feed

    set chain_latches 0
    set previous ""
    foreach flop $chain {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $flop]} {
            # Lockup latch on the launching clock
            set latch [new_cell $latch_master scan_lockup_$index\_$chain_latches [dict get $position $previous]]
            [$latch findITerm D] connect $feed
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set feed [new_net scan_lockup_net_$index\_$chain_latches]
            [$latch findITerm Q] connect $feed
            incr chain_latches
        }
        [$flop findITerm SI] connect $feed
        set feed [output_net $flop]
        set previous $flop
    }

    # scan_out port, through a gate and its buffer, in place of the constant.
    # The gate holds the port low in functional mode, where the last flop of
    # a chain may have no reset.
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [new_net scan_out_net_$index]
    $out_port connect $out_net
    remove_dead_logic $old_net
    set gated [new_net scan_out_gated_$index]
    set out_gate [new_cell $gate_master scan_out_gate_$index [dict get $position $previous]]
    [$out_gate findITerm A] connect $feed
    [$out_gate findITerm B] connect $scan_mode_net
    [$out_gate findITerm Y] connect $gated
    set out_buffer [new_cell $buffer_master scan_out_buffer_$index [dict get $position $previous]]
    [$out_buffer findITerm A] connect $gated
    [$out_buffer findITerm Y] connect $out_net

    set clocks [lsort -unique [lmap flop $chain {dict get $domain $flop}]]
    puts $report [format "%-6d %8d %8d %8s" $index [llength $chain] $chain_latches [join $clocks ,]]
    incr latches $chain_latches
}
close $report

# Chain order for the shift test
set order [open $reports/scan_order.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    foreach flop [lindex $chains $index] {
        puts $order "$index [string map {\\ {}} [$flop getName]] [dict get $domain $flop]"
    }
}
close $order

# The latch clock pin is an ordinary sink of its domain's clock.
connect_supplies
save_stage 5_chains
