# Mutants 27 and 93: seg_writer's finish stage asking for its own number
[tasks]
m27
m93

[options]
mode bmc
depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
read_slang kayagum_pkg.sv clock_gate.sv cell_models.sv seg_writer.sv seg_writer_miter.sv --top seg_writer_miter
hierarchy -top seg_writer_miter
chformal -remove t:$check a:src=seg_writer_miter.sv* %d

# 27: fin_dest[0] stuck at 0 in the finish stage's input of want_index
m27: select -assert-count 1 w:mutant.want_index %ci3 t:$mux %i a:src=seg_writer.sv:220.* %i
m27: rename -enumerate -pattern mutant.want_mux% w:mutant.want_index %ci3 t:$mux %i
m27: cd seg_writer_miter
m27: add -wire mutant.want_fin 7
m27: connect -set mutant.want_fin[6:3] mutant.fin_dest[4:1]
m27: connect -set mutant.want_fin[2] 1'0
m27: connect -set mutant.want_fin[1:0] mutant.fin_class
m27: connect -port mutant.want_mux0 B mutant.want_fin

# 93: issue_fin stuck at 0
m93: cd seg_writer_miter
m93: connect -unset mutant.issue_fin
m93: connect -set mutant.issue_fin 1'0

cd
prep -top seg_writer_miter

[files]
rtl/kayagum_pkg.sv
rtl/clock_gate.sv
rtl/seg_writer.sv
formal/cell_models.sv
formal/formal_clock.v
formal/seg_writer_miter.sv
