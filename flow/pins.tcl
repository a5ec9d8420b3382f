# ==============================================================================
# pins.tcl
# Port placement by edge
# ==============================================================================

# The sample port sits on the west edge beside the strip, the AHB slave and
# interrupt on the east edge within it, the rest along the south edge of the
# west column.
proc place_ports {strip} {
    global pin_edges pin_layer_horizontal pin_layer_vertical west_pin_window
    global macro_halo west_column_min
    lassign $strip strip_bottom strip_top
    set middle [expr {($strip_bottom + $strip_top) / 2.0}]
    set die [[block] getDieArea]
    set core [[block] getCoreArea]

    set west_low  [expr {$middle - $west_pin_window / 2.0}]
    set west_high [expr {$middle + $west_pin_window / 2.0}]
    set east_low  [expr {$strip_bottom + $macro_halo}]
    set east_high [expr {$strip_top - $macro_halo}]
    set south_low [microns [$core xMin]]
    set south_high [expr {[microns [$core xMin]] + $west_column_min}]

    foreach {edge patterns} $pin_edges {
        set names {}
        foreach port [get_ports $patterns] {
            lappend names [get_full_name $port]
        }
        switch -- $edge {
            west  { set region [format "left:%.2f-%.2f" $west_low $west_high] }
            east  { set region [format "right:%.2f-%.2f" $east_low $east_high] }
            south { set region [format "bottom:%.2f-%.2f" $south_low $south_high] }
            north { set region "top:*" }
        }
        set_io_pin_constraint -pin_names $names -region $region
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
