source flow/settings.tcl

read_physical
read_def $::env(DEF_FILE)

# Cell density on a 3 um grid shows the placement at a size that a drawing of
# every cell would not reach. The supply grid would hide it.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
