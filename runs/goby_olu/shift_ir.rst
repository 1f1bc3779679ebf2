Shift-workload IR drop at the top
=================================

The top's shift-workload IR (1.22% on commit ``1d934c5``) counted each partition at its functional-peak power,
so it was only an upper bound. The sign-off command gives a hardened block the power of its own run. Its shift
run is a ``--only power,ir`` run, whose report it does not take: pointed at that report, the top's run took no
power for the partitions at all (``macro_power_mw`` 0.0), which would have understated the drop.

Fix
---

``scripts/block_power.py`` reads the partition's shift run (``build/signoff/olu_bank.shift/report.json``), checks
that its power check passed on the shift workload, and writes an include with ``macro_mw.olu_bank`` at that
power. The top's shift run reads it through ``-D block_power=FILE``, and the peak run keeps the partition's own
whole run. ``make signoff`` runs both. On the partition's peak report the script fails, as it should::

  block_power: the power of build/signoff/olu_bank/report.json is not from the run test=shift +period_ns=10

The shift window of the testbench was widened from 24 to 250 shift cycles in the same release, when every chain
started to be loaded in full.

Results
-------

=================================  =======================  ==========================
top, shift workload                before (``1d934c5``)     release run 2 (``dc23bb5``)
=================================  =======================  ==========================
power                              201.9 mW                 37.3 mW
of which the eight partitions      at peak, 8 x 24.5 mW     8 x 3.99 mW (31.9 mW)
worst static IR drop               1.22%                    0.21% (1.44 mV, VSS)
=================================  =======================  ==========================

The partition's own shift run reads 3.99 mW and 0.034%. Both figures rest on the SRAMs' assumed idle power of
0.2 mW each and are estimates.
