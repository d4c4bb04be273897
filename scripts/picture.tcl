foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# display settings take effect only once the viewer runs, here without a window
proc draw_picture {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    if {$::env(PICTURE_HEAT)} {
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    }
    set area {}
    if {[info exists ::env(PICTURE_NETS)]} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Fills" visible false
        foreach pattern $::env(PICTURE_NETS) {
            select -type Net -name $pattern -highlight 0
        }
        set area [list -area $::env(PICTURE_AREA)]
    }
    if {[info exists ::env(PICTURE_LAYER)]} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Layers/$::env(PICTURE_LAYER)" visible true
        gui::set_display_controls "Shape Types/Fills" visible true
        gui::set_display_controls "Instances/Physical/*" visible true
        set area [list -area $::env(PICTURE_AREA)]
    }
    save_image {*}$area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_FILE)]
}
gui::show draw_picture false
