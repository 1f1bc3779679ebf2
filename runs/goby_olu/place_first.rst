First placement of the top
==========================

``make top-place`` places the top's own cells around the eight FIRM partitions and times the result at the slow
corner with ideal clocks, the flow constraints' 5% derates and 33.3 ps of setup uncertainty, and placement
parasitics. Paths that end at a partition pin or start at a partition's clock are timed against the budget view of
the abstract (388.8 ps inside the partition) and reported in their own groups. The target is a worst slack no worse
than -55 ps, 5% of the period.

=======================================  ==========  ==========  ==========  ===========  ===========
run                                      worst (ps)  TNS (ps)    top own     into parts   from parts
=======================================  ==========  ==========  ==========  ===========  ===========
A: stand-in abstract, scan_en at corner  -9.3        -11.4       +46.1       -9.3         +115.3
B: preliminary abstract, same pins       -45.9       -45.9       +74.4       -45.9        +177.5
C: as B, scan_en at the south middle     +104.4      0.0         +104.4      +105.4       +114.3
D: as C, later RTL and abstract          +22.5       0.0         +62.0       +22.5        +145.4
E: as D, later RTL                       +58.0       0.0         +83.2       +58.0        +166.4
F: as E, later RTL and abstract          +14.5       0.0         +21.8       +14.5        +111.4
G: as F, later RTL                       -10.9       -10.9       +119.1      -10.9        +88.5
H: as G, later RTL and abstract          +25.8       0.0         +105.2      +25.8        +61.0
=======================================  ==========  ==========  ==========  ===========  ===========

Every run stayed inside the target, and the misses of runs A, B and G were not logic. In A, ``scan_in[127]`` ran from the north channel between columns 2 and 3 down
to ``u_bank7``'s pins through six buffers. In B, ``scan_en`` ran from the southwest corner the whole length of the
spine to ``u_bank7``::

    377.7  377.7 ^ input external delay
    123.0  724.7 ^ load_slew6280/Y (BUFx2_ASAP7_75t_R)
    10.2  734.8 ^ u_bank7/scan_en (olu_bank)
    -45.9   slack (VIOLATED)

The flow constraints leave ``scan_en`` free with a 377.7 ps input delay, and it reaches every partition as well as
the clock muxes in the west strip. Its pin was moved from the corner to the south edge over the middle channel,
which halves the longest distance, and run C met by 105 ps there.

Run F, read in full::

    worst slack max 14.5
    tns max 0.0
    group clk              worst slack 21.8
    group into_partitions  worst slack 14.5
    group from_partitions  worst slack 111.4

Its worst path is ``scan_en`` to ``u_bank1``, wire and buffers only. The top's own worst there is ``rst_n`` to
``u_repacker.launch_valid`` at +21.8 ps: the RTL takes the reset at the port into the launch register, so that
``launch_valid`` falls in the first cycle of a reset, and the wire runs from the reset pin at the southwest corner
to the east cap, 555 ps into the cycle. In run G the same path had +225 ps, and run G's miss of 10.9 ps was again
``scan_en``, to ``u_bank6``. From run C on, the paths from scan ports moved by up to 115 ps with small changes of RTL
and abstract, because they are nothing but wire from a pin to a partition pin and their slack follows where the
placer puts their buffers.

Run H is the last one (``build/goby_olu/placed.def``, the picture ``placed.png``). Its worst is ``scan_in[84]`` to
``u_bank5`` at +25.8 ps, and its own worst is the rank sum of the gather, ``u_repacker.fill[0]`` to
``u_gather.rank[18]`` at +105.2 ps, which also takes ``wake_valid`` from the partitions (+61.0 ps). Utilization is 73%
of the die with the partitions counted.

Sign-off's early run on run F's DEF (``signoff run signoff/goby_olu.toml --early build/goby_olu/placed.def``, with
its own output folder) passed everything that it judges::

    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 111 s
    PASS  constrained  16 of 16 items passed, 113 s
    PASS  sdc          33 of 33 items passed, 118 s
    SIGNOFF PARTIAL goby_olu (not signed off): 5 passed

It noted that the partition has no Liberty at its configured path yet, so paths into and out of the partitions were
not judged there, and that 128 scan pins have no driver until the chains are stitched. An earlier early run, on the
placement between runs E and F, failed ``sdc`` on port budgets that the limits did not yet give (``rst_n`` and the
scan ports in func, every port in shift and capture). The constraints and limits have changed since.

These figures rest on a preliminary abstract and a budget view, so they are estimates. Not done: the clock tree
(every tap padded to about 500 ps, which moves the port paths), hold, the fast corner, and scan stitching at the
top.
