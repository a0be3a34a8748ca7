# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$::env(PNR_DIR)/placed.def"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "$::env(PNR_DIR)/layout_placed_full.png"}]
read_def $def

# Leave out the supply grid so that cells, macros, wires and pins show
# Standard cells are drawn only where a row is over about a pixel high.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
puts "Wrote $image from $def"
