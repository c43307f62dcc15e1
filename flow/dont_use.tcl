# The floorplan's first timing repair runs before the flow sets its cell list, and would otherwise
# swap most registers to RVT, which is kept for the clock gate alone.
set_dont_use $::env(DONT_USE_CELLS)
