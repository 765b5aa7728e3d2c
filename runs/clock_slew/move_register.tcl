# ----------------------------------------------------------------------------
# move_register.tcl
# Trial: one register beside its leaf clock buffer
# ----------------------------------------------------------------------------

# Run r17's clock slew miss, repaired by hand on a copy of the recovered
# database (runs/signoff_r17.rst, section 2). The register stood west of
# the westmost way macro and its leaf buffer east of it, so the leaf wire
# ran around the macro's north end. The register moves into the north
# strip above the first channel, where the leaf wire reaches it straight
# up the channel. Only the register moves, and only its nets are routed
# again.
source [file join $::env(PROJECT_DIR) eco recover_common.tcl]

open_recovery $::env(REC_IN_ODB)
set block [ord::get_db_block]
set out $::env(TRIAL_DIR)

# Routing setup, as in the recovery's hold rounds
set trunk_layers {M6 M7}
set leaf_layers  {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $out/drc.rpt -verbose 1]
run_hook route_detail_options
run_hook eco_trunk
global_route -start_incremental

# Move
set inst [$block findInst [db_name {u_response.g_port[0].l3_lookup[54]$_DFF_P_}]]
lassign [$inst getLocation] x y
puts "register at [um $x] [um $y]"

remove_fillers
set locked {}
foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
    }
}
$inst setLocation [dbu 30.0] [dbu 87.48]
$inst setPlacementStatus PLACED
detailed_placement
foreach other $locked {
    $other setPlacementStatus PLACED
}
lassign [$inst getLocation] x y
puts "register moved to [um $x] [um $y]"

# Its nets routed again
set rerouted {}
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend rerouted [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "rerouted $rerouted"
global_route -end_incremental
detailed_route {*}$route_args
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
write_db $out/trial.odb
write_def $out/trial.def
