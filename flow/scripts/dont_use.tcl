# Cells that repair may not use

# The floorplan and detailed placement steps of the flow read no list of their own.
set_dont_use $::env(DONT_USE_CELLS)
