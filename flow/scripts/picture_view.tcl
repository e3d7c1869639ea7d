gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible $::env(PICTURE_WIRES)
gui::fit
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
