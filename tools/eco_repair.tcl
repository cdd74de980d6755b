# Setup and hold repair of a routed round. Cells stay where they stand, and
# hold is mended only where it misses the margin, because padding the ends
# that meet it narrowly took some 250 buffers at the top.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
