# LAYOUT PICTURE
# Read in the open viewer from the stage's DEF, since it can't read the router's database.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
    read_lef $platform/lef/$master.lef
}
# Views of hardened blocks and other macros, such as the slice and the PLL at the tile.
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
        read_lef $lef
    }
}
read_def $::env(DESIGN_DIR)/$::env(STAGE).def

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]

# The viewer draws only inside its own event loop: the commands run there, and the loop ends after them.
set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width $width $::env(IMAGE)
    if {[info exists ::env(CONGESTION_IMAGE)]} {
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
        gui::set_heatmap RUDY ShowLegend 1
        save_image -width $width $::env(CONGESTION_IMAGE)
    }
}
gui::show $draw false
