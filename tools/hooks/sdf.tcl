# laypnr, before the SDF of a final layout is written
# Its writer leaves a zero in every arc that its timer does not time (set,
# reset and constant arcs, 6,565 to 11,108 rows on our layouts) unless
# asked to compute them, and the AHB test's outputs then settle 0.59 ns
# early at ss.
set ::sdf_options -compute_unused_arcs
