# Update partition, 1.1 GHz grade

# Outline and pins of 1.0
# The grade drops into the same place of the top, so the outline is that of the 1.0 layout
# and its pins are drawn from the 1.0 floorplan's placement file.
set DIE_SIZE {81.216 79.92}
set PIN_PLACEMENT $::env(GRADE_PIN_PLACEMENT)
