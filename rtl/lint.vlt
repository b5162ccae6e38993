`verilator_config
// Scan chains are stitched in the layout, so the RTL leaves scan_in open
lint_off -rule UNUSEDSIGNAL -file "*rtl/kayagum_sar.sv" -match "*'scan_in'*"
// Port 0 of every macro only writes
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_*.sv" -match "*'macro_dout0'*"
// Header fields are used by some units only
lint_off -rule UNUSEDPARAM -file "*rtl/kayagum_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/kayagum_pkg.sv" -match "*'word'*"
// seg_writer samples the synchronized ingress reset on purpose, to drop the cell in progress
lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*rst_ring_port_n*"
// Assertions hold only out of reset, and lint takes that guard for a synchronous use
lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'kayagum_sar.rst_ring_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/kayagum_sar.sv" -match "*'kayagum_sar.rst_ring_rx_n'*"
// Kit cell and macro stand-ins for lint only
lint_off -file "*build/lint/*"
