# ==============================================================================
# picture.tcl
# Layout picture of a DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires; the supply grid would cover them at this
# scale.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3.0}]
save_image -resolution $resolution -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
