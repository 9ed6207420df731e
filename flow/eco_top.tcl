# The top's own ECO settings, read by flow/eco.tcl before its setup repair

# The top, still far from closure, repairs to zero.
set eco_setup_margin 0

# At the top the setup repair removes no buffer. A removed buffer joins two
# nets, the joined net has pins outside its guides, and the ECO's route
# routes it again, which put such nets on M2 and M3: on top-r16 the repair
# removed 44 buffers, and the net that place21202 then drove straight to
# gen_output[7]'s spine_flit[13] got 83 guides on M2 and 1 on M7 (its part
# to place21201 before: 17 and 11), grew from 29.8 to 53.4 fF, and took
# 199.8 ps of the final worst path, -75.8 ps against the repair's -5.4 ps.
# Without removal the repair on the same database ends at the same -5.4 ps
# (trial top-r16x: 645 cells resized, 29 buffers added, none removed).
set eco_setup_options {-skip_buffer_removal}
