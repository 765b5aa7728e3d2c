# ----------------------------------------------------------------------------
# recover_check.tcl
# Worst slack and hold margin misses, one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recover_common.tcl]

open_recovery $::env(REC_IN_ODB)
set mode $::env(REC_MODE)
read_mode $mode $::env(REC_IN_SPEF)

set out [open $::env(REC_CHECK) w]
foreach {scene corner} {slow SS fast FF} {
    set found [sta::find_scene $scene]
    puts $out [format "%-6s %-3s setup %10.2f hold %10.2f" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
}
foreach {scene corner} {slow SS fast FF} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $hold_margin] {
        set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
        puts $out [list miss $mode $corner [get_full_name [[$end vertex] pin]] \
            [format %.2f [sta::time_sta_ui [$end slack]]] $pins]
    }
}
close $out
