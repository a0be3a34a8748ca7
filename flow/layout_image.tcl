# Placed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PNR_DIR)/placed.def

# Leave out the supply grid so that cells, macros and pins show
# Standard cells are drawn only where a row is over about a pixel high.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNR_DIR)/layout_placed_full.png
