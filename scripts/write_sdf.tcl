# SDF of a final layout at one corner

foreach name {FLOW_DIR FLOW_BUILD SDF_CORNER SDF_SDC SDF_SPEF SDF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source [file join $::env(FLOW_DIR) setup.tcl]
set corner $::env(SDF_CORNER)

# One corner loaded. With several, the timer can give the fast corner's
# view the slow corner's delays, so each corner is written in a run of its
# own.
if {![dict exists $corner_libs $corner]} {
  error "Unknown corner $corner, not one of [dict keys $corner_libs]"
}
set liberty_files [concat $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib $sram_liberty_files]
load_stage final

# Parasitics of this corner
if {![file exists $::env(SDF_SPEF)]} {
  error "No parasitics: $::env(SDF_SPEF)"
}
read_spef $::env(SDF_SPEF)

# The constraints give the port drivers and loads, and the propagated
# clocks the tree's slews
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)

# Delays. A hook can add the writer options that fill in the arcs which
# the timer leaves out (set, reset and constant arcs), so that no row of
# the SDF holds a zero delay.
set ::sdf_options {}
run_hook sdf
write_sdf -divider . -digits 4 {*}$::sdf_options $::env(SDF_OUT)
puts "SDF: $corner from [file tail $::env(SDF_SPEF)] and [file tail [lindex $liberty_files 0]] in $::env(SDF_OUT)"

# The AHB port budgets count from the mean hclk arrival at the registers,
# which a simulation of the SDF needs as its reference edge
set arrival [mean_register_latency hclk]
if {$arrival <= 0.0} {
  error "No hclk arrival at the registers"
}
set channel [open $::env(SDF_OUT).hclk w]
puts $channel [format %.4f $arrival]
close $channel
puts "SDF: mean hclk arrival at the registers [format %.4f $arrival] ns, in $::env(SDF_OUT).hclk"
