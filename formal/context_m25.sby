# Mutant 25: ras_context.ready_next_ok never reset
[tasks]
proof
bad

[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang kayagum_pkg.sv clock_gate.sv cell_models.sv ras_context.sv context_m25.sv --top context_m25
hierarchy -top context_m25

# RTL checks of the neighbours' contract stay out
chformal -remove t:$check a:src=context_m25.sv* %d

# The mutation, as sign-off made it: the reset input tied off
cd context_m25
connect -port $driver$mutant.ready_next_ok ALOAD 1'1

# Bad input: the list flag is not reset in the mutant either
bad: connect -port $driver$mutant.ready_nonempty ALOAD 1'1
cd
prep -top context_m25

[files]
rtl/kayagum_pkg.sv
rtl/clock_gate.sv
rtl/ras_context.sv
formal/cell_models.sv
formal/formal_clock.v
formal/context_m25.sv
