Scan insertion at the top
=========================

The top's own flops are swapped for scan flops at the end of the floorplan and stitched into 41 chains after the
first global placement. The swap is the partition flow's script (``flow/olu_bank/scan_swap.tcl``), which serves the
top unchanged: every ``DFFHQNxN`` becomes the ``SDFHxN`` of the same Vt with SE on ``scan_en``. The stitch is the
top's own (``flow/goby_olu/scan_stitch.tcl``), because the top numbers its chains after the partitions' and must
keep each chain inside one stagger group.

How the chains are made
-----------------------

- Each flop's clock pin is traced back through clock gates and buffers to its group clock mux. Group 0's mode mux
  and the AXI clock mux count as group 0.
- Group 0 flops are cut into 41 stripes of equal count from west to east. A chain runs down the west half of its
  stripe and back up the east half.
- The pin constraints deal top chain i to pin region i mod 4. The stripes are handed to the regions in the order of
  their channels from west to east (north channel 0, south channel 1, south channel 2, north channel 2), so that a
  chain's ports lie near its flops.
- A flop of another group would end a chain behind a lockup latch (``DLLx1``, open while group 0's clock is low).
- The RTL's tie cell on each ``scan_out[128+c]`` is removed once the chain's last QN drives the port.
- The bank chains pass from ``scan_in[16b+c]`` to the partition pins with only the flow's port and repair buffers.

Results
-------

From the place stage's log of the latest run::

    [INFO FLW-0134] Swapped 9569 flops for scan flops.
    [INFO FLW-0246] Stitched 9569 group 0 flops into chains 128 to 168 of 233 to 234 flops, 0 flops of other
    groups behind lockup latches.

The chain order is written to ``build/goby_olu/goby_olu_scan_chains.tsv`` (port, position, instance). The netlist
has 9,569 flops, and all of them are on group 0's clock.

======================  ===========  ======================================
figure                  value        rule
======================  ===========  ======================================
top chains              41           ``scan_in[128]`` to ``scan_in[168]``
flops per chain         233 to 234   at most 250
partition chains        233 to 234   within 10% of the top's
lockup latches          0            chains stay inside group 0
======================  ===========  ======================================

With the RTL of an hour earlier, the three column reset registers sat on the clocks of groups 1 to 3. The stitch
then ended three chains with them, each behind a lockup latch (``3 flops of other groups behind lockup latches``).
That RTL has since moved every top register to group 0, so the latch path is no longer exercised by the current
netlist.

The AXI clock divider feeds the AXI clock mux through an inverter, and the flow's repairs leave such nets alone.
Stitched straight from its QN, the link to the next flop missed hold by 178.6 ps at the slow corner after the
tree (``u_clock_reset.axi_divide`` to ``u_csr.s_axi_rvalid/SI``) and no repair mended it. Its scan output now goes
through a buffer of its own, kept from buffer removal, and the hold repair pads the link like any other.

scan_en
-------

``scan_en`` keeps the buffer tree that the placement's repair builds. A tree of location clusters built by script
after global placement (16 pins a leaf buffer, 8 leaves a trunk buffer, then 6 trunks a branch, from one root) was
tried first and reached the partitions far later, because its upper levels spanned the die without repeaters:

==========================================  =====================  =====================
run                                         into partitions (ps)   top own (ps)
==========================================  =====================  =====================
cluster tree, four levels                   -351.3                 -31.7
cluster tree, leaf and trunk levels only    -323.6                 +9.2
repair's tree                               +58.0                  +40.1
==========================================  =====================  =====================

These are placed figures in ``func`` from the flow constraints, which leave ``scan_en`` free with 377.7 ps of
input delay. The cluster script was dropped.

The stitch stops when the chains would be too long: run on the same placement with a limit of 200 flops, it
ended with ``[ERROR FLW-0243] 9569 flops need chains of 234 on 41 ports, over 200.``

Not checked here: a shift simulation through the stitched chains on the final netlist, and the equivalence of the
scan netlist with the RTL with ``scan_en`` held low.
