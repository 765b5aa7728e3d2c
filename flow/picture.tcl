# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the routed block
# ----------------------------------------------------------------------------

# The router's session hooks hold settings that the viewer does not take.
unset -nocomplain ::env(PNR_HOOKS)
source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/final/$::env(DESIGN).def
set block [ord::get_db_block]

# ============================================================================
# Units
# ============================================================================

# Highlight group of each unit, by the first instance name of its cells.
# The group number picks the viewer's colour.
set unit_groups {
    u_bank0             0
    u_bank1             1
    u_fill_buffer       2
    u_sweep             3
    u_config            8
    u_axi_slave         8
    u_axi_reset         8
    u_instruction_port  7
    u_data_port         7
    u_arbiter           7
    u_retire            7
    u_core_reset        7
    u_response          7
}
set trunk_group 4

set group_of [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set top [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    if {[dict exists $unit_groups $top]} {
        dict set group_of $inst [dict get $unit_groups $top]
        lappend queue $inst
    }
}

# Repair, hold and clock buffers sit at the top level under names of their
# own. Each takes the unit of the nearest named cell in the netlist. Nets of
# more than 64 pins, such as resets and scan enables, carry no unit.
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set group [dict get $group_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![dict exists $group_of $neighbour] && [[$neighbour getMaster] getType] eq "CORE"} {
                    dict set group_of $neighbour $group
                    lappend next $neighbour
                }
            }
        }
    }
    set queue $next
}

dict for {inst group} $group_of {
    gui::highlight_inst [$inst getName] $group
}

# ============================================================================
# Clock trunk
# ============================================================================

# A trunk is a clock net above the final buffer level: it drives clock
# buffers, inverters and clock gates only. The trunk rule is taken off
# before detailed routing, so the masters of the loads tell them apart.
set tree_masters {BUF* INV* CKINV* HB* ICG*}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        set known [expr {![$master isBlock]}]
        if {$known} {
            set known 0
            foreach pattern $tree_masters {
                if {[string match $pattern [$master getName]]} {
                    set known 1
                }
            }
        }
        if {!$known} {
            set trunk 0
        }
    }
    if {$trunk && $loads} {
        gui::highlight_net [$net getName] $trunk_group
        incr trunk_nets
    }
}
puts "picture: [dict size $group_of] cells by unit, $trunk_nets clock trunk nets"

# ============================================================================
# Image
# ============================================================================

# Macros and cells over the M9 straps, with the lower routing, fill and
# tap cells, fences and names left out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M9" color "#505050ff"
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Offscreen, the viewer writes no image unless it is given the area.
set die [$block getDieArea]
save_image -width 1000 \
    -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    $reports/layout.png
