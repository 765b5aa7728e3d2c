# ----------------------------------------------------------------------------
# scan_swap.tcl
# Flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The kit's scan insertion crashes on this kit, so each plain flop is
# rebuilt as its scan twin under the same name. The scan input stays open
# until the chains are stitched by location.
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set twin  [dict create {*}$scan_swap]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix]} {
        continue
    }
    if {![dict exists $twin $base]} {
        if {[regexp {^DFF} $base]} {
            incr kept
        }
        continue
    }

    # Pins of the plain flop
    set name   [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # Scan twin in its place
    set scan_master [[ord::get_db] findMaster [dict get $twin $base]_$suffix]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Supply pins of the new cells
connect_supplies

set report [open $reports/scan_swap.txt w]
puts $report [format "%-24s %8d" swapped $swapped]
puts $report [format "%-24s %8d" plain_flops_left $kept]
close $report
if {$kept > 0} {
    error "$kept flops have no scan twin"
}

save_stage 3_scan
