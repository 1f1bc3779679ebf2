Netlist runs in two simulators
==============================

The revision 3 cross-runs (``make r3-bench-cross``) run the revision's testbench on the release's synthesis
netlist from a random start state. Built with the simulator, the netlist failed three checks at the second clock
edge of the first core reset. Verilator, with the same options and start, passed it. The netlist run was moved to
Verilator before the cause was known, which left a netlist result that depends on the simulator. We traced the
difference to the first time step of the simulation. The testbench raises ``clk`` in that step, and the outcome
then rests on an order that the language leaves open. Neither the netlist nor its clock-gate cells are at fault.

The runs are at ``85519bd``, whose testbench, RTL and cross-run scripts are those of ``0651887``. The netlist is
the synthesis netlist of the development build, which is byte for byte that of release run 9, with the cell
models that the cross-runs build from the kit's typical Liberty. Verilator is 5.046 and Icarus Verilog is 13.0.
Every run from a random start was built with ``--x-initial unique --x-assign unique`` and run with
``+verilator+rand+reset+2`` and the seed given.

Observation
-----------

The test ``reset_core`` shows the failure on its own. With seed 1 the testbench prints these lines on the
netlist. The last one is expected, since the release reads an older ``ID``.

.. code-block:: text

   simulator
   BENCH FAIL reset_core: frag_ready is high during reset (cycle 2)
   BENCH FAIL reset_core: rel_ready is high during reset (cycle 2)
   BENCH FAIL reset_core: launch_valid is high during reset (cycle 2)
   BENCH FAIL reset_core: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff (cycle 258)

   Verilator
   BENCH FAIL reset_core: register 40 reads 4f4c0002, expected 4f4c0003 under mask ffffffff (cycle 258)

Over the whole set of twelve tests, compared with the 41 expected failures of the revision's testbench on the
release:

==========================  =======  ================================================================
run on the netlist          seeds    result
==========================  =======  ================================================================
simulator                   1 to 8   fails on seeds 1, 2, 3, 4, 6 and 8 (54 to 77 failed checks), passes
                                     on seeds 5 and 7
Verilator                   1 to 3   passes on each, 41 failed checks
==========================  =======  ================================================================

The extra failures are the three checks above, all three in every test on seeds 1 and 8 and one or two of them
in every test on seeds 2, 3, 4 and 6. Seed 6 adds one more, the check that the AXI handshake outputs are low
after the sixth edge that sampled ``rst_n`` low. Without the run's random start the simulator still fails
``reset_core`` and ``reset_both``, because those two tests ask for the random start themselves.

Where the edge goes
-------------------

We added a monitor to a copy of the testbench. It prints, at time zero and at every change of ``clk`` in the
first 3 ns, the output of the group 0 clock mux (the AO22 of ``u_clock_reset.u_group0_mode_mux``, net
``_10510_``) and its rising edges. That net clocks the seven flops behind ``frag_ready``, ``rel_ready`` and
``launch_valid`` directly, with no clock gate between.

- In both simulators the mux output starts from a random value of its own. The testbench sets ``clk`` to 1 in
  the first time step, and the mux output then becomes 1.
- Where the mux output drew 0, the netlist sees a rising edge at time zero. Where it drew 1, the change is from
  1 to 1 and the netlist sees no edge. This holds in both simulators.
- In the simulator the testbench's ``always @(posedge clk)`` blocks count the rise at time zero. In Verilator
  they never count it.

==========================================  ==============================  =============================
first 16 seeds (simulator) and first 10     simulator                       Verilator
seeds (Verilator), with the monitor
==========================================  ==============================  =============================
rise at time zero counted by the testbench  every seed                      no seed
mux output drew 1, no netlist edge          10 seeds, all fail the check    5 seeds, all pass
mux output drew 0, netlist edge             6 seeds, all pass               5 seeds, all pass
==========================================  ==============================  =============================

So in the simulator the testbench is one edge ahead of the netlist whenever the clock net draws 1, and its
check at its second edge of the reset sees flops that have not yet sampled ``rst_n``. In Verilator the
testbench is never ahead. It is one edge behind whenever the clock net draws 0, and the check then passes with
an edge to spare.

Smallest case
-------------

The same happens in a module of about 30 lines with no cell models. The clock process is the testbench's, the
mux is one continuous assignment, and the initial block waits for ``negedge clk`` in the first time step as the
testbench's reset tasks do. ``scan_mode`` is assigned once more at the end so that neither simulator can fold
``core_clk`` into ``clk``.

.. code-block:: systemverilog

   module race;
     timeunit 1ns;
     timeprecision 1ps;

     logic clk = 1'b0;
     logic scan_mode = 1'b0;
     wire core_clk;
     int bench_edges = 0;
     int core_edges = 0;

     assign core_clk = clk & !scan_mode;

     initial forever begin
       clk = 1'b1;
       #0.5;
       clk = 1'b0;
       #0.5;
     end

     always @(posedge clk) bench_edges++;
     always @(posedge core_clk) core_edges++;

     initial begin
       $display("time 0: clk %b core_clk %b", clk, core_clk);
       @(negedge clk);
       #2.25;
       scan_mode = 1'b0;
       $display("after 3 periods: bench_edges %0d core_edges %0d", bench_edges, core_edges);
       $finish;
     end
   endmodule

Verilator builds and runs it as follows, and the simulator takes the same options through its Verilator front
end (Tools, section Simulator at time zero).

.. code-block:: text

   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --cc --main --exe --prefix Vrace \
     --top-module race -o race --x-initial unique --x-assign unique --Mdir vl race.sv
   make -s -C vl -f Vrace.mk -j 4
   vl/race +verilator+rand+reset+2 +verilator+seed+2

With seed 2 the two simulators print:

.. code-block:: text

   Verilator
   time 0: clk 1 core_clk 0
   after 3 periods: bench_edges 2 core_edges 3

   simulator
   time 0: clk 1 core_clk 1
   after 3 periods: bench_edges 3 core_edges 2

The window holds three rises of ``clk`` (0, 1 and 2 ns). Over 40 seeds, with pairs given as ``bench_edges`` and
``core_edges``:

=======================================  ===============================  ===============================
variant, seeds 1 to 40                   Verilator                        simulator
=======================================  ===============================  ===============================
as above                                 2 and 2 (30), 2 and 3 (10)       3 and 2 (22), 3 and 3 (18)
no wait for ``negedge clk`` at time 0    3 and 2 (22), 3 and 3 (18)       3 and 2 (21), 3 and 3 (19)
``scan_mode`` never assigned             2 and 2 (40)                     3 and 3 (40)
zero start (one run)                     2 and 3                          3 and 3
first rise at 0.5 ns (four rises)        4 and 4 (40)                     4 and 4 (40)
=======================================  ===============================  ===============================

Two four-state runs of the same module give other answers again. The simulator's four-state mode prints 3 and
3, and Icarus Verilog (``iverilog -g2012``, ``vvp -n``) prints 2 and 3.

The netlist form of the case replaces the mux and the counter by the kit's cell models as the cross-runs build
them (``INVx2_ASAP7_75t_R``, ``AO22x2_ASAP7_75t_R``, ``DFFHQNx1_ASAP7_75t_R``), holds ``rst_n`` low from the
start and checks, as the testbench does, that ``ready`` is low from the second edge that samples ``rst_n`` low.
Over 40 seeds:

==============================================  ===========================  ===========================
unit and clock, seeds 1 to 40                   Verilator                    simulator
==============================================  ===========================  ===========================
correct unit, present clock                     40 pass                      31 pass, 9 fail
correct unit, first rise at 0.555 ns            40 pass                      40 pass
unit whose ``ready`` falls one edge late,       12 fail                      25 fail
present clock
the same, first rise at 0.555 ns                24 fail                      20 fail
==============================================  ===========================  ===========================

The late unit fails only on the seeds where its first stage draws the wrong value, so no clock catches it on
every seed. Verilator with the present clock catches it half as often, because on 15 of the 40 seeds its
testbench counts one edge fewer than the unit sees.

The failures in the simulator also depend on its order of work at time zero. With the initial ``$display`` of
``core_clk`` removed, the simulator evaluated the mux before the clock process in this case and all 40 seeds
passed with 5 edges on both sides. The monitor in the whole testbench did not change which seeds fail.

Verilator loses edges after time zero too
-----------------------------------------

Verilator keeps one stored previous value for ``clk`` that its ``always @(posedge clk)`` blocks share with any
process that waits on ``clk`` through an event control. When such a process starts to wait, Verilator refreshes
the stored value, and a rise made earlier in the same time step is no longer seen as an edge. This case shows it at 5 ns,
where the ``always`` block has certainly been waiting since time zero.

.. code-block:: systemverilog

   module later;
     timeunit 1ns;
     timeprecision 1ps;

     logic clk = 1'b0;
     int edges = 0;

     always @(posedge clk) edges++;

     initial begin
       #5;
       clk = 1'b1;
       #1;
       clk = 1'b0;
     end

     initial begin
       #5;
       @(negedge clk);
       $display("edges %0d", edges);
       $finish;
     end
   endmodule

Verilator prints ``edges 0``. With the two initial blocks in the other order it prints ``edges 1``. The
simulator, its four-state mode and Icarus Verilog print ``edges 1`` in the order shown.

Cause
-----

The testbench's clock process sets ``clk`` to 1 in the first time step. Two things then decide how many edges
each side sees, and neither is fixed by the design:

- Under a random start the netlist's clock nets begin at random values. A net that draws 1 and is evaluated
  only after the clock process has run does not change, so its flops see no edge at time zero. Both simulators
  evaluate the group 0 clock mux after the clock process in the full netlist, and both lose the netlist's edge
  on such a draw.
- Whether the testbench's own ``always @(posedge clk)`` blocks count the rise depends on the order in which
  processes start. The simulator counts it. Verilator drops it, because the testbench's first reset task starts
  to wait for ``negedge clk`` in the same time step.

The simulator's testbench is therefore ahead of the netlist on about half the seeds, and its check at the second
edge of the reset fails. Verilator's testbench is never ahead, so Verilator passes, but its first reset is
checked one edge more loosely than written on about a quarter to a half of the seeds.

The clock-gate latches are not involved. The flops behind the three failing ports sit on the mux output itself,
and the failure follows the mux output's draw on every seed we ran. The clock gates hang on other branches of
the same net, and no failing path passes through them.

Which behaviour is right
------------------------

IEEE 1800 gives no single answer at time zero, and the testbench should not need one.

- A declaration initializer such as ``logic clk = 1'b0`` takes effect before any procedure starts and schedules
  no event (clause 6.8). The clock process's ``clk = 1'b1`` at time zero is therefore a real change from 0 to 1.
- The order in which initial and always procedures and continuous assignments first run at time zero is not
  defined (clauses 4.7 and 9.2). An ``always @(posedge clk)`` block that has not yet reached its event control
  when ``clk`` rises does not see that rise. Counting the rise (the simulator) and missing it (Verilator, Icarus
  Verilog) are both allowed.
- In four states a driven net has no value of its own before its driver is first evaluated, and a change from
  ``x`` or ``z`` to 1 is a rising edge (clause 9.4.2). The netlist then sees the time-zero edge whichever order is
  taken, as the simulator's four-state run shows. The random start replaces that unknown by 0 or 1, and a draw
  of 1 removes the edge. The random start is a feature of the tools, outside the standard.

The testbench is at fault, since it relies on an edge in the time step where the order is open. The simulator
behaves within the standard. Verilator's result at time zero is allowed as well, but the same mechanism drops an
edge at 5 ns in the second case, where the standard requires it, so Verilator is at fault there. The standard's
text is not on the machine, so the clause numbers (IEEE 1800-2017) were not re-read for this note.

What we do
----------

Verilator keeps the netlist runs until the testbench is changed. Its pass is not clean, because it checks the
first reset one edge loosely on part of the seeds, and that is noted with the cross-runs.

The change belongs in the clock process of both testbenches, the released one and revision 3's. The clock stays
low for the low half period and rises first at 0.555 ns:

.. code-block:: systemverilog

   forever begin
     #(low_ps / 1000.0);
     clk = 1'b1;
     #(high_ps / 1000.0);
     clk = 1'b0;
   end

Every later event then moves by that half period, and no process depends on the order of the first time step.
The testbench files are locked, so we ran the change on copies:

=================================================  =======  ===============================  ======================
run                                                seeds    present testbench                changed testbench
=================================================  =======  ===============================  ======================
revision 3 testbench on the netlist, simulator     1 to 8   passes on 2 seeds                passes on 8 seeds
revision 3 testbench on the netlist, Verilator     1 to 3   passes on 3 seeds                passes on 3 seeds
revision 3 testbench on the release's RTL,         1 to 8   passes on seeds 1, 3 and 7       passes on 8 seeds
simulator
released testbench on the present RTL, simulator   1 to 8   ``reset_core`` and               all 12 tests pass on
                                                            ``reset_both`` fail on seeds 2,  8 seeds
                                                            4, 5, 6 and 8
released testbench on the present RTL, Verilator   1 and 2  not run here                     all 12 tests pass
=================================================  =======  ===============================  ======================

"Passes" for the revision 3 testbench means exactly the 41 expected failed checks. The RTL rows show that the
cross-run of the revision's testbench on the release's RTL, which the simulator runs, passes at its seed 1 by the
draw alone. The released testbench fails in the simulator in the same way, which the sign-off does not see
because it runs the testbench in Verilator.

On the release's RTL with seed 1, every ``FIGURE`` line and failed check of the changed testbench, cycle numbers
included, equals that of the present one, except ``shift_start_ns`` and ``shift_end_ns``, which move from
1,487.1 and 3,987.1 ns to 1,487.6 and 3,987.6 ns. The sign-off's shift power window is read from these two
figures, so it moves by 0.5 ns and keeps its length.

Once the testbenches are changed, the netlist run can go back to the simulator. Since the result depended on the
seed, the cross-runs should also take more than one seed.

Not checked
-----------

- The testbench change is not applied, and the sign-off (testbench, mutants and coverage) has not run with it.
- With the changed testbench, Verilator ran the netlist on three seeds and the released testbench on two.
- We did not search the testbench for other steps in which a process starts to wait on ``clk`` after ``clk``
  has changed, which Verilator would turn into a lost edge after time zero.
- The whole netlist was not run in the simulator's four-state mode, and the clock-gate latch was not examined
  on its own at time zero.
- Why the simulator evaluates the mux before the clock process in some small cases and after it in others was
  not traced inside the tool.
