The project's own checks on the final netlists
==============================================

These checks cover what the sign-off command does not measure. Each prints its figures as ``FIGURE`` lines and
ends with ``PASS`` or ``FAIL``; ``make checks`` runs them all. The figures below are from the final databases of
commit ``1d934c5`` (the partition's routed database and the top's, after its shift-hold ECO), except the clock
measurement, which ran on the top's routed database before the ECO. The ECO adds delay cells on 84 scan input
nets and touches no clock net.

Results
-------

=========================================  ==================================================  ======
check                                      figures                                             result
=========================================  ==================================================  ======
chain tables, partition                    16 chains of 233 to 234 flops, 3,742 flops          PASS
chain tables, top with eight partitions    169 chains of 233 to 234 flops, 39,505 flops, none  PASS
                                           outside a chain, groups 0 to 3 hold 73, 32, 32, 32
shift simulation, partition alone          16 chains, 715 cycles, 3,972 bits compared          PASS
shift simulation, top and partitions       169 chains, 715 cycles, 41,994 bits compared,       PASS
                                           capture changed 19,846 bits
four-state reset simulation (RTL)          both resets at power-up, then two core resets       PASS
                                           alone with a read held; 471 cycles watched after
                                           both, AXI handshakes 0 in all 471 reset cycles,
                                           6 changes of the AXI port enable, 0 misses
flat timing, func                          setup +72.0 ps SS, hold +32.4 ps SS, +13.5 ps FF    PASS
flat timing, shift                         setup +84.7 ps SS, hold +4.1 ps SS, +1.9 ps FF      PASS
flat timing, capture                       setup +2,628 ps SS, hold +6.5 ps SS, +3.8 ps FF     PASS
insertion delay, flat                      522.5 ps at SS, 328.0 ps at FF (limit 595)          PASS
core skew, flat                            34.5 ps at SS, 37.3 ps at FF (limit 100)            PASS
skew in each shift group                   group 0: 237.1 ps SS, 150.2 ps FF; groups 1 to 3:   FAIL
                                           17.5 ps SS, 11.7 ps FF (limit 100)
spacing of the group edges in shift        1,152 ps at SS, 1,192 ps at FF (at least 1,000)     PASS
Vt mix                                     partition SLVT 9.5%, top 10.7%, no LVT              PASS
chain balance                              spread 0.43%, longest 234                           PASS
partition utilization at floorplan         53.06%                                              PASS
channel widths                             six channels, 9.72 um each (at most 10)             PASS
=========================================  ==================================================  ======

Shift group 0
-------------

Group 0 holds the top's own registers, the AXI clock divider and the AXI registers, and the two partitions of
column 0. In functional mode the AXI registers are clocked through the divider and the AXI clock mux, and the
trunk pads them to the mean of the others. In the scan modes the divider is a plain scan register and the mux
takes the divider's tap through matching stages, but the divider's own clock pin still leads the core registers
by about 220 ps at SS. That spread is the 237.1 ps. The fix is in the clock structure: give the divider flop a
tap padded like the core registers' in the scan modes, or clock it from the group 0 mux through a balance stage.
It is listed in ``signoff/pending``.

The four-state row is from the RTL of commit ``1c5f66a`` (``make checks-reset``). The AXI handshake outputs are
judged from the sixth edge that samples ``rst_n`` low to the third that samples it high, and at every cycle while
``s_axi_aresetn`` is low after both resets, and the check asserts that the AXI port enable never changes one core
cycle before a rising edge of the AXI clock. On the RTL before commit ``9db7b06`` it failed with two misses, the
five outputs unknown in the two cycles before the first AXI edge after both resets::

  MISS cycle 163, 3 edges after the core reset, s_axi_aresetn low: AXI handshakes xxxxx
  MISS cycle 164, 4 edges after the core reset, s_axi_aresetn low: AXI handshakes xxxxx

Each check was seen to fail once on a bad input: a partition netlist with one chain link rewired, missing views,
the small bad inputs under ``tests/cases/checks/``, and for the four-state check two RTL copies
(``make checks-reset-broken``). Without the gating of the AXI outputs it reports 475 misses, and with the port
enable loaded on every edge it reports the enable changing one core cycle before an AXI rising edge (cycles 172
and 204).
