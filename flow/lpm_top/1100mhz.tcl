# Top, 1.1 GHz grade

# Pins of 1.0
# Both revisions draw the west, east and south pins from the 1.0 base floorplan's placement
# file. The north pins follow the update partition's pins, which keep their 1.0 places.
set PIN_PLACEMENT $::env(GRADE_PIN_PLACEMENT)
