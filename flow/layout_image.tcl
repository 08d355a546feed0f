# ============================================================================
# layout_image.tcl
# Picture of the routed block
# ============================================================================

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro $::env(MACROS) {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# Cells, macros and the signal wires on M5 to M7; the supply grid and the
# lower layers would hide the rest
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    foreach layer {M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.45 $::env(PNG)
}
gui::show draw false
