# Kayagum-SAR 90 MHz grade: clock trees
source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow_dir clock.tcl]

# Early leaves
# On the grade's placement the tree builder left a ring_clk branch in
# seg_queues 0.47 ns ahead of the mean at ss, which put the domain's skew
# at 0.78 ns (run record grade90-layout)
foreach domain $scan_domains {
  delay_early_leaves $domain $clock_delay_buffer $clock_early_limit_ns
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner [dict keys $corner_libs] {
  puts "Clock latency at $corner, early leaves delayed"
  report_clock_latency -scenes $corner
}
save_stage clock
