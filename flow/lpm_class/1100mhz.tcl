# Class partition, 1.1 GHz grade

# Outline and pins of 1.0
# The grade drops into the same places of the top, so the outline is that of the 1.0
# layout and its pins are drawn from the 1.0 floorplan's placement file.
set DIE_SIZE {155.52 174.96}
set PIN_PLACEMENT $::env(GRADE_PIN_PLACEMENT)
