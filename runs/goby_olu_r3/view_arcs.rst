Timing-view arcs of revision 3
==============================

Revision 3 moves 63 arcs of the slow view by more than 0.5 ps, and none of them through a changed cell on the
arc's own path except the new AO22 on the reset's way into ``s_axi_rdata[0]``. All moves but one trace to eight
of the 18 rerouted nets. Their new wires couple to nets that were not touched, they left old neighbours, and two
reset copies carry more load. The timer counts coupling capacitance as load, so a net whose wire is unchanged
still gets slower or faster when a rerouted neighbour comes closer or moves away. The view script plays no
part, since its merge of the handshake outputs and its forwarded clock arc touch none of the 23 pins. The layout
tool, which writes the views, and ``sta`` from netlist and SPEF give the same stage changes, and the views move
by the flat figures.

The largest arc, ``s_axi_rdata[4]``'s clock-to-output (+12.4 ps at SS), is the coupling that the revision 3 record
guessed (Revision 3: metal-only fix with the spare cells, section What failed or was not checked). The rerouted
net is ``net6773`` (``read_go``), which the ``ch2`` NAND2 taps. Its new wire runs on the M5 track next to
``net6612``, the net between the port's output buffer and the first of two inverters after it, and adds 2.7 fF of
coupling there.

``s_axi_rdata[4]``
------------------

The register ``u_csr.s_axi_rdata[4]$_SDFFE_PP0P_`` launches on ``axi_clk`` from leaf ``clkbuf_leaf_6_net613``. Its
``QN`` drives ``_27098_`` (INVx1), the output buffer ``output2732`` (BUFx2) on ``net6612``, then ``rebuffer6652``
(INVx1) and ``rebuffer6653`` (INVx3), which drives the port. The DEF statements of ``net6612`` are byte for byte
the same in both tops, and its resistance in the SPEF too. Its capacitance is not:

=========================================  ============  ============  ===============  ===============
``net6612`` (fF)                           flow SPEF     flow SPEF     sign-off SS      sign-off SS
                                           release 1.3   revision 3    release 1.3      revision 3
=========================================  ============  ============  ===============  ===============
total                                      3.10          4.90          2.83             4.71
coupling to ``net6773``                    0.30          2.98          0.41             2.96
ground                                     2.80          1.92          2.42             1.75
=========================================  ============  ============  ===============  ===============

``net6612`` runs on M5 at x = 85.116 um from y = 70.96 to 97.74 um. In release 1.3 ``net6773`` ran on the
neighbouring M5 track (x = 85.068 um, 48 nm away) only from 68.17 to 73.55 um and went on north on M3. For the
``ch2`` NAND2 the router took it on M5 from 61.84 to 101.53 um, so the two wires now run side by side for the
whole 26.8 um of ``net6612`` instead of 2.6 um.

Stages of the rising output, ``sta`` with the slow cells, ``view.sdc``, propagated clocks and the 5 fF port load
(ps):

=================================================  ==============  ===========  ===========  =======
stage                                              load (fF)       release 1.3  revision 3   change
=================================================  ==============  ===========  ===========  =======
AXI clock at ``u_axi_mux`` output                  8.26            344.56       344.59       +0.03
clock tree to the register's ``CLK``               23.87 / 24.27   92.72        92.94        +0.22
register, ``_27098_`` and the remaining wires                      141.02       141.05       +0.03
``output2732`` (BUFx2) driving ``net6612``         3.68 / 5.48     47.28        53.36        +6.08
wire of ``net6612``                                                1.46         2.01         +0.55
``rebuffer6652`` (INVx1), input slew 34 / 47 ps    5.56            43.53        48.86        +5.33
``rebuffer6653`` (INVx3), input slew 65 / 67 ps    11.59           50.74        51.49        +0.75
arrival at ``s_axi_rdata[4]``                                      721.31       734.30       +12.99
=================================================  ==============  ===========  ===========  =======

The falling output moves by +9.68 ps (721.28 to 730.96), with +4.86 in ``output2732``, +0.56 in the wire and +3.80
in ``rebuffer6652``. The clock tree's share is the branch net ``clknet_2_1__f_net613``, which picks up 0.52 fF of
coupling to ``_22181_`` and 0.13 fF to ``net9927``, both rerouted.

.. code-block:: text

   release 1.3
        1    3.68   33.69   47.28  615.91 ^ output2732/Y (BUFx2_ASAP7_75t_R)
                    33.87    1.46  617.37 ^ rebuffer6652/A (INVx1_ASAP7_75t_R)
        1    5.56   64.31   43.53  660.89 v rebuffer6652/Y (INVx1_ASAP7_75t_R)
                                   721.31   data arrival time
   revision 3
        1    5.48   46.86   53.36  622.26 ^ output2732/Y (BUFx2_ASAP7_75t_R)
                    47.11    2.01  624.27 ^ rebuffer6652/A (INVx1_ASAP7_75t_R)
        1    5.56   66.34   48.86  673.13 v rebuffer6652/Y (INVx1_ASAP7_75t_R)
                                   734.30   data arrival time

To confirm the cause we read a second SPEF over the first that holds only the named nets of the other top, with
their coupling grounded as the timer treats it anyway. Reading release 1.3's own ``net6612`` this way over its full
SPEF gave the same arrival as the full SPEF alone.

========================================================================  ==========  ==========
session                                                                   rise (ps)   fall (ps)
========================================================================  ==========  ==========
release 1.3                                                               721.31      721.28
revision 3                                                                734.30      730.96
revision 3 with release 1.3's ``net6612``                                 721.60      721.57
revision 3 with release 1.3's ``net6612`` and ``clknet_2_1__f_net613``    721.39      721.35
release 1.3 with revision 3's ``net6612``                                 734.01      730.67
sign-off's SS extraction, release 1.3                                     722.24      722.30
sign-off's SS extraction, revision 3                                      736.39      733.03
layout tool on release 1.3's final database                               720.92      720.87
layout tool on revision 3's final database                                733.89      730.55
========================================================================  ==========  ==========

The slow view's late arc moves by +12.45 (rise) and +9.36 ps (fall) at its largest entry, and by +12.31 and +9.20
ps at 0 ps clock slew and 11.5 fF, the flat session's load. In ``func`` at SS the port keeps 815.38 ps of setup
(828.32 before) against its own budget, and its hold slack grows.

``s_axi_aresetn``
-----------------

Here the fix's own cells are involved. ``s_axi_aresetn`` reaches its registers through ``input413``, the hold
buffer ``hold13444`` and ``rebuffer3302`` (net ``net3261``), which drives the reset copies ``rebuffer9163``
(``net9122``) and ``rebuffer9968`` (``net9927``). The ``ch0`` AO22 now loads ``net9122`` and the ``ch2`` NAND2 and
AO22 load ``net9927``. Both nets were rerouted, ``net9122`` from 1.75 to 3.21 fF and ``net9927`` from 5.75 to
8.45 fF of wire, each with its new pins on top.

A setup arc of the view is the worst over the endpoints of data delay plus library setup minus clock arrival. With
0 ps of input delay on ``clk``, that is 1,044.4 ps minus the slack for an ``axi_clk`` register and 1,077.7 ps
minus the slack for the core-clock register ``u_clock_reset.axi_ports_enable``. The layout tool's timer gives
the view's first table entries to 0.01 ps (ps):

=======================================  ========  ==============  ==============  =================
endpoint                                 edge      slack 1.3 /     arc 1.3 /       arc change
                                                   revision 3      revision 3
=======================================  ========  ==============  ==============  =================
``u_csr.read_address_full``              rise      1070.01 /       -25.61 /        +10.45
                                                   1059.56         -15.16
``u_csr.s_axi_rdata[0]``                 rise      1127.83 /       -83.43 /        +68.28
                                                   1059.55         -15.15
``u_clock_reset.axi_ports_enable``       rise      1147.00 /       -69.30 /        0
                                                   1147.00         -69.30
view, setup rise                                                   -25.61 /        +10.46
                                                                   -15.15
``u_csr.read_data_valid``                fall      1064.16 /       -19.76 /        +8.76
                                                   1055.40         -11.00
``u_csr.s_axi_rdata[0]``                 fall      1119.53 /       -75.13 /        +70.79
                                                   1048.74         -4.34
``u_clock_reset.axi_ports_enable``       fall      1089.79 /       -12.09 /        +0.01
                                                   1089.78         -12.08
view, setup fall                                                   -12.09 /        +7.75
                                                                   -4.34
=======================================  ========  ==============  ==============  =================

The rising arc grows by the extra load on ``net9122``, which slows the path into ``read_address_full``. The new
path into ``s_axi_rdata[0]`` now ties with it, 0.01 ps apart. The falling arc was set by the core-clock register
and is now set by ``s_axi_rdata[0]``, whose reset path runs through ``_38705_`` (AO33, the old data gate), its
11.6 um of new wire and the ``ch2`` AO22. That path lost 70.8 ps by design, of which 54.9 ps are in the AO22,
6.4 ps in ``_38705_`` on the new load of ``_22181_`` (0.75 to 2.14 fF) and 7.7 ps ahead of it on the loaded
``net9927``.

Stages into ``read_address_full``, rising, in the layout tool's timer (ps). The report lines below are ``sta``'s.

================================================  ==============  ===========  ===========  =======
stage                                             load (fF)       release 1.3  revision 3   change
================================================  ==============  ===========  ===========  =======
``rebuffer3302`` (BUFx3) driving ``net3261``      12.59 / 12.75   30.86        31.07        +0.21
``rebuffer9163`` (BUFx2) driving ``net9122``      8.05 / 9.89     64.41        70.95        +6.54
wire to ``_41337_/C1``                                            1.36         0.96         -0.40
``_41337_`` (OA331x1), input slew 65 / 79 ps      0.74            61.70        65.66        +3.96
arrival at ``D``                                                  1430.71      1441.20      +10.49
================================================  ==============  ===========  ===========  =======

Of the 1.84 fF added to ``net9122``, 1.46 fF is wire and 0.38 fF the AO22's ``A2`` pin. ``net3261`` gains 0.17
fF of coupling to ``_22036_`` and 0.16 fF to ``_22181_``.

.. code-block:: text

   release 1.3
        5   12.59   50.65   30.86 1198.95 ^ rebuffer3302/Y (BUFx3_ASAP7_75t_SL)
       14    8.05   65.37   64.42 1266.02 ^ rebuffer9163/Y (BUFx2_ASAP7_75t_R)
        1    0.74   22.52   61.59 1328.98 ^ _41337_/Y (OA331x1_ASAP7_75t_R)
   revision 3
        5   12.75   51.23   31.07 1199.15 ^ rebuffer3302/Y (BUFx3_ASAP7_75t_SL)
       15    9.89   79.16   70.94 1272.78 ^ rebuffer9163/Y (BUFx2_ASAP7_75t_R)
        1    0.74   22.94   65.65 1339.39 ^ _41337_/Y (OA331x1_ASAP7_75t_R)

The hold arcs fall by 2.62 (rise) and 5.89 ps (fall). A hold arc is the negated slack less the 8 ps hold
uncertainty. The early paths to ``s_axi_rdata[3]`` (through ``net9927`` and ``_38744_``) and to ``axi_live``
(straight from ``net9122``) got 8.5 and 4.5 ps slower, so the rising arc now comes from ``s_axi_rdata[2]``
(slack -297.20 to -297.04) instead of ``s_axi_rdata[3]`` (-299.66 to -291.68), and the falling one from
``axi_live`` moves from -310.03 to -304.14. In ``func`` at SS the reset keeps 598.79 ps of setup (617.50
before), as the revision 3 record gives for ``net9927`` (section Timing before the fix).

The other arcs
--------------

An arc here is one table of a timing group (``cell_rise``, ``cell_fall``, ``rise_constraint``,
``fall_constraint``), with the early and late groups of an output counted once. It moves when its largest
difference over the union of both tables' indices exceeds 0.5 ps. This reproduces the 63 at SS. They sit on 23
pins, and the pins of each group share a cause:

==============================================  =======================  ==============================================
pins                                            change at SS (ps)        net and cause
==============================================  =======================  ==============================================
``s_axi_rdata[4]``                              +9.4 to +12.5            ``net6612``, +2.68 fF to ``net6773``
``s_axi_rdata[16]``                             +4.6 to +5.8             ``net6581``, +0.58 fF to ``net6773``
``s_axi_rdata[19]``, ``s_axi_rdata[20]``        -3.9 to -1.9             ``_22378_`` and ``_08762_`` lose 1.17 and 0.30
                                                                         fF to ``net6773``, whose old M3 wire left
``s_axi_araddr[5]``                             setup +3.9 / +4.9,       ``net10000`` into ``read_word[3]``, +2.68 fF
                                                hold -3.2 / -4.2         to ``_22020_``
``s_axi_rdata[29]``                             +2.0 to +2.2             ``net10230``, +1.36 fF to ``_22020_``
``s_axi_rdata[18]``, ``s_axi_rdata[10]``        +1.6 to +4.0             ``net6584`` and ``net9536``, +0.40 and +0.44
                                                                         fF to ``net9927``
``s_axi_aresetn``                               setup +7.8 / +10.5,      ``net9122`` and ``net9927`` loads, new AO22
                                                hold -5.9 / -2.6         path, as above
``s_axi_rdata[0]`` to ``s_axi_rdata[3]``        +0.6 to +1.3             clock +0.56 ps at ``clkbuf_leaf_2_net613``
                                                                         (``clknet_2_1__f_net613`` to ``_22181_``),
                                                                         and port nets, below
``s_axi_wdata[1,4,5,6,13,14]``, ``wvalid``      setup -0.5 to -0.6,      the same clock on the capturing registers
                                                hold +0.6
``s_axi_awaddr[6]``                             setup -0.5 to -0.6,      ``net419`` loses 0.15 fF to ``_24911_``
                                                hold +0.5
``s_axi_rdata[23]``                             +0.7 (late rise)         clock branch only, +0.26 ps flat
``s_axi_rresp[1]``                              -0.5 (rise)              ``net2739``, 0.04 fF less ground capacitance
==============================================  =======================  ==============================================

Where a rerouted net couples to a port net, the view shows it as pin capacitance and not in the tables, whose
load index is the total on the port net. ``s_axi_rdata[1]`` gains 0.60 fF (1.03 fF of coupling to the ``ch0``
AO22's output net ``eco_r3_ch0_ao22``), ``s_axi_rdata[2]`` 0.17 fF (to ``net9122``) and ``s_axi_rdata[3]`` 0.11
fF. Fifteen pins change their capacitance, all of them by 0.05 fF or less except these three and
``s_axi_rdata[5]`` (+0.07 fF).

The hold side at the chip loses at most 3.9 ps, on ``s_axi_rdata[19]``'s early arc at SS and 1.4 ps at FF. In
``func`` at FF that port keeps 56.21 ps of hold against its own budget (57.43 before).

How the arcs were timed
-----------------------

Both tops were timed from the development build, whose final netlists, SPEF and views equal release run 9's. The
slow session reads the slow cells and the partition's slow view as the view stage does. For the inputs, a 0 ps
input delay on ``clk`` stands in for the model's reference edge.

.. code-block:: tcl

   read_verilog build/goby_olu_r3/final/goby_olu.v
   link_design goby_olu
   read_spef build/goby_olu_r3/final/goby_olu.spef
   read_sdc constraints/goby_olu/view.sdc
   set_propagated_clock [all_clocks]
   report_checks -unconstrained -rise_to [get_ports {s_axi_rdata[4]}] -format full_clock_expanded \
     -fields {slew cap input_pins fanout} -digits 2
   set_input_delay 0 -clock clk [get_ports s_axi_aresetn]
   report_checks -rise_from [get_ports s_axi_aresetn] -path_delay max -group_path_count 4 -endpoint_path_count 1

The layout tool was run with the same commands on each top's final database and SPEF, as the view stage reads
them. The release 1.3 database carries one of the layout tool's repair settings from the flow, which the
revision's database, rebuilt from DEF, does not, and the tool notes it on reading. Its stage delays move as
``sta``'s do, within 0.1 ps, so the setting does not reach these arcs.

What was not checked
--------------------

- The typical and fast views were compared but not traced stage by stage. The same pins lead there
  (``s_axi_rdata[4]`` +7.8 and +5.2 ps, the falling reset setup arc +10.9 and +7.7 ps). Counted as above, 45 arcs
  move at TT and 30 at FF, where the integration notes give 44 and 28 (Integration notes, section Release 1.4).
  The difference was not traced.
- Coupling is timed as grounded capacitance. The delay that a switching ``net6773`` or ``_22020_`` would add or
  take away on its neighbours is not analysed, as for the rest of the block.
- The 0.04 fF drop on ``net2739`` (``s_axi_rresp[1]``) shows no coupling to a rerouted net in the SPEF, and its
  cause was not found.
- The SPEF substitution grounds the substituted net's coupling. That matches the timer's own treatment, and the
  control case gave the full SPEF's figures, but it does not move the neighbour's side of the coupling.
- The comparison of the views and the substitution were made in scratch sessions, and their scripts are not in
  the repository.
