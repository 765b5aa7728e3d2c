# ----------------------------------------------------------------------------
# endpoints.tcl
# Hold slack of every endpoint at the fast corner
# ----------------------------------------------------------------------------

# Times the final database as the final stage does, and writes the worst
# hold path of each endpoint of the fast scene to ENDPOINT_REPORT.

source [file join [file dirname [info script]] .. .. flow corners.tcl]

open_corners final/$::env(DESIGN)
read_spef $::build/final/$::env(DESIGN).spef
read_built_sdc
report_checks -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $::env(ENDPOINT_REPORT)
