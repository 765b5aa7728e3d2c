# ----------------------------------------------------------------------------
# report_units.tcl
# Cell counts of the synthesized netlist by unit
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit_views
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

# Unit of a cell: the leading instance names of its path
proc unit_of {name depth} {
    set parts [split $name .]
    set unit {}
    foreach part [lrange $parts 0 end-1] {
        if {[llength $unit] == $depth} {
            break
        }
        lappend unit $part
    }
    if {$unit eq ""} {
        return (top)
    }
    return [join $unit .]
}

# Count
set total_cells 0
set total_area 0.0
foreach depth {1 2} {
    array unset cells
    array unset flops
    array unset area
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set unit [unit_of [string map {\\ {}} [$inst getName]] $depth]
        if {![info exists cells($unit)]} {
            set cells($unit) 0
            set flops($unit) 0
            set area($unit) 0.0
        }
        incr cells($unit)
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flops($unit)
        }
        set area($unit) [expr {$area($unit) + [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    set out [open $reports/synth_units_$depth.txt w]
    puts $out [format "%-32s %8s %8s %12s" unit cells flops area_um2]
    set sum_cells 0
    set sum_flops 0
    set sum_area 0.0
    foreach unit [lsort [array names cells]] {
        puts $out [format "%-32s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
        incr sum_cells $cells($unit)
        incr sum_flops $flops($unit)
        set sum_area [expr {$sum_area + $area($unit)}]
    }
    puts $out [format "%-32s %8d %8d %12.1f" total $sum_cells $sum_flops $sum_area]
    close $out
}
