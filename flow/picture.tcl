# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD)/6_dplace.def

# Cells and macros over the rails, with the M9 straps and the reserved
# track obstructions left out
save_image -width 1000 \
    -display_option {Layers/M9 false} \
    -display_option {Layers/M7 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/V2 false} \
    -display_option {Layers/V3 false} \
    -display_option {Layers/V4 false} \
    -display_option {Layers/V5 false} \
    -display_option {Layers/V6 false} \
    -display_option {Layers/V7 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {Layers/M4 false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M8 false} \
    $::env(REPORTS)/layout.png
