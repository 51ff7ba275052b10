# ============================================================================
#  spares.tcl    Lane spare-cell groups clear of the memory pin strips
# ============================================================================

# Hold repair pads the window and seed memory inputs in the 6.5 um gap
# between the windows and the strip east of the low window. A block group
# there takes half the gap's width across the pads' rows, so the strip in
# front of each memory's pin edge is kept clear and the gap takes columns
# against the low window's halo instead.
set spare_pin_strip 4.0
