First sign-off of the routed bank
=================================

The bank was taken through ``make bank-final`` and judged twice by the whole
``signoff run signoff/olu_bank.toml`` (8 cores), the first time on the RTL with rst_n straight from
the port and the second on the RTL with the bank's own reset register. Between them, timing runs with
``--only slack,electrical,clocks,parasitics,corners`` (and ir, power) checked each fix.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - last run
   * - slack
     - fail: func SS -15.0 ps, shift SS -15.5 ps
     - fail: shift SS -35.6 ps
   * - ir
     - fail: 0.455% VDD, 0.436% VSS
     - pass: 0.28%
   * - gatesim
     - fail: every test, drop_in_step assertion of goby_olu (RTL of the time)
     - fail: final netlist, test=shift
   * - bench, coverage, mutants
     - fail (RTL of the time)
     - pass
   * - record
     - fail: no row in runs/signoff.csv
     - fail: the same
   * - all other checks (25 in the last run)
     - pass
     - pass

From the last run::

   FAIL  slack        53 of 54 items passed, 102 s
           fail setup/shift/SS: -0.035623 ns (at least 0), scan_en to u_chain.g_link[46].u_link.u_gate.u_icg/SE; 426 of 12124 endpoints miss, by 4.23 ns in all
   FAIL  gatesim      23 of 24 items passed, 506 s
           fail final/test=shift: fails from seed1, seed2, seed3, ones: %Error: olu_xbar.sv:100: Assertion failed in goby_olu_tb.dut.u_xbar.g_pick[0].credit_bound: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for olu_bank: run once with --record, and commit it
   SIGNOFF FAIL olu_bank (not signed off): 25 passed; failed: gatesim, slack, record

Fixes between the runs
----------------------

- Nets built by the scan_en tree took their driver's name (``scan_en_branch_0`` for both), and the
  parasitics reader took ``scan_en_branch_0:14`` for a pin: 172 nets had no parasitics. Nets now end
  in ``_out``.
- The SRAM clock buffers moved 4 um into the rows (clock tree record). The drop fell from 0.46% to
  0.28%.
- The floorplan step's repair had turned 7 flops into SLVT flops, which the equivalence job could not
  read. The scan swap now gives every flop its RVT twin.
- The RTL registered rst_n inside the bank, and the functional miss went away (+74.1 ps at SS).

Open items
----------

- scan_en into the clock gates in shift at SS (clock tree record). The miss moves with placement,
  from -16 to -36 ps.
- gatesim final/test=shift: with the stitched chains, the bank's lookup_credit pulses while the
  top's credit counter is full, and the top's credit_bound assertion fires. The assertion is in the
  top's RTL. We have not traced the failing cycle further.
- record: runs/signoff.csv has no row for the bank.

None of the three was open after the third sign-off, which reached SIGNOFF PASS and wrote the bank's row in
``runs/signoff.csv`` (run table).
