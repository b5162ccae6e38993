# Mutants 27 and 93 act only while seg_writer.fin_wants is set
[tasks]
port: no_port_reset
prompt: prompt_answer
reach
port_cover: no_port_reset
prompt_cover: prompt_answer

[options]
port: mode prove
prompt: mode prove
reach: mode bmc
port_cover: mode cover
prompt_cover: mode cover
port: depth 12
prompt: depth 12
reach: depth 30
port_cover: depth 30
prompt_cover: depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
no_port_reset: read_slang -DNO_INGRESS_RESET kayagum_pkg.sv clock_gate.sv cell_models.sv seg_writer.sv seg_writer_fin.sv --top seg_writer_fin
prompt_answer: read_slang -DPROMPT_ANSWER kayagum_pkg.sv clock_gate.sv cell_models.sv seg_writer.sv seg_writer_fin.sv --top seg_writer_fin
reach: read_slang kayagum_pkg.sv clock_gate.sv cell_models.sv seg_writer.sv seg_writer_fin.sv --top seg_writer_fin
hierarchy -top seg_writer_fin
chformal -remove t:$check a:src=seg_writer_fin.sv* %d
prep -top seg_writer_fin

[files]
rtl/kayagum_pkg.sv
rtl/clock_gate.sv
rtl/seg_writer.sv
formal/cell_models.sv
formal/formal_clock.v
formal/seg_writer_fin.sv
