# ECO edits in functional mode for the speed grade: macro clock arrivals, then setup

# The release's clock round assumes that the macros' read paths keep over
# 100 ps at SS. At 833 ps one read of the host request FIFO, whose output
# register was placed 215 um from the macro, kept none, and the later macro
# clock took it further short. Setup repair after the round buffers such
# wires, and hold repair then takes what that costs.
source [file join $::flow_dir eco_clock.tcl]

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
