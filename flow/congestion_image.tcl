# Congestion picture of the placed design

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PNR_DIR)/placed.def

# Draw the estimated routing congestion (RUDY) over cells and macros
# Signal and supply wires are left out, so that the heat map shows.
gui::set_heatmap RUDY rebuild
save_image -resolution 0.3 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $::env(PNR_DIR)/congestion_placed_full.png
puts "Wrote $::env(PNR_DIR)/congestion_placed_full.png"
