# Synthesis buffers out before the outline is sized

# The core is sized from the logic alone. The clock root cells are buffers and
# muxes that the constraints and the tree depend on, so they are held until
# the flow's own remove_buffers has run. The floorplan hook releases them.
set_dont_touch [get_cells u_clock.*.u_cell]
remove_buffers
