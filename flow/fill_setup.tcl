# Fill set-up

# Remove the partial blockages
# They steer global placement only, and the filler placer keeps out of them,
# which would leave the accumulator channels unfilled.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "fill_setup: removed $removed partial blockages"
