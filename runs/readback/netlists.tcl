# ----------------------------------------------------------------------------
# netlists.tcl
# Hand-off netlist read and linked in OpenSTA
# ----------------------------------------------------------------------------

# The session prints figures only.

set handoff $::env(HANDOFF_DIR)
set netlist $::env(NETLIST)
set design  [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "l2tlb"}]

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_verilog $handoff/$netlist
link_design $design

# ============================================================================
# Counts
# ============================================================================

set instances [get_cells *]
set masters [dict create]
foreach instance $instances {
    dict incr masters [get_property $instance ref_name]
}

# Masters without a Liberty view link as black boxes
set black_boxes 0
set without_view {}
dict for {master count} $masters {
    if {[get_lib_cells -quiet */$master] eq ""} {
        incr black_boxes $count
        lappend without_view "$master $count"
    }
}

puts [format "%-22s %s" Netlist $netlist]
puts [format "%-22s %d" Instances [llength $instances]]
puts [format "%-22s %d" Masters [dict size $masters]]
puts [format "%-22s %d" "Black boxes" $black_boxes]
puts [format "%-22s %s" "Masters without view" [join [lsort $without_view] {, }]]
puts [format "%-22s %d" Nets [llength [get_nets *]]]
puts [format "%-22s %d" Ports [llength [get_ports *]]]
