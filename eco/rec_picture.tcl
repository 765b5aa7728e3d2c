# ----------------------------------------------------------------------------
# rec_picture.tcl
# Recovered layout with removed and swapped cells marked
# ----------------------------------------------------------------------------

unset -nocomplain ::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(REC_DEF)
set block [ord::get_db_block]

# ============================================================================
# Threshold swaps
# ============================================================================

# Swapped cells by their final threshold: RVT in group 0, LVT in group 1.
# A swapped cell that a hold round removed later is no longer in the DEF.
set rvt_group 0
set lvt_group 1
set listed [dict create]
set swapped_rvt 0
set swapped_lvt 0
set gone 0
set swaps [open $::env(REC_SWAPPED)]
while {[gets $swaps line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "unread line in $::env(REC_SWAPPED): $line"
    }
    set name [lindex $fields 0]
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr gone
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $master]} {
        gui::highlight_inst $name $rvt_group
        incr swapped_rvt
    } elseif {[string match *_ASAP7_75t_L $master]} {
        gui::highlight_inst $name $lvt_group
        incr swapped_lvt
    } else {
        error "swapped cell $name is $master in $::env(REC_DEF)"
    }
}
close $swaps

# Release 1.2 holds no RVT cell, so every RVT cell must be a listed swap.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [string match *_ASAP7_75t_R [$master getName]]
        && ![dict exists $listed [$inst getName]]} {
        error "RVT cell [$inst getName] ([$master getName]) is not in $::env(REC_SWAPPED)"
    }
}

# ============================================================================
# Removed cells
# ============================================================================

# A removed cell leaves no instance. One is made for the picture alone at
# its place in 1.2's layout, as the most common hold cell, and highlighted in
# group 4. The viewer draws markers this small as crosses of 20 pixels,
# which would cover the block. The database is never written.
set mark_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set removed_group 4
set dbu [$block getDbUnitsPerMicron]
set removed 0
set places [open $::env(REC_REMOVED)]
while {[gets $places line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "unread line in $::env(REC_REMOVED): $line"
    }
    lassign $fields name x y
    if {[$block findInst $name] ne "NULL"} {
        error "removed cell $name is still in $::env(REC_DEF)"
    }
    set mark [odb::dbInst_create $block $mark_master removed_mark_$removed]
    $mark setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $mark setPlacementStatus PLACED
    gui::highlight_inst [$mark getName] $removed_group
    incr removed
}
close $places
puts "picture: $swapped_rvt cells swapped to RVT, $swapped_lvt to LVT, $gone swapped and removed later,\
    $removed removed"

# ============================================================================
# Image
# ============================================================================

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M9" color "#505050ff"
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Scale bar" visible false

set die [$block getDieArea]
save_image -width 1000 \
    -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    $::env(REC_IMAGE)
