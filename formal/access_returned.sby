# Mutant 16, consumer side: slot_access reads cl_returned only with cl_start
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
proof: read_slang kayagum_pkg.sv clock_gate.sv cell_models.sv slot_access.sv access_returned.sv --top access_returned
# Bad input: cl_returned may differ at a cl_start outside word 0
bad: read_slang -DUNQUALIFIED kayagum_pkg.sv clock_gate.sv cell_models.sv slot_access.sv access_returned.sv --top access_returned
hierarchy -top access_returned

# RTL checks of the classify contract stay out
chformal -remove t:$check a:src=access_returned.sv* %d
prep -top access_returned

[files]
rtl/kayagum_pkg.sv
rtl/clock_gate.sv
rtl/slot_access.sv
formal/cell_models.sv
formal/formal_clock.v
formal/access_returned.sv
