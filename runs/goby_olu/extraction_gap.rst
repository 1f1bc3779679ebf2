Extraction gap between the layout flow and sign-off
===================================================

The flat timing check used to time both levels with the SPEF that the layout flow writes in its final report
stage. For the partition that SPEF carries 14.58 pF of wire capacitance against the 13.12 pF that sign-off
extracts from the same layout, and the record "Flat setup against the partition's sign-off" showed that this
alone puts the flat func setup at SS 14 ps below the partition's own sign-off. We found the cause in the extractor
itself. The flat check and the clock check now time each level with its sign-off run's extraction and show the
flow's figure beside it, and release 1.4's flat figures are restated here. No layout was changed.

Runs named here:

- release run 9 at ``6ef94eb``, with release 1.3's partition and top, revision 3's top and the sign-off runs of
  all three. The figures were taken from the development build, whose final DEF, netlists and flow SPEF files have
  the same SHA-256 digests as the release run's. Its sign-off SPEF files differ from the release run's in the
  ``*DATE`` line alone.
- scratch extractions of the partition's final DEF (``build/olu_bank/final/olu_bank.def``) and the top's, in the
  layout tool and in OpenROAD, at 4 threads.

Cause
-----

The flow's final report stage and sign-off run the same command on the same layout, with the same rules and the
same options. Only the extractor differs.

=================================  ==================================  ==================================
item                               layout flow, final report           sign-off, ``parasitics/SS.tcl``
=================================  ==================================  ==================================
extractor                          the layout tool's own               OpenROAD's OpenRCX
layout read                        the routed database (6_1_fill)      the final DEF
rules                              the platform's rcx_patterns.rules   the same file
model of the rules                 0, the only one in the file         0
coupling threshold                 0.1 fF (default)                    0.1 fF (default)
context depth, coupling reach      5 layers, 10 tracks (defaults)      5 layers, 10 tracks (defaults)
=================================  ==================================  ==================================

The layout tool runs every stage of the flow, this one included (see the Tools document). ORFS hands the final
extraction nothing of ours but ``RCX_RULES``, and ours is the platform's. The ``set_layer_rc`` and
``set_wire_rc`` settings of the platform and of our hooks feed estimates only. The flow's SPEF was written in a
session that had sourced the platform's ``setRC.tcl``, and a re-extraction of the final DEF without it gives the
same total to the last digit.

Re-extracting the partition's final DEF in both tools reproduces both figures:

================================================  ==========  ================================================
extraction of the partition's final DEF           total, pF   compared with
================================================  ==========  ================================================
layout tool, default options                      14.5838     the flow's SPEF, 14.5838
OpenROAD, default options, the kit's cut          13.1223     sign-off's SS.spef, equal in every line but
resistances                                                   ``*DATE``
================================================  ==========  ================================================

The whole 1.46 pF therefore lies in the extractor. The top shows the same gap. Its flow SPEF holds 92.61 pF and
sign-off's 85.17 pF (+8.7%), and the layout tool gives 92.61 pF again from the top's final DEF.

By kind
~~~~~~~

The two files split their capacitance very differently, but most of that split is bookkeeping. The layout tool
applies the 0.1 fF threshold to each coupling piece and grounds 3.2 pF of coupling that OpenRCX keeps. Grounding
leaves the total as it is, and the timer grounds coupling anyway. With the threshold at 0 in both tools the
coupling agrees within 6%, and the gap is in the ground capacitance.

=============================  =========  ==========  ==============
partition, pF                  flow       sign-off    difference
=============================  =========  ==========  ==============
ground, as written             11.88      7.26        +4.63
coupling, as written           2.70       5.87        -3.17
total, as written              14.58      13.12       +1.46 (+11.1%)
ground, threshold 0            8.64       7.04        +1.60 (+22.7%)
coupling, threshold 0          5.94       6.29        -0.35 (-5.6%)
total, threshold 0             14.58      13.34       +1.25 (+9.4%)
=============================  =========  ==========  ==============

Net by net the flow's total is 1.15 times sign-off's at the median (1.07 to 1.33 between the 10th and 90th
percentile). Small nets read furthest apart, 1.26 below 0.1 fF and 1.07 above 3 fF.

By layer
~~~~~~~~

SPEF carries no layers, so we fitted each net's total to its routed length on each layer and its vias of each
kind, read from the DEF (13,924 nets, r² of 0.98 for each file and 0.87 for the difference).

==========  ============  ================  ======  ===============================
layer       flow, aF/um   sign-off, aF/um   ratio   share of the 1.46 pF
==========  ============  ================  ======  ===============================
M2          178.3         150.4             1.19    +0.41 pF
M3          134.6         124.1             1.08    +0.30 pF
M4          155.7         147.1             1.06    +0.17 pF
M5          147.9         140.6             1.05    +0.12 pF
M6          142.1         148.0             0.96    -0.04 pF
V1 to V5                                            +0.40 pF, +0.41 pF of it on
                                                    V2 (12.9 against 6.4 aF a via)
per net                                             +0.12 pF
==========  ============  ================  ======  ===============================

The gap falls on the lower layers and on the V2 stacks, and the top layer of the partition (M6) has none. The
context depth shows why:

===================  ===================  ===========  ============
context depth        flow's extractor     OpenRCX      difference
===================  ===================  ===========  ============
0 (no other layer)   11.56 pF             11.07 pF     +4.4%
1                    13.67 pF             11.88 pF     +15.1%
2                    14.33 pF             12.64 pF     +13.4%
5 (default)          14.58 pF             13.12 pF     +11.1%
===================  ===================  ===========  ============

Without surrounding layers the two extractors agree within 0.49 pF. The first layer above and below adds 2.11 pF
in the flow's extractor and 0.81 pF in OpenRCX. The gap is therefore the capacitance from a wire to the crossing
metal on the adjacent layers, which the layout tool counts about 2.6 times as large as OpenRCX. M2 runs over the
cells' M1 and under M3, and M6 has nothing above it in the partition, so the layers rank as the fit shows. The
power grid is not the cause. With the special nets taken out of the DEF the two totals are 13.94 and 12.17 pF.

Whose setting it is
~~~~~~~~~~~~~~~~~~~

No variable or hook of ours causes the gap, and none can remove it. It comes from the layout tool's extractor,
which reads the kit's rules differently from OpenRCX. The one choice of ours behind it is that the final report
stage runs in the layout tool, as every stage does.

We tried the extraction options that both tools take, and the layout tool's older extraction engines, on the same
DEF. Some move the total close to sign-off's, but none correlates:

===========================================  ==========  ===========  ========================  ===============
layout tool's extraction of the partition    total, pF   to sign-off  nets over 1 fF, ratio     tag path, alone
                                                                      10th to 90th percentile
===========================================  ==========  ===========  ========================  ===============
default options (the flow's SPEF)            14.58       +11.1%       1.04 to 1.16              +52.95 ps
``-context_depth 1``                         13.67       +4.2%        0.99 to 1.08
``-cc_model 1``                              13.53       +3.1%        0.94 to 1.09
``-context_depth 2 -cc_model 1``             13.28       +1.2%        0.92 to 1.07              +77.94 ps
older engines (three of them, all equal)     13.91       +6.0%        1.02 to 1.09
sign-off's extraction                        13.12                                              +67.10 ps
===========================================  ==========  ===========  ========================  ===============

The closest total reads the tag path (``u_pipe.t2_head[2]`` to ``wdata_in[44]`` of ``g_tag[0]``) 10.8 ps more
optimistic than sign-off, and its worst path moves to ``t2_base[8]`` at +76.31 ps. An option tuned to a total
would trade a pessimistic figure for an optimistic one, so we propose none for the 1 GHz grade's flow. What does
correlate exactly is OpenRCX run on the final DEF with the kit's rules and cut resistances, which is what sign-off
runs. The path figures come from the partition timed alone in OpenSTA with ``constraints/olu_bank/func.sdc`` and
the flat check's derates, as in the earlier record.

The flat check
--------------

``make checks-flat-timing`` and ``make checks-clocks`` now read, for each level, the SPEF of its sign-off run
folder (``CHECK_BANK_SIGNOFF``, ``CHECK_TOP_SIGNOFF``), ``SS.spef`` at the slow corner and ``FF.spef`` at the fast
one. The top's folder defaults to the one named after the top's build folder, so revision 3's checks read
``signoff/goby_olu_r3``. Each session also runs once more with the flow's SPEF (``CHECK_TOP_SPEF``,
``CHECK_BANK_SPEF``), and its figures are printed with ``_flow`` in their names and in a column of their own. The
verdict and its thresholds are as before, and they read sign-off's extraction alone.

The check fails before any timing when a SPEF, a DEF or a run's ``report.json`` is missing, or when the run's
report does not list the DEF of the timed netlist with its digest among its inputs. A session fails when a SPEF
names a net that the netlist lacks. Two bad inputs were seen to fail, a copy of the partition's run folder
without ``FF.spef`` (its path is shortened to ``<copy>`` below) and revision 3's top timed against release 1.3's
run:

.. code-block:: text

   make checks-flat-timing CHECK_BANK_SIGNOFF=<copy>
   miss: <copy>/parasitics/FF.spef does not exist
   FAIL

   make checks-flat-timing CHECK_TOP_BUILD=build/goby_olu_r3 CHECK_TOP_SIGNOFF=build/signoff/goby_olu
   miss: build/signoff/goby_olu was not run on build/goby_olu_r3/final/goby_olu.def: no input goby_olu.def
   with its digest da0b6606fc851c19
   FAIL

The check now runs 12 sessions instead of 6. On release 1.3's top they took 626 s at 4 at a time, where the
release run's check took 351 s at 3.

Release 1.4's flat figures
--------------------------

Both tops were timed with release 1.3's partition. Slack in ps, with sign-off's extraction first and the flow's
SPEF after it:

=========  =======  ===========================  ===========================  ===========================
mode       corner   setup, release 1.3's top     setup, revision 3's top      hold, both tops
=========  =======  ===========================  ===========================  ===========================
func       SS       +67.10 / +52.94              +67.10 / +52.94              +37.88 / +40.01
func       FF       +289.94 / +290.14            +289.94 / +290.14            +10.16 / +14.03
shift      SS       +113.26 / +119.16            +113.26 / +119.16            +37.88 / +40.01
shift      FF       +254.90 / +261.47            +254.90 / +261.47            +10.16 / +10.57
capture    SS       +2,581.16 / +2,587.90        +2,579.55 / +2,586.13        +37.88 / +40.01
capture    FF       +2,638.87 / +2,642.52        +2,638.84 / +2,642.51        +10.16 / +14.03
=========  =======  ===========================  ===========================  ===========================

Every TNS is 0, and both tops pass. The flow's column equals the figures of release run 9's checks to the last
digit. The worst paths are the same on both tops:

==================  =============================================  =============================================
check               sign-off's extraction                          the flow's SPEF
==================  =============================================  =============================================
func setup, SS      ``u_bank0`` ``t2_head[2]`` to ``g_tag[0]``     the same
                    ``wdata_in[44]``
func setup, FF      ``rel_valid[0]`` to the ``u_router``           the same
                    ``g_port[0]`` clock gate's ``ENA``
shift setup         ``scan_en`` to the ``u_bank1``                 the same
                    ``g_link[137]`` (SS) and ``g_link[136]``
                    (FF) clock gate's ``SE``
capture setup       ``scan_clk0`` to ``axi_clk_out``               the same
hold, SS            ``u_intake`` ``g_lane[3].main_data[24]`` to    ``main_data[25]`` to ``hash_fragment[25]``
                    ``hash_fragment[24]``
hold, FF, func and  ``u_xbar`` ``spine_fragment[2]`` to            ``spine_fragment[390]`` to
capture             ``spine_fragment[258]``                        ``spine_fragment[273]`` (``SI``)
hold, FF, shift     the same                                       ``u_bank2`` ``sweep_row[1]`` to
                                                                   ``scan_out[32]``
==================  =============================================  =============================================

.. code-block:: text

   release 1.3's top, func, SS
   FLAT extraction signoff top build/signoff/goby_olu/parasitics/SS.spef partition build/signoff/olu_bank/parasitics/SS.spef
   u_bank0/u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64) 1479.38 1412.28   67.10 (MET)
   FLAT extraction flow top build/goby_olu/final/goby_olu.spef partition build/olu_bank/final/olu_bank.spef
   u_bank0/u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64) 1479.10 1426.15   52.94 (MET)

   release 1.3's top, func, FF
   u_xbar.spine_fragment[258]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  298.60  308.76   10.16 (MET)
   u_xbar.spine_fragment[273]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  300.19  314.22   14.03 (MET)

   release 1.3's top, shift, SS
   u_bank1/u_chain.g_link[137].u_link.u_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 9979.44 9866.18  113.26 (MET)
   u_bank1/u_chain.g_link[137].u_link.u_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 9978.97 9859.82  119.16 (MET)

With sign-off's extraction the func setup at SS reads +67.10 ps, the partition's own sign-off figure, and the
worst hold reads +10.16 ps at FF, where the top's sign-off reads +10.2 ps. The extraction does not move every
figure the same way. The top's clock arrives 6 to 8 ps later with sign-off's extraction. The ``scan_en`` budget is
counted from the tree, so its launch moves by 6.45 ps while the data path stays within 0.1 ps, and shift setup
falls by 5.9 ps. FF hold falls by 3.9 ps on another path. Yet the flow's SPEF holds more capacitance on the
clock nets too (4.64 against 4.19 pF on the 1,223 nets named after a clock), and the longest trunk nets agree
within 1% in capacitance and resistance. Sign-off's networks are coarser there (22 nodes on ``trunk_g0_net_1``
against 72 in the flow's), which may place the load further from the driver.

The clock check with sign-off's extraction reads as follows, with the flow's SPEF after the slash. Revision 3's
top reads the same to 0.1 ps.

=====================================  ====================  ====================
figure, release 1.3's top              SS                    FF
=====================================  ====================  ====================
insertion, late                        494.5 / 488.3 ps      323.3 / 315.7 ps
core skew                              48.5 / 41.8 ps        45.7 / 39.1 ps
skew of groups 1 to 3, largest         15.8 / 15.2 ps        15.8 / 15.7 ps
shift group edge spacing, least        1,143.3 / 1,150.5 ps  1,173.9 / 1,180.1 ps
=====================================  ====================  ====================

Every figure stays within its limit (595 ps, 100 ps, 1 ns).

Not checked
-----------

- Which extractor is closer to silicon was not judged. Sign-off's is the project's reference, and we only
  measured the difference.
- The split by layer is a fit, not an extraction of each layer. The fit of the difference leaves 13% of its
  variance unexplained.
- The top's gap of 8.7% was reproduced from its DEF but not split by layer or context. Why the top's clock
  arrives later with sign-off's extraction, though its nets hold less capacitance, was not traced. The coarser
  networks are a guess.
- ``FF.spef`` of every sign-off run equals its ``SS.spef``, since the rules hold one model. The fast corner
  therefore times the same wires as the slow one, as it did with the flow's single SPEF.
- The count of drivers that a SPEF leaves unannotated is printed and not judged. Sign-off's files leave 22 more
  than the flow's (2,217 against 2,195 on release 1.3's top), and these are the 22 input ports with no load,
  which sign-off does not write.
- A run's report also lists the DEF that its layout was made from. Revision 3's run lists release 1.3's top
  DEF, so release 1.3's top timed against revision 3's run would pass the digest test. By reasoning, the check
  would still fail on the six nets of the ECO's spares, which that SPEF names and that netlist lacks. This was not
  run.
- The timing views of both levels are still made from the flow's SPEF, and the top's sign-off reads the
  partition's views. They carry the flow's extraction and were neither changed nor measured here.
- The falling-edge insertion delays that the views and the interface figures quote were not measured again.
- The resistance was not compared beyond the totals (4.55 MΩ in the flow's SPEF, 4.63 MΩ in sign-off's).
