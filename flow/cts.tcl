# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees, insertion delay and repair behind them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_corners 6_dplace
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# ============================================================================
# Layers and wire values
# ============================================================================

# Nets above the final buffer level run on M6 and M7 only. Leaf nets share
# the signal layers, and M4 stands for them in the estimates.
set trunk_layers  {M6 M7}
set leaf_layer    M4
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_wire_rc -clock -layer $leaf_layer

# ============================================================================
# Fences lifted for the tree
# ============================================================================

# The tree builder keeps its cells out of every region. The way channels
# then got their leaf buffers beyond the channel ends or beside the
# neighbouring macro, and the leaf wires, which cannot cross a macro below
# M5, came out up to four times longer once routed. The regions are taken
# away while the tree is built and set up again from this record.
set fences {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set groups [lmap group [$region getGroups] {$group getName}]
    lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        $region removeGroup $group
    }
    odb::dbRegion_destroy $region
}

# ============================================================================
# Macro clock pins
# ============================================================================

# Macro clock pins leave the clock net before the tree is built and join it
# at the leaf level afterwards, so that they are not balanced on a branch of
# their own, apart from the registers.
set ram_clock_nets [dict create]
foreach inst [ram_instances] {
    set pin [$inst findITerm clk]
    dict set ram_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# ============================================================================
# Tree
# ============================================================================

set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set leaf_fanout   24

set_dont_use [get_lib_cells $repair_vt_cells]
unset_dont_use [get_lib_cells $clock_buffers]
set cts_args [list -buf_list $clock_buffers -root_buf $root_buffer \
    -sink_clustering_size $leaf_fanout -apply_ndr none]
run_hook cts_options
clock_tree_synthesis {*}$cts_args
report_cts -out_file $reports/7_cts_tree.txt

# ============================================================================
# Macros on the register tree
# ============================================================================

# Each macro gets a buffer of its own beside its clock pin, a twin of a
# leaf buffer and driven by the same net, so that the pin sees the
# registers' insertion delay. The leaf buffer is chosen by the arrival at
# its registers, against their mean, and by distance. Nets that drive only
# clock gates sit levels higher in the tree, and a twin of their driver
# clocked the macros up to 200 ps early.
#
# The twin's feed wire and the macro's clock pin load put each macro 8 to
# 23 ps after the registers of its leaf buffer, at this stage and routed
# alike (runs h0 and t1), so the leaf is chosen that much ahead of the mean.
set arrival_per_um 0.5
set macro_lead     20.0
estimate_parasitics -placement
set leaf_buffers [dict create]
set register_sum 0.0
set register_count 0
dict for {name level} [clock_net_levels] {
    lassign $level kind gated root
    if {$kind ne "leaf" || $gated} {
        continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_cell_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
        continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [clock_cell_kind [$master getName]] ne "sink"} {
            continue
        }
        lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    if {![llength $arrivals]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict lappend leaf_buffers $root [list [$driver getInst] $mean]
    set register_sum [expr {$register_sum + $mean * [llength $arrivals]}]
    incr register_count [llength $arrivals]
}
set register_mean [expr {$register_sum / $register_count}]

foreach inst [ram_instances] {
    set root [dict get $ram_clock_nets [$inst getName]]
    if {![dict exists $leaf_buffers $root]} {
        error "the tree of $root has no ungated register leaf for [$inst getName]"
    }
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chosen ""
    set best 0
    foreach leaf [dict get $leaf_buffers $root] {
        lassign $leaf buffer arrival
        lassign [$buffer getLocation] x y
        set score [expr {abs($arrival - $register_mean + $macro_lead) + $arrival_per_um * [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]}]
        if {$chosen eq "" || $score < $best} {
            set chosen $buffer
            set best $score
        }
    }
    set feed [[$chosen findITerm A] getNet]

    # The buffer stands in the channel that the pin edge faces.
    set inward [expr {$pin_x > [[$inst getBBox] xMin] ? 1.0 : -1.0}]
    set location [list [expr {[um $pin_x] + 1.0 * $inward}] [um $pin_y]]
    $pin connect $feed
    insert_buffer -buffer_cell [[$chosen getMaster] getName] \
        -load_pins [get_pins [$inst getName]/clk] -location $location \
        -buffer_name ram_clock_buffer -net_name ram_clock
}
run_hook cts

# ============================================================================
# Insertion delay
# ============================================================================

# Both trees are brought to the insertion delay that the neighbours are
# balanced to, measured as the mean arrival at SS. Buffers are added one at
# a time at the clock port, ahead of the root, so skew is unchanged, and
# only while one brings the mean nearer the aim. The placement estimate
# falls short of the routed tree by an allowance for each clock. Routed
# with trunks at the layers' own spacing (run t1), clk_core came out 10.8 ps
# and clk_axi, whose delay is mostly the chain at its port, 17.4 ps later
# than estimated here.
set insertion_target  380.0
set routing_allowance {clk_core 11.0 clk_axi 17.0}
set delay_buffer      BUFx2_ASAP7_75t_SL
set delay_step        13.0
set delay_limit       40

set ::clock_tree_built 1
unset_dont_use [get_lib_cells $delay_buffer]
set insertion [dict create]
foreach clock {clk_core clk_axi} {
    set port [$block findBTerm $clock]
    set box [[lindex [$port getBPins] 0] getBBox]
    set location [list [expr {[um [$box xMax]] + 2.0}] [um [$box yMin]]]
    set aim [expr {$insertion_target - [dict get $routing_allowance $clock]}]
    set added 0
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set before $mean
    set step $delay_step
    while {$added < $delay_limit} {
        if {$aim - $mean < $step / 2} {
            break
        }
        insert_buffer -buffer_cell $delay_buffer -net [[$port getNet] getName] -location $location \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr added
        estimate_parasitics -placement
        set last $mean
        set mean [mean_clock_arrival $clock slow]
        set step [expr {max($mean - $last, 1.0)}]
    }
    dict set insertion $clock [list $before $mean $added]
}
set_dont_use [get_lib_cells $delay_buffer]

# ============================================================================
# Trunk rule
# ============================================================================

# Trunk nets keep twice the spacing on their layers through global
# routing, so that the router leaves room beside them. Their width stays the
# least, because the width tables of M6 and M7 go from 0.032 um straight
# to 0.16 um. Detailed routing takes the rule off again (route_detail.tcl).
set trunk_rule clock_trunk
create_ndr -name $trunk_rule -spacing [list [join $trunk_layers :] *2]
set trunk_nets 0
dict for {name level} [clock_net_levels] {
    if {[lindex $level 0] eq "trunk"} {
        assign_ndr -ndr $trunk_rule -net $name
        incr trunk_nets
    }
}

# ============================================================================
# Fences back
# ============================================================================

foreach fence $fences {
    lassign $fence name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    foreach group $groups {
        $region addGroup [$block findGroup $group]
    }
}

# Clock buffers and gates belong to the fence they stand in, and to no
# other. The builder gives a few buffers the group of their sinks while
# placing them outside its fence, and legalizing moved those up to 116 um.
proc fence_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

set clock_cells {}
dict for {name level} [clock_net_levels] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [clock_cell_kind [[$inst getMaster] getName]] in {buffer gate}} {
            lappend clock_cells $inst
        }
    }
}
foreach inst $clock_cells {
    set home [fence_at {*}[$inst getLocation]]
    set group [$inst getGroup]
    if {$group ne $home} {
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        if {$home ne "NULL"} {
            $home addInst $inst
        }
    }
}

legalize

# Later repairs legalize around new cells and moved clock buffers up to
# 30 um along the crowded rows above the channels, which made the routed
# tree up to 40 ps later than the one balanced here.
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Port delays now count from the tree's mean arrival.
estimate_parasitics -placement
read_built_sdc
estimate_parasitics -placement
report_corner_timing $reports/7_cts_before_repair

# Setup repair keeps to the placement's rule on SLVT.
use_setup_cells
repair_timing -setup -setup_margin 0
legalize

# Hold cells are LVT. The margin is 20 ps. Half covers the wires to come
# and the few picoseconds that the block loses when it is timed flat in the
# core. The other half covers sign-off's own extraction, which reads hold at
# FF up to 9.6 ps lower than the flow's on the same wires (run h4), mostly
# through a later clk_core capture on the long trunks; clk_axi to clk_core
# paths get no reconvergence credit for it.
set hold_margin 20
use_hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -placement -spef_file $build/7_cts.spef
report_corner_timing $reports/7_cts
report_vt_mix $reports/7_cts_vt.txt
set out [open $reports/7_cts_insertion.txt w]
puts $out [format "%-10s %12s %12s %8s" clock before_ps after_ps buffers]
dict for {clock figures} $insertion {
    puts $out [format "%-10s %12.1f %12.1f %8d" $clock {*}$figures]
}
puts $out [format "%-10s %12d" trunk_nets $trunk_nets]
close $out

save_stage 7_cts 1
