# Mutant 16: slot_classify.cl_returned never reset
[tasks]
proof
bad
raw

[options]
proof: mode prove
bad: mode prove
raw: mode bmc
depth 4

[engines]
smtbmc yices

[script]
proof: read_slang kayagum_pkg.sv slot_classify.sv classify_m16.sv --top classify_m16
bad: read_slang kayagum_pkg.sv slot_classify.sv classify_m16.sv --top classify_m16
raw: read_slang -DRAW_RETURNED kayagum_pkg.sv slot_classify.sv classify_m16.sv --top classify_m16
hierarchy -top classify_m16

# RTL checks of the input contract stay out
chformal -remove t:$check a:src=classify_m16.sv* %d

# The mutation, as sign-off made it: the reset input tied off
cd classify_m16
connect -port $driver$mutant.cl_returned ALOAD 1'1

# Bad input: cl_start leaves reset at 1 in both copies
bad: connect -port $driver$original.cl_start AD 1'1
bad: connect -port $driver$mutant.cl_start AD 1'1
cd
prep -top classify_m16

[files]
rtl/kayagum_pkg.sv
rtl/slot_classify.sv
formal/classify_m16.sv
