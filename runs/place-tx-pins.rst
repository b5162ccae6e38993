place-tx-pins: transmit pins by the inner corner
================================================

The first placed picture showed the transmit output registers strung along
the whole vertical notch edge. The 129 tx pins were spread evenly from the
clock pins by the inner corner down to the bottom of the edge, 10.5 um
apart, and the placer pulled the tx_data flops of slot_access after them,
1,020 um down the edge, away from the slot access logic by the corner.
Every such flop also needs its own ring_clk branch down there.

The tx pins now sit 5 um apart directly below the clock pins (the setting
``tx_pin_pitch_um``), so the block of pins and its registers end about
640 um below the corner. Both runs used the same netlist and the same
settings otherwise.

==================================  ==============  =================
                                    Spread (1)      By the corner (2)
==================================  ==============  =================
tx pin pitch                        10.47 um        5.0 um
tx_data flops, extent along edge    1,020 um        645 um
ring_clk WNS                        +0.906 ns       +1.025 ns
hclk WNS                            +4.317 ns       +4.076 ns
port_clk WNS                        +3.775 ns       +3.636 ns
rx_clk WNS                          +7.385 ns       +7.378 ns
Global route overflow               0               0
Tightest gcell                      106%            117%
Die area above 100%                 0.0%            0.2%
==================================  ==============  =================

The tightest gcell lies at the south-west corner of u_seg_link in both
runs, where that macro's write port pins meet the logic around the inner
corner, and the closer tx block makes it a little worse. It is a global
placement estimate without the clock trees, and detailed routing was not
run. Hold at the tx outputs (0.5 ns for the serializer) is not judged
before the trees exist.
