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
# scale. PICTURE_AREA (x0 y0 x1 y1 in um) draws a part of the layout, and
# PICTURE_HIGHLIGHT (a file of instance names, one a line) marks cells, and
# PICTURE_CELLS_ONLY=1 leaves the signal wires out. Marks need the GUI's
# session (openroad -gui with an offscreen display).
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3.0}]
set area {}
set wires {}
if {[info exists ::env(PICTURE_CELLS_ONLY)] && $::env(PICTURE_CELLS_ONLY)} {
    foreach kind {Signal Clock} {
        lappend wires -display_option [list Nets/$kind false]
    }
}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    if {[llength $::env(PICTURE_AREA)] != 4} {
        error "PICTURE_AREA must be four numbers, x0 y0 x1 y1 in um"
    }
    set area [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    set marked 0
    foreach name [split [read [set handle [open $::env(PICTURE_HIGHLIGHT)]]] \n] {
        if {$name eq ""} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            set name [string map {[ \\[ ] \\]} $name]
            set inst [[ord::get_db_block] findInst $name]
        }
        if {$inst eq "NULL"} {
            error "PICTURE_HIGHLIGHT names no instance $name"
        }
        gui::highlight_inst $name 0
        incr marked
    }
    close $handle
    puts "picture: $marked cells marked"
}
save_image -resolution $resolution {*}$area {*}$wires -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
