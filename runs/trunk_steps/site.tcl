# ----------------------------------------------------------------------------
# site.tcl
# Zoomed picture of one trunk step
# ----------------------------------------------------------------------------

# SITE_DEF, SITE_NETS (the trunk first, then the nets to mark), SITE_AREA
# (x0 y0 x1 y1 in microns) and SITE_IMAGE are given by the caller.

foreach name {SITE_DEF SITE_NETS SITE_AREA SITE_IMAGE TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts "error: $name is not set"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SITE_DEF)

# Trunk in the first highlight colour, the other nets in the next ones
set group 0
foreach name $::env(SITE_NETS) {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        puts "error: no net $name"
        exit 1
    }
    gui::highlight_net $name $group
    incr group
}

# Routing layers M5 to M7 and their cuts
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 V5 M6 V6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Tracks/*" visible false

save_image -width 900 -area $::env(SITE_AREA) $::env(SITE_IMAGE)
