# ============================================================================
# picture.tcl : small layout picture from a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, without the grid and the taps, which would hide
# the placement at this size
save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE_FILE)
