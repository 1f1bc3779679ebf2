Runs
====

Each row is a run that decided something. Slack is at SS for setup and at the corner named for hold; a blank
cell is a figure that the run did not measure. Overflow counts global-route edges over their adjusted capacity
that still had free tracks; the detailed router closed them. DRC is the router's violation count after detailed
route, and area the standard-cell area. ``runs.csv`` holds the same table.

=============  ================================================  =========  ================  ===========  ===============  ========  =====  =========
level          run                                               stage      WNS (ps)          TNS (ps)     hold (ps)        overflow  DRC    area um2
=============  ================================================  =========  ================  ===========  ===============  ========  =====  =========
olu_bank       first synthesis and placement                     place      +4.8              0                                              1,914.6
olu_bank       first sign-off, rst_n unregistered                sign-off   -15.0                                           0         0
olu_bank       second sign-off, 65/35 scan_en split              sign-off   -35.6 (shift)     -4,230       +13.0 (FF)       1 edge    0
olu_bank       third sign-off: SIGNOFF PASS                      sign-off   +49.0             0            +12.9 (FF)       5 edges   0      2,454.8
goby_olu       first placement                                   place      +25.8             0                                              4,116
goby_olu       routed, padded clock trunk                        route      +100 (func)       0            -339 (shift)     9 edges   0
goby_olu       first sign-off                                    sign-off   +100 (func)       0            -47.8 (shift)    9 edges   0
goby_olu       shift-hold ECO on the routed database             ECO        +76.3 (shift)     0            +2.9             9 edges   0
goby_olu       second sign-off: SIGNOFF PASS                     sign-off   +76.3 (shift)     0            +2.9             9 edges   0      7,303.9
goby_olu       divider clock mux, RTL mux alone (run r1)         ECO        +44.5 (shift)     0            +8.9 (shift)     0         0
goby_olu       SLVT clock muxes, all-mode hold repair (r4)       sign-off   +59.2             0            +10.6            0         0      7,265.6
olu_bank       release run 1 (``5874e9a``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 1 (``5874e9a``): SIGNOFF PASS         sign-off   +85.6             0            +10.8 (FF)       0         0      7,340.1
olu_bank       release run 2 (``dc23bb5``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 2 (``dc23bb5``): SIGNOFF PASS         sign-off   +85.6             0            +10.8 (FF)       0         0      7,340.1
goby_olu_r2    revision 2 ECO, patch straight to the leaves      ECO        -17.5             0            +1.7 (FF)        0         0
olu_bank       release run 3 (``c2fc24c``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 3 (``c2fc24c``): SIGNOFF PASS         sign-off   +85.6             0            +10.8 (FF)       0         0      7,340.1
goby_olu_r2    release run 3 (``c2fc24c``): SIGNOFF PASS         sign-off   +85.2             0            +10.5 (FF)       0         0      7,336.0
goby_olu       b0: release 1.1's flow on revision 2's RTL        slack      +59.7 (shift)     0            +4.95 (FF)       9 edges
goby_olu       r1: restitch, shared padding, derived margins     sign-off   +57.3             0            +11.3 (FF)       3 edges   0      5,968.0
olu_bank       release run 4 (``a309e1b``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 4 (``a309e1b``): SIGNOFF PASS         sign-off   +68.8             0            +10.6 (FF)       3 edges   0      5,982.6
olu_bank       release run 5 (``38f83e0``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 5 (``38f83e0``): SIGNOFF PASS         sign-off   +84.7             0            +9.7 (FF)                  0      5,911.3
olu_bank       release run 6 (``e84dcdf``): SIGNOFF PASS         sign-off   +49.0             0            +12.9 (FF)       0         0      2,454.8
goby_olu       release run 6 (``e84dcdf``): SIGNOFF PASS         sign-off   +84.7             0            +9.7 (FF)                  0      5,911.3
olu_bank       spare islands, first plan (cover 28.3 um)         place
goby_olu       spare islands, 55 (cover 27.4 um)                 place
olu_bank       release run 7 (``dd482f5``): SIGNOFF PASS         sign-off   +55.0             0            +12.2 (FF)       3 edges   0      2,481.9
goby_olu       release run 7 (``dd482f5``): SIGNOFF PASS         sign-off   +117.3            0            +10.2 (FF)                 0      6,080.3
olu_bank       release run 8 (``e5f0fad``): SIGNOFF PASS         sign-off   +55.0             0            +12.2 (FF)       3 edges   0      2,481.9
goby_olu       release run 8 (``e5f0fad``): SIGNOFF PASS         sign-off   +117.3            0            +10.2 (FF)                 0      6,080.3
goby_olu_r3    revision 3, first sign-off: tie-high added        sign-off   +117.3            0            +10.2 (FF)                 0      6,080.3
olu_bank       release run 9 (``6ef94eb``): SIGNOFF PASS         sign-off   +55.0             0            +12.2 (FF)       3 edges   0      2,481.9
goby_olu       release run 9 (``6ef94eb``): SIGNOFF PASS         sign-off   +117.3            0            +10.2 (FF)                 0      6,080.3
goby_olu_r3    release run 9 (``6ef94eb``): SIGNOFF PASS         sign-off   +117.3            0            +10.2 (FF)       0         0      6,080.3
olu_bank       port mends: eight lookup credits                  place
goby_olu       port mends: partition at 53%, 44 pins shut in     grt
olu_bank       port mends: seven credits, binary pointer         slack      +36.4 (func)      0            +13.2 (FF)
olu_bank       port mends: one-hot write select (goal: area)     sign-off   +45.3 (shift)     0            +13.3 (FF)                 0      2,590.6
olu_bank_1ghz  port mends: first sign-off (goal: power)          sign-off   +28.2 (func)      0            +13.2 (FF)                 0      2,607.3
goby_olu_1ghz  port mends: restitch stops at CKINVDCx20          cts
goby_olu_1ghz  port mends: recovery over 60 ps, 230.730 mW       slack      +31.0             0            +8.6 (FF)
goby_olu_1ghz  port mends: recovery over 40 ps, hold ECO         eco
olu_bank       make signoff (6ae2033): SIGNOFF PASS              sign-off   +45.3             0            +13.3 (FF)                 0      2,590.6
goby_olu       make signoff (6ae2033): SIGNOFF PASS              sign-off   +94.5             0            +11.5 (FF)                 0      6,166.1
olu_bank_1ghz  make signoff (6ae2033): SIGNOFF PASS              sign-off   +28.2             0            +13.2 (FF)                 0      2,607.3
goby_olu_1ghz  make signoff (6ae2033): OPEN, power 2 uW          sign-off   +31.0             0            +8.6 (FF)                  0      6,099.2
olu_bank       one-hot read pointer, 6ae2033's flow (goals)      slack      +36.5 (shift)     0            +13.3 (FF)                        2,629.1
olu_bank       delay cells for hold, SLVT swap after route       slack      +46.5 (shift)     0            +11.4 (FF)                        2,611.3
goby_olu_1ghz  one-hot pointer: hold ECO moved 68 cells          eco
goby_olu_1ghz  restitch stops at a load buffer (FLW-0301)        cts
olu_bank       make signoff (4489f73): SIGNOFF PASS              sign-off   +46.5             0            +11.4 (FF)                 0      2,611.3
goby_olu       make signoff (4489f73): SIGNOFF PASS              sign-off   +93.1             0            +8.4 (FF)                  0      6,163.5
olu_bank_1ghz  make signoff (4489f73): SIGNOFF PASS              sign-off   +36.2             0            +11.6 (FF)                 0      2,562.8
goby_olu_1ghz  make signoff (4489f73): SIGNOFF PASS              sign-off   +27.1             0            +10.4 (FF)                 0      6,165.0
=============  ================================================  =========  ================  ===========  ===============  ========  =====  =========

Records
-------

- Partition: ``olu_bank/synth_first.rst``, ``floorplan_first.rst``, ``place_scan_enable_tree.rst``,
  ``clock_tree.rst``, ``route.rst``, ``equivalence.rst``, ``signoff_first.rst`` and the report excerpt
  ``olu_bank/signoff/summary.txt``.
- Top: ``goby_olu/synth_first.rst``, ``floorplan_die.rst``, ``grid_first.rst``, ``place_first.rst``,
  ``spine_route.rst``, ``scan_top.rst``, ``clock_trunk.rst``, ``route_final.rst``, ``timing_signoff.rst``,
  ``eco_shift_hold.rst``, ``group0_skew.rst``, ``shift_hold_flow.rst``, ``shift_ir.rst``, ``views.rst`` and the report excerpts
  ``goby_olu/signoff/summary.txt`` and ``shift_ir.txt``.
- Revision 2 of the top (release 1.1): ``goby_olu/eco_revision2.rst`` and the report excerpts
  ``goby_olu_r2/signoff/summary.txt`` and ``shift_ir.txt``.
- Release 1.2 of the top: ``goby_olu/hold_recovery.rst``. Run r1 failed sign-off on port skew at the AXI
  divider, which the restitch had put at the end of a chain; the record gives the cause and the fix. Release run 6
  was the release, and release run 5 gave the same figures, but its hand-off stopped at the views' check
  (``goby_olu/views.rst``).
- Release 1.3 of both levels: ``spare_cells.rst`` (the spare islands, their count and reach, and the figures
  before and after), and ``goby_olu/views.rst`` for the views' check that stopped release run 7's hand-off. The
  report excerpts under ``goby_olu/signoff`` and ``olu_bank/signoff`` and the pictures ``spares.png`` of each
  level are from release run 8, the release.
- Release 1.4, revision 3 of the top: ``goby_olu/eco_revision3.rst`` (the metal-only fix with the spares, its
  timing before and after, each new connection and the sign-off figures) and the report excerpts under
  ``goby_olu_r3/signoff``, from release run 9. The review of release 1.3 is answered in
  ``goby_olu/flat_setup.rst`` and ``goby_olu/scan_enable_tree.rst``.
- Release 1.5, the 1 GHz grade: ``olu_bank_1ghz/closure.rst`` and ``goby_olu_1ghz/closure.rst`` (the grade's
  layouts, their power and the settings that they took), ``goby_olu_1ghz/release14_at_1ghz.rst`` (release 1.4
  timed at the grade's constraints), ``goby_olu_1ghz/spare_slack.rst`` (the slack a metal-only fix needs and the
  share of endpoints that keep it), ``goby_olu_1ghz/digests.rst`` (the 900 MHz digests and their failing case),
  the pictures ``routed.png`` of both grade levels, and the report excerpts under ``olu_bank_1ghz/signoff`` and
  ``goby_olu_1ghz/signoff``, from release run 10. The review of release 1.4 is answered in
  ``goby_olu/extraction_gap.rst``, ``goby_olu/netlist_simulators.rst`` and ``goby_olu_r3/view_arcs.rst``.
- The three port mends, on main: ``goby_olu/port_mends.rst`` (the faults before and after, the credits, both
  grades' layouts, the one-hot read pointer's layout and goals, and the tests added). The report excerpts under
  ``olu_bank/signoff``, ``goby_olu/signoff``, ``olu_bank_1ghz/signoff`` and ``goby_olu_1ghz/signoff`` and the
  pictures ``routed.png`` of all four are from the ``make signoff`` at ``4489f73``.
- The project's own checks: ``checks.rst``.
- Testbench: ``mutants.rst``.
- ``signoff.csv`` is written by ``signoff run --record`` (``make signoff``) and holds the main figures of the last passing run of
  each configuration of main, revision 3's ``goby_olu_r3`` among them. Release 1.1's top was signed off under the configuration ``goby_olu_r2``, which main no longer has.
  Its rows were taken out. They stay in ``signoff.csv`` at commit ``1fc6b18``, which recorded release 1.1's figures, and
  the excerpts stay under ``goby_olu_r2/signoff``.
