# ----------------------------------------------------------------------------
# picture.tcl
# Routed ECO layout with the added cells marked
# ----------------------------------------------------------------------------

unset -nocomplain ::env(PNR_HOOKS)
source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Cells that the ECO added: copied cones in red, repair buffers in yellow
set names [open $::env(ECO_ADDED)]
set copied 0
set repair 0
while {[gets $names name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in $::env(ECO_DEF)"
    }
    if {[string match $::env(ECO_PREFIX)* $name]} {
        gui::highlight_inst $name 0
        incr copied
    } else {
        gui::highlight_inst $name 1
        incr repair
    }
}
close $names
puts "picture: $copied copied cells, $repair repair cells"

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
    $::env(ECO_IMAGE)
