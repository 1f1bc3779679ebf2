First full synthesis of the bank
================================

The first synthesis of the complete bank RTL decided the partition's size and its scan chain count.
It ran as ``make bank-synth`` (part of ``make bank-check``) on the RTL as it stood after the first
lint-clean version, with the flow
constraints (``constraints/olu_bank/flow.sdc``), the slow (SS) Liberty of RVT and SLVT cells and the
typical views of the three SRAMs. Registers are kept as written and store the value of their source,
so that the netlist pairs register by register with the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 10,616
   * - flops (all DFFHQNx1 to x3)
     - 3,734
   * - clock gates (ICGx1, instantiated in the RTL)
     - 268
   * - cell area (Liberty)
     - 1,914.6 um2
   * - macro area (Liberty)
     - 1,238.4 um2
   * - SLVT cells
     - 475 (4.5%, limit 25%)
   * - LVT cells
     - 0

Synthesis counted 10,619 cells, 3,734 of them registers, in 3,152.9 um2 with the macros, and
estimated that the 1,111 ps clock is met with 5 ps to spare once wires, the clock tree and the
buffers at the ports are added. Its note is in the tools' log excerpts, section First full
synthesis of the bank.

Decisions
---------

- The bank has 10,616 cells against the specification's estimate of 24,000. The estimate is not a
  target, so nothing is added. The outline follows the synthesized area (see the floorplan record).
- With 3,734 flops, 16 chains hold 233 or 234 flops each, under the limit of 250 and balanced within
  one flop. ``BANK_SCAN_CHAINS`` stays at 16.
- No flop is DFFHQx4, DFFLQx4 or DFFASRHQNx1, so every flop has a scan twin of the same drive.

Not checked
-----------

The netlist has not been proved equal to the RTL in this run. The SLVT share is that of the
synthesized netlist; the share after placement is held by the floorplan check (7.4% after the first
placement). The RTL was still being edited during this work: an earlier version of the same day gave
10,430 cells and the same 3,734 flops.
