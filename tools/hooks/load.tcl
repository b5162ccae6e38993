# laypnr, every stage after the design is read
# Its repairs buffer nets into the SRAMs, resets and long wires against
# crosstalk, which no limit of this block asks for. Turned off, as it was at
# another block where it overflowed global routing.
set_signoff_parts -noise_cures 0
