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

# Cells and macros only; the rails would cover them at this scale.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.0}]
save_image -resolution $resolution -display_option {Nets/* false} $::env(PICTURE_PNG)
