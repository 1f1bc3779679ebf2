Sign-off timing of the routed top
=================================

The routed top was timed with the partition's hand-off views, each Liberty file read at its own corner, by::

    signoff run signoff/goby_olu.toml --only slack,electrical,clocks,parasitics,corners --out build/goby_olu/signoff_timing

It ran on ``build/goby_olu/final/goby_olu.def`` of the latest run and the partition views of 05:42 (hashes in
``build/goby_olu/snapshots/final10/inputs.sha256``). The flow repairs hold at both corners in one session
(``CORNERS = slow fast``, 10 ps of hold margin). Sign-off times one corner at a time.

Result
------

::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        51 of 54 items passed
            fail hold/shift/SS: -0.33878 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 96 of 29960 endpoints miss
            fail hold/shift/TT: -0.27394 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 96 of 29960 endpoints miss
            fail hold/shift/FF: -0.24169 ns (at least 0), scan_in[98] to u_bank6/scan_in[2]; 96 of 29960 endpoints miss
    PASS  corners      14 of 14 items passed
    PASS  clocks       18 of 18 items passed

========  =======  ===========  ==========  ================================================================
mode      corner   setup (ps)   hold (ps)   worst setup path
========  =======  ===========  ==========  ================================================================
func      SS       +100.0       +34.0       ``launch_ready`` to ``u_repacker.fill[4]``
func      TT       +225.7       +25.2       ``rel_valid[1]`` to ``u_router.release_event[1]``
func      FF       +277.2       +11.5       ``rel_valid[1]`` to ``u_router.release_event[1]``
shift     SS       +407.8       -338.8      ``u_xbar.lookup_valid[2]`` to ``u_bank2/lookup_valid``
shift     FF       +672.5       -241.7      ``scan_en`` to a clock gate's SE
capture   SS       +7,003.1     +3.7        ``scan_in[10]`` to ``u_bank0/scan_in[10]``
capture   FF       +7,356.7     +4.2        ``scan_in[14]`` to ``u_bank0/scan_in[14]``
========  =======  ===========  ==========  ================================================================

Output ports meet hold in every mode, the forwarded clock included (``axi_clk_out`` +5.8 ps at FF in shift and
capture). The register-to-register worst setup in ``func`` at SS is a partition output,
``u_bank1`` to ``u_csr.drop_found_release[37]`` at +118.3 ps. Clock slew at the typical corner is 28.1 ps against
60 ps. In ``func`` and capture every port register lies within 26 ps of its clock's mean arrival.

Causes and fixes
----------------

The worst ``func`` paths are all input ports: ``launch_ready``, ``frag_valid`` and ``rel_valid`` into the repacker
and the intake and router clock gates, whose input delays take half or more of the period.

The shift hold misses are the 96 chain inputs of the partitions of groups 1 to 3 (``u_bank2`` to ``u_bank7``). The
shift constraints give each chain's ports the mean clock arrival of its group's registers. Groups 1 to 3 have no
register at the top, so for them the helper falls back to the bare clock, and ``scan_in`` is taken to change right
at the port's edge while the partition's clock pin sees that edge some 480 ps later::

     3.7500 ^ input external delay
     3.8248 ^ u_bank7/scan_in[2] (olu_bank)          data arrival
     4.2306 ^ u_bank7/clk (olu_bank)                 after the group 3 mux and trunk
    -0.4588   slack (VIOLATED)

Group 0's chains, whose ports count from the mean of the top's registers, meet hold. This is a matter of the shift
constraints, which the top's layout cannot mend without some 500 ps on each of those inputs, far beyond their
``func`` budget. The constraints would need to count those ports from the partitions' clock pins.

Six earlier misses were mended in the layout, between runs on the same flow:

=========================================================  ====================  ====================
miss                                                       before                after
=========================================================  ====================  ====================
``clk`` port with no buffer ahead of the clock muxes       electrical fail       buffer at the port
``s_axi_wdata[9]`` buffer taken out by timing repair       electrical fail       port buffers kept
``axi_clk_out`` output hold in shift and capture (SS)      -105.8 ps             +32.6 ps
capture hold into partitions of groups 1 to 3 (FF)         -22.6 ps              met
capture hold into the AXI registers (SS)                   -8.4 ps               +3.7 ps
divider to next scan link, flow's hold at SS after tree    -178.6 ps             met
=========================================================  ====================  ====================

The forwarded clock and the AXI registers had run 100 ps ahead of the rest in the scan modes, because there the
AXI clock mux bypasses the divider. The mux's scan input now takes the divider's tap through padding that is set in
capture, and the port lags the AXI registers by 70 ps. The capture misses into the later groups came from their
shift mux, which group 0 did not pass until a matching AO22 was put ahead of its mode mux.

What was not checked
--------------------

- The partitions are timed by their Liberty views, not flat. Hold inside a partition, and the partition's clock
  latency as the top's padding assumed it (170 ps at SS, 105 ps at FF), were not checked against the partition's
  own netlist and parasitics.
- Sign-off's ``clock_skew_ns`` reads 0.236 ns: in shift the AXI clock divider's clock pin is 220 ps ahead of the
  mean, because in ``func`` that pin must lead the AXI registers by the divider's own delay. The clocks check
  allows 500 ps there and passes. The specification's 100 ps within a shift group was not measured here. The
  project's clock measurement later read 237.1 ps in group 0, and the divider got a clock mux of its own (record
  of the skew within shift group 0).
- The hold margin left in capture is 3.7 ps, on ``s_axi_awaddr`` into the AXI registers.
- No whole sign-off run was made.
