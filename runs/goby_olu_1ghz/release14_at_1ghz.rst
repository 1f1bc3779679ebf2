Release 1.4 at the 1 GHz grade's constraints
============================================

Release 1.4 is release 1.3's partition and revision 3's top. Release run 9 (commit ``6ef94eb``) made their final
DEFs and netlists and signed both off at 900 MHz. The dev build holds the same final DEFs (their hashes equal the
inputs named in both sign-off reports), and its sign-off run folders hold the netlist that each run read and the
parasitics that it extracted. We timed this layout, with no cell or wire changed, under the 1 GHz grade's
constraints, to find what the grade's layout has to recover.

The partition misses the grade by 40.6 ps. Six endpoints fail setup at SS and five more are short of the +10 ps
goal, all of them in ``u_pipe`` and all from three registers. The top meets setup with +29.2 ps, but its
minimum-period check on the eight partition clock pins fails by 58.4 ps, because release 1.3's slow view of the
partition carries a minimum period of 1,058.4 ps. Hold does not change with the period, and no endpoint at
either level is below +5 ps at FF.

Set-up
------

``scripts/grade_retime.tcl`` times one level, mode and corner in ``sta`` with 4 threads, set up as sign-off
sets up its own timing runs:

- the corner's cell libraries, with the sign-off run's copy of the sequential library, and the one view of
  each SRAM at every corner
- the netlist under the run's ``layout/`` and the corner's SPEF, read before the constraints and again after
  them
- at the top, the partition as its release 1.3 Liberty view, slow at SS and fast at FF
- the constraints sourced from the repository root, then propagated clocks, on-chip variation and the
  recovery, removal and clock-gating checks

The derates (5% on cells and nets, 10% on the SRAMs) come from the constraints. The three SPEF files of each
sign-off run are byte for byte the same, so the corner comes from the libraries alone. The port budgets count
from the registers' mean clock arrival, from which the SDC helper leaves out the block masters that it finds in
the layout database. ``sta`` holds no database, so the script names the three masters itself, and it then
picks the same reference register as sign-off (``u_chain.g_link[1].u_link.data_out[6]`` in the partition).
Unannotated drivers (162 in the partition, 901 at the top) are spares, tie cells and unused outputs, and the
script stops if any of them has a load.

.. code-block:: text

   GRADE_LEVEL=olu_bank GRADE_CORNER=SS GRADE_SDC=constraints/olu_bank_1ghz/func.sdc \
     GRADE_OUT=<scratch folder> sta -no_splash -threads 4 -exit scripts/grade_retime.tcl

``GRADE_LEVEL`` is the sign-off run folder (``olu_bank`` or ``goby_olu_r3``). The grade's functional
constraints are ``constraints/olu_bank_1ghz/func.sdc`` and ``constraints/goby_olu_1ghz/func.sdc``. Shift and
capture keep the released files at the grade, so one run of each serves both speeds.

Agreement with sign-off
-----------------------

With the released constraints the script reproduces sign-off. In all twelve runs (two levels, three modes, SS
and FF) every endpoint of the run folders' slack tables is found, 16,482 to 64,522 a run, and every slack agrees
to within 0.005 ps (our figures are rounded to 0.01 ps). The worst setup and hold slacks equal the figures of
both reports (``setup_slack_func_SS_ns`` and the rest), and so does the top's minimum period on the partition
clock pins (+52.59 ps at SS). The port skew agrees to 0.03 ps at the top (22.08 against 22.05 ps) and exactly in
the partition. Nothing else differs. The dev build's top report reads FAIL on its record check alone, because
the sign-off table has no row for that run, and every timing item in it passes.

Setup and hold by path group
----------------------------

Each endpoint is counted once, in the group of its worst path. Endpoints on the SRAMs and on clock-gate enables
form their own groups, and partition pins at the top count as registers because the partition registers every
port. Functional mode, setup at SS (ps):

===========  ======================  =========  ====  ======  ========  ========  ==================================================================================
level        group                   endpoints  < 0   < +10   1 GHz     900 MHz   worst path at 1 GHz
===========  ======================  =========  ====  ======  ========  ========  ==================================================================================
partition    register to register    7,128      4     7       -26.38    +81.32    ``u_pipe.t2_set[5]$_DFF_P_/QN`` to ``u_pipe.t2_base[8]$_DFF_P_/D``
partition    input port to register  356        0     0       +86.35    +121.90   ``lookup_valid`` to ``u_input.write_ptr[0]$_SDFFE_PP0P_/D``
partition    register to output      127        0     0       +99.46    +135.01   ``u_wake.wake_data[18]$_SDFFE_PP0P_/QN`` to ``wake_data[18]``
partition    clock-gate enables      268        0     0       +47.30    +82.85    ``lookup_valid`` to ``u_input.g_slot[1].u_slot.u_gate.u_icg/ENA``
partition    SRAM pins               362        2     4       -40.60    +67.10    ``u_pipe.t2_head[2]$_DFF_P_/QN`` to ``u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44]``
top          register to register    19,336     0     0       +38.11    +145.81   ``u_repacker.fill[1]$_SDFF_PP0_/QN`` to ``u_gather.rank[16]$_SDFF_PP0_/D``
top          input port to register  887        0     0       +37.35    +133.76   ``rel_valid[0]`` to ``u_router.rel_ready[0]$_SDFF_PP0_/D``
top          register to output      2,297      0     0       +84.77    +192.47   ``u_repacker.launch_data[24]$_DFF_P_/QN`` to ``launch_data[24]``
top          clock-gate enables      81         0     0       +29.21    +136.91   ``rel_valid[0]`` to ``u_router.g_port[0].u_port_gate.u_icg/ENA``
===========  ======================  =========  ====  ======  ========  ========  ==================================================================================

The top has no SRAM of its own. The 1,104 setup endpoints on partition pins have +136.14 ps at worst
(``scan_in[8]`` to ``u_bank0/scan_in[8]``), and the 713 whose worst path starts at a partition pin have +113.70
ps (``u_bank1/stat_drop`` to ``u_csr.drop_found_release[10]``). The 900 MHz column is each group's worst at that
speed, whose path can differ (at the top, ``rst_n`` into ``u_repacker.launch_valid`` was the worst input).

Hold at FF is the same at both speeds (ps):

===========  ======================  =========  =====  ========  =========================================================================================
level        group                   endpoints  < +5   worst     worst path
===========  ======================  =========  =====  ========  =========================================================================================
partition    register to register    7,128      0      +13.40    ``u_pipe.t1_data[39]$_DFF_P_/QN`` to ``u_input.g_slot[0].u_slot.data_out[58]$_DFF_P_/SI``
partition    input port to register  356        0      +12.20    ``lookup_data[50]`` to ``u_input.g_slot[0].u_slot.data_out[50]$_DFF_P_/D``
partition    register to output      127        0      +54.86    ``u_chain.free[174]$_SDFFE_PP1P_/QN`` to ``scan_out[15]``
partition    clock-gate enables      268        0      +85.62    ``lookup_valid`` to ``u_input.g_slot[3].u_slot.u_gate.u_icg/ENA``
partition    SRAM pins               362        0      +16.45    ``u_pipe.t2_data[39]$_DFF_P_/QN`` to ``u_wake.u_held.u_macro/wd_in[39]``
top          register to register    19,409     0      +10.16    ``u_xbar.spine_fragment[2]$_DFF_P_/QN`` to ``u_xbar.spine_fragment[258]$_DFF_P_/D``
top          input port to register  814        0      +24.14    ``launch_ready`` to ``u_repacker.fill[1]$_SDFF_PP0_/D``
top          register to output      2,297      0      +14.75    ``u_csr.s_axi_bresp[1]$_SDFFE_PP0P_/QN`` to ``s_axi_bresp[1]``
top          clock-gate enables      81         0      +78.51    ``rel_valid[1]`` to ``u_router.g_port[1].u_port_gate.u_icg/ENA``
===========  ======================  =========  =====  ========  =========================================================================================

Worst slack in every mode (ps). Shift and capture use the released files at both speeds:

===========  ==========  ============  ==========  ============  ==========
level        mode        setup SS      hold SS     setup FF      hold FF
===========  ==========  ============  ==========  ============  ==========
partition    func 1 GHz  -40.60        +38.64      +174.22       +12.20
partition    func 900    +67.10        +38.64      +209.77       +12.20
partition    shift       +54.97        +35.72      +181.20       +12.20
partition    capture     +2,927.30     +38.64      +3,054.22     +12.20
top          func 1 GHz  +29.21        +37.88      +177.32       +10.16
top          func 900    +133.76       +37.88      +285.02       +10.16
top          shift       +117.30       +37.88      +259.96       +10.16
top          capture     +2,592.14     +37.88      +2,642.68     +10.16
===========  ==========  ============  ==========  ============  ==========

Minimum period and pulse width pass everywhere except the top's minimum period at SS in ``func`` at 1 GHz:

.. code-block:: text

   Pin                                   Period  Period   Slack
   u_bank0/clk                          1000.00 1058.41  -58.41 (VIOLATED)
   ...
   u_bank7/clk                          1000.00 1058.41  -58.41 (VIOLATED)

At FF the fast view's 579.8 ps leaves +420.2 ps. The check stands for the partition's own register paths and
clears only with views of a partition that meets the grade.

Estimates against measurement
-----------------------------

=========================================================================  ========  =======  =======
figure (ps)                                                                estimate  900 MHz  1 GHz
=========================================================================  ========  =======  =======
partition tag write, ``u_pipe.t2_head`` to a tag macro's ``wdata_in``      -40.7     +67.10   -40.60
partition ``u_pipe.t2_base``                                               -26.4     +81.32   -26.38
top, worst setup in ``func`` at SS                                         +26.0     +133.76  +29.21
AXI ports, setup lost against 900 MHz                                      215.6              215.40
``s_axi_aresetn`` to ``u_clock_reset.axi_ports_enable``                    +72       +601.86  +383.16
port skew of ``clk`` at the top, SS (bound 50.0 at 1 GHz)                            22.08    22.08
=========================================================================  ========  =======  =======

The partition's figures match. The released period is 1,111 ps, not 1,111.1 ps, so a core-clock path with a
fixed budget loses 111 ps of period less 3.3 ps of uncertainty, 107.7 ps. In the partition, 7,754 of 8,241 setup
endpoints lose exactly that.

The top's worst is 3.2 ps better than estimated. The estimate took the 900 MHz worst, ``rst_n`` into
``u_repacker.launch_valid`` at +133.76 ps, less 107.8 ps. The reset's budget is half the period in both sets of
constraints, so that path loses only 52.7 ps and keeps +81.06 ps. Input ports are still the worst. The
fixed-budget ones lose the whole 107.7 ps, so ``rel_valid[0]`` into the router's port clock gate (+136.91 ps at
900 MHz) becomes the worst at +29.21 ps, ahead of ``frag_valid[2]`` into the intake's skid gate (+51.79 ps) and
``launch_ready`` into ``u_repacker.fill[5]`` (+60.09 ps).

Each of the 82 setup endpoints whose worst path is launched or captured by ``axi_clk_out`` loses 215.40 ps, two
core periods of 111 ps less 6.6 ps of uncertainty. The worst AXI input goes from +600.36 to +384.96 ps
(``s_axi_arvalid`` to ``u_csr.read_word[0]``), and the worst AXI output from +704.75 to +489.35 ps
(``s_axi_rdata[24]``).

The estimate for ``s_axi_aresetn`` starts from the wrong figure. Its 290.6 ps is the release 1.2 check of the
top's timing view against ``axi_clk_out`` (Views of the top for the chip, section Release 1.2). In sign-off's
own timing of release 1.4 the path has +601.86 ps at 900 MHz. The multicycle counts in the capture clock, so
``clk`` captures two core periods (one AXI period) after the launching edge. The path loses 222 ps less 3.3 ps,
as estimated, and keeps +383.16 ps. Its hold slack, +267.83 ps, does not change.

Port skew
---------

Sign-off's port-skew figure is the largest distance of a port register's clock arrival from the mean over all
the clock's registers, bounded at 5% of the period. Port registers lie behind an input or ahead of an output,
and the AXI divider, whose output is a clock, is left out. Arrivals do not depend on the period, so the 900 MHz
and 1 GHz figures are the same. At SS (ps):

===========  ===========  ================  =======  ========  ========  ======  ================  =======
level        clock        port registers    mean     earliest  latest    spread  largest distance  bound
===========  ===========  ================  =======  ========  ========  ======  ================  =======
partition    ``clk``      462 of 3,742      167.95   161.45    176.95    15.50   9.00              50.0
top          ``clk``      2,769 of 9,466    444.13   422.05    458.15    36.09   22.08             50.0
top          ``axi_clk``  93 of 103         427.53   424.70    434.29    9.59    6.76              100.0
===========  ===========  ================  =======  ========  ========  ======  ================  =======

The farthest registers are ``u_input.rel_data[30]`` in the partition and ``u_intake.g_lane[3].skid_valid`` at
the top. Restricted to the ``frag_``, ``rel_`` and ``launch_`` ports, 2,710 registers span 35.55 ps with the same
register farthest from the mean. At FF the top's ``clk`` figure is 25.21 ps. Both levels stay inside the grade's
bound.

Worst paths
-----------

The tag write at SS, 1 GHz. The path leaves ``t2_head[2]`` through two BUFx2 rebuffers that each drive 16 loads,
then a chain of AND5, AND4 and OA332 gates. The macro's write clock comes from its own branch
(``clk_sram_6721``) 8.6 ps before the launching register's clock, and the macro asks for 50 ps of setup:

.. code-block:: text

     1    0.63   29.17   87.38  267.91 v u_pipe.t2_head[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    16   14.60   80.30   50.31  532.72 ^ rebuffer564/Y (BUFx2_ASAP7_75t_SL)
    16   13.42   75.33   55.43  588.15 ^ rebuffer565/Y (BUFx2_ASAP7_75t_SL)
     1    2.16   44.68   70.21  719.49 ^ _11858_/Y (AND5x1_ASAP7_75t_R)
     1    4.60   78.84   75.96  859.96 ^ _11876_/Y (AND4x1_ASAP7_75t_R)
     2   11.92   52.98   54.86 1140.68 v rebuffer746/Y (BUFx2_ASAP7_75t_SL)
                 40.20    3.40 1144.08 v u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44] (fakeregfile_128x64)
     2   50.90   56.81   32.52 1163.51 ^ clk_sram_6721/Y (BUFx12f_ASAP7_75t_SL)
                 46.29    8.40 1171.92 ^ u_pipe.g_tag[0].u_tag.u_macro/wclk (fakeregfile_128x64)
                        -30.00 1141.92   clock uncertainty
                         11.56 1153.48   clock reconvergence pessimism
                        -50.00 1103.48   library setup time
                                -40.60   slack (VIOLATED)

``t2_base[8]``. The x1 register ``t2_set[5]`` drives six loads, among them an INVx2 that drives 17, and seven of
the eleven short endpoints start here:

.. code-block:: text

     6    5.22   79.93  125.74  304.37 v u_pipe.t2_set[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    17   10.32   92.25   68.36  372.73 ^ _11104_/Y (INVx2_ASAP7_75t_R)
    17   10.42   60.18   33.35  574.80 ^ rebuffer1225/Y (INVx2_ASAP7_75t_SL)
    15    8.99   80.21   51.52  626.32 v _12387_/Y (NOR2x1_ASAP7_75t_SL)
    11    6.46   74.20   69.60 1023.90 ^ _15167_/Y (AO221x1_ASAP7_75t_SL)
                 20.45    0.05 1132.48 v u_pipe.t2_base[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                          6.92 1125.81   clock reconvergence pessimism
                        -19.72 1106.10   library setup time
                                -26.38   slack (VIOLATED)

The top's worst, ``rel_valid[0]`` into the router's port gate. The budget of 610 ps counts from the reference
register at 476.79 ps, and the gate's clock arrives at 325.00 ps after the edge with no common-path credit:

.. code-block:: text

                        610.00 1086.79 ^ input external delay
     1    6.70   28.54   24.60 1113.27 ^ rebuffer8253/Y (BUFx3_ASAP7_75t_SL)
     1    7.74   64.25   58.92 1172.19 ^ rebuffer10372/Y (BUFx2_ASAP7_75t_R)
     3    2.65   21.25   30.14 1202.33 ^ _28797_/Y (AND2x2_ASAP7_75t_SL)
                 21.25    0.10 1202.44 ^ u_router.g_port[0].u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                 11.89    0.09 1325.00 ^ u_router.g_port[0].u_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                        -30.00 1295.00   clock uncertainty
                        -63.35 1231.65   library setup time
                                 29.21   slack (MET)

Paths to recover first
----------------------

- ``u_pipe.t2_head[2]`` into ``u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44]`` and ``[12]`` (-40.60 and -39.98 ps),
  with ``t2_head[0]`` into ``wdata_in[45]`` and ``[13]`` short of the goal (+1.53 and +2.17 ps).
- ``u_pipe.t2_set[5]`` into ``u_pipe.t2_base[8]``, ``[15]``, ``[12]`` and ``[9]`` (-26.38 to -10.40 ps), with
  ``t2_base[10]``, ``t2_free`` and ``t2_base[14]`` short of the goal (+3.39 to +9.63 ps).
- The top's minimum period on ``u_bank0/clk`` to ``u_bank7/clk`` (-58.41 ps), which new partition views clear.
- At the top, the fixed-budget inputs into the router and intake clock gates and the repacker, which meet the
  grade with +29.2 to +60.1 ps.

Not checked
-----------

- TT was not timed.
- This is not a sign-off. Sign-off's constraint audit and its other checks did not run on the grade's
  constraints, and slew, capacitance and fanout limits, which do not depend on the period, were not read again.
- The top was timed with release 1.3's partition views, written under the 900 MHz view constraints. Their arcs
  do not depend on the period, and the partition's inner paths reach the top only through the minimum period.
  We did not trace why the slow view's 1,058.4 ps lies 14.5 ps above the 1,043.9 ps that the partition's worst
  path needs under those constraints.
- A second path into an endpoint from another group is not counted, and group sizes differ a little between the
  speeds where an endpoint's worst startpoint changes (19,336 against 19,384 top register-to-register endpoints).
- The flat netlist numbers its logic cells, so the tag write's route through the link read could not be
  confirmed by name. Its start and end registers are those of the estimate.
- The ``frag_``, ``rel_`` and ``launch_`` subset of the port registers came from a variant of the script that
  is not kept.
