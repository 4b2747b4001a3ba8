cts-20: tree builder settings on place-17
=========================================

Four tree builds of place-17's repaired placement at SS, 4 threads, without
repair and with the dividers left where the builder puts them, measured the
arrival at the 21,324 clk_core sinks (registers and macro clock pins, divider
flops left out) on placement wires with the SDC's late derate:

========================================  ======  ======  =====  ======  =======  =========
settings                                  min     median  p99    max     clock    hold ends
                                          (ps)    (ps)    (ps)   (ps)    buffers  under 15 ps
========================================  ======  ======  =====  ======  =======  =========
flow's settings                           372.7   393.4   421.0  476.4   4,605    4,161
clusters of 30 within 60 um               372.1   393.4   415.3  461.8   3,603    4,106
-balance_levels                           372.7   393.4   421.0  476.4   4,605    4,161
SLVT core root mux                        363.9   384.5   412.2  467.5   4,605    4,174
both                                      363.3   384.6   406.4  452.9   3,603    4,114
========================================  ======  ======  =====  ======  =======  =========

Between the first and the ninety-ninth percentile the core sinks lie within
43 ps, so the skew that the clock-target script reports comes from a few
late pins, the macros' clock pins among them. -balance_levels changes
nothing. Larger clusters drop a fifth of the clock buffers and barely move
the arrivals.

The clock path of the median sink (u_align.s5_file_sample_q[15], early
derate) shows where the insertion goes::

    34.2   975.4 ^ clk_core (in)
    26.9  1002.2 ^ wire14032/Y (BUFx6f_ASAP7_75t_SL)
    37.7  1040.0 ^ u_clocks.u_core_mux.u_gate/Y (AO22x2_ASAP7_75t_SL)
    23.0  1063.0 ^ delaybuf_52_clk_core/Y (BUFx12_ASAP7_75t_SL)
    18.7  1081.6 ^ delaybuf_53_clk_core/Y (BUFx12_ASAP7_75t_SL)
    18.7  1100.4 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_SL)
    ...   six levels of BUFx8 and BUFx12, 29 to 34 ps each
    33.0  1276.7 ^ clkbuf_leaf_234_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)

The root mux sits at the core's centre, 120 um from the clk_core pin, and the
way there costs 99 ps before the tree starts. The two delay buffers (42 ps)
balance the ungated registers against the 355 clock gates' own tree. Neither
setting tried here reaches the 350 ps target, and none was taken into the
flow. The next tree should shorten the trunk from the pin and the clock
gates' tree, so that the delay buffers go.
