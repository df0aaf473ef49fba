# PICTURE OF THE LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Cells and macros without the grid, taps and names. The cells vanish above 0.25 um a pixel.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
