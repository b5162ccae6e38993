# Block surroundings, the same in every mode

# Ports
# The neighbouring blocks drive each input from a register through a buffer
# of at most drive 4, and each output sees about one flop input (2 fF) and
# 50 um of met2 or met3 wire (8 fF) to the receiving block.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM Liberty sets 0.04 ns on address and mask pins, which no cell of
# the kit meets. We hold every net to 0.5 ns instead, the limit that the
# macros give their other inputs, and sign-off holds those pins to it.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their arcs carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
