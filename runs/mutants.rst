================
Mutant survivors
================

Round 2
=======

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and the testbench must catch 26 and 14 of them. The
top level passed both bars before this round, but six mutants survived
there and eight at the partition level. Ten of the fourteen were answered
with tests added to the existing runs, so the bench still has twelve runs.
The other four are listed at the end with the reason each one stays. The
RTL and the draw are unchanged.

Commands::

  signoff run signoff/goby_olu.toml --only mutants -j 4 --out build/tb2/mut_top
  signoff run signoff/olu_bank.toml --only mutants -j 4 --out build/tb2/mut_bank
  signoff run signoff/goby_olu.toml --only design,bench -j 4 --out build/tb2/bench

Results
-------

=========================  ==============  ==============
draw                       before          after
=========================  ==============  ==============
top, all modules           27 of 30        29 of 30
top, control logic         17 of 20        20 of 20
partition, all modules     26 of 30        28 of 30
partition, control logic   16 of 20        19 of 20
=========================  ==============  ==============

All twelve runs pass with no mutant, and take 15.6 s together
(``rtl_simulation_s`` of the bench run, 12.9 s before). Partition mutants
21, 97, 103 and 104 are now reported as hung in ``reset_core`` instead of
failing in ``latency``, and a hang counts as caught.

What the survivors needed
-------------------------

Retry queue
~~~~~~~~~~~

Top mutants 2 (a constant in the pick of ``u_bank5``'s retry queue) and 21
(slot 7 of ``u_bank2``'s queue cleared on every cycle), and partition
mutants 27 (one age bit), 91 (the T2 set compare in the queue-join check),
92 (a same-set bit rewritten on every cycle) and 99 (the set probe) all
live in the queue's slot bookkeeping. The old tests queued at most two
lookups in most banks and never reached the upper slots, and none checked
which queued lookup a freed way went to.

``full_tables`` now has two additions:

- Every bank fills one set and queues ten lookups to it at once. Exactly 64
  lookups (8 per bank) must reach the retry queues and every one of them
  must launch after the release. This catches mutant 21, which drops the
  lookup in slot 7.
- In every bank two sets stay full and take 48 steps of random lookups
  (new pixels, busy pixels and queued pixels, alone or two on consecutive
  cycles) and releases. A small model of the queue rules of the
  specification (section Retry queue) gives the fragments that must have
  launched after each step has settled, and the step checks exactly those.
  At the end ``CNT_RETRIES`` and ``CNT_CHAINED`` must match the model's
  counts. The run reported 303 fragments, 143 queued and 64 chained.

Mutants 2 and 27 let two slots be picked together, and the scoreboard sees
the merged fragment. Mutant 92 lets a younger entry of a set be retried
ahead of the older one, which the model sees as a launch out of turn.
Mutants 91 and 99 send a lookup of another set into the queue, which shows
in ``CNT_RETRIES``.

Held buffer
~~~~~~~~~~~

Partition mutant 13 loses entry 0 of the held buffer the first time its
reservation is returned, so every bank holds 255 fragments instead of 256.
``full_tables`` now fills bank 3 from lane 0 alone, once through its held
buffer (32 busy pixels, 320 fragments) and once through its retry queue.
The lane and the input queue hold the same fragments in both cases, so the
two plateaus must differ by 256 - 8 = 248. The run shows::

  full_tables: 263 fragments waiting in bank 3, 57 still at lane 0
  full_tables: 15 fragments waiting behind a full retry queue in bank 3

Gather and ready lists
~~~~~~~~~~~~~~~~~~~~~~

Top mutant 91 hides a wake that is alone in its gather queue and not
picked, and mutant 94 corrupts the prefetched link of ``u_bank0``'s ready
list while the list does not pop. Neither case arose, because no earlier
stall filled the launch register and the assembly buffer. ``launch_stall``
now clears ``FLUSH_EN``, holds ``launch_ready`` low and fills both with two
whole warps. It then sends one wake per bank, which must launch once
launches resume. A second pass fills every bank's gather queue and puts
four more misses on each ready list, and releases wake chained fragments
of every bank while the lists drain. Run alone, ``launch_stall`` fails on
both mutants. The sign-off run names ``overlap`` for mutant 94, since the
new fairness traffic also leaves ``u_bank0`` with a ready list of several
entries.

Crossbar fairness
~~~~~~~~~~~~~~~~~

Top mutant 96 serves lanes 0 and 2 of bank 6 alternately and starves lanes
1 and 3. ``overlap`` now sends 16 fragments on each of the four lanes to
one bank at a time, for every bank, and counts the other lanes'
handshakes while a lane waits with a fragment. The limit is three times
the lane count, to allow for the intake buffers. The correct design stays
at 9, and the mutant reached 38.

What still survives
-------------------

Four mutants survived round 2. No port-level test could tell the first
two apart from the design under the specification's rules, for these
reasons.

- Top mutant 14 clocks one row of ``u_bank1``'s link table on the falling
  edge. The row's load enable and data come from T2 registers, so in a
  zero-delay simulation the falling edge writes the value that the next
  rising edge would write, half a cycle early. A reader could notice only
  by reading that row combinationally on the same rising edge as the write.
  The chain pop reads the popped head, which is never the ready-list tail
  being written. The prefetch of the ready list takes a same-edge write
  from the write port, which gives the same value. The row therefore reads
  alike at every rising edge, and the mutant needs a timing check (or a
  gate-level simulation with delays) to be seen.
- Partition mutant 22 removes the reset of ``t2_append``. The register is
  loaded from ``t1_valid``, which is reset, so it reads 0 from the second
  cycle of any reset. It differs only during a reset of one cycle, which
  is far below the specified 160 cycles.
- Partition mutants 11 and 105 only delayed fragments by a cycle, which no
  rule of the specification bounded then. Round 3 answers them.

Round 3
=======

Partition mutants 11 and 105 only delay fragments by a cycle, and the
interface specification gave no rule that a delay broke. The rules that
the RTL implements are now stated under Bank timing in the interface
specification: when a new lookup enters T0, and when a miss takes the wake
register and a held-buffer read issues beside it. The reference model
gives the cycles (``admission_cycles`` and ``wake_cycles``), and
``model/gen_cases.py`` writes the expected warps to ``tests/cases/``.

The bench sees one-cycle delays at the launch port through the flush
timer. With ``FLUSH_TIMEOUT`` t, a lane written more than t cycles after
the one before starts a new warp, so a burst of wakes that must leave on
consecutive cycles must launch as one warp. ``full_tables`` runs six
admission cases (0, 5, 6, 6, 7 and 7 entries queued for another set, four
lookups from one lane on consecutive cycles, t from 1 to 3) and, in every
bank, a release that wakes a chained fragment followed by two misses, with
ten releases of other pixels holding the misses in the input queue until
then. Mutant 11 turns the burst behind five queued entries into two warps,
and mutant 105 moves the second miss into a warp of its own::

  BENCH FAIL full_tables: bank 1 with 5 queued, FLUSH_TIMEOUT 1: lookup 2 launched 3 cycles after lookup 1, expected the same warp
  BENCH FAIL full_tables: bank 0: wake of fragment 1 launched 2 cycles after fragment 2 at lane 0, expected the next lane of its warp

Those lines are from hand-made copies of the two mutants in a development
build. The sign-off runs below, on the RTL of commit ``1c5f66a`` with the
draw unchanged, report both as caught in ``full_tables``.

Commands::

  signoff run signoff/olu_bank.toml --only design,bench,mutants,coverage -j 4 --out build/tb3/e_olu_bank
  signoff run signoff/goby_olu.toml --only design,bench,mutants,coverage -j 4 --out build/tb3/e_goby_olu

=========================  ==============  ==============
draw                       before          after
=========================  ==============  ==============
partition, all modules     28 of 30        29 of 30
partition, control logic   19 of 20        20 of 20
top, all modules           29 of 30        29 of 30
top, control logic         20 of 20        20 of 20
=========================  ==============  ==============

All twelve runs pass with no mutant, in 16.1 s at the partition level and
14.2 s at the top (``rtl_simulation_s``), and the bench still has twelve
runs. Coverage stays at 100% of lines and branches at both levels.

The same round changed the reset runs. ``reset_core`` now starts with
``rst_n`` alone from a random start of every register, and ``shift`` loads
every chain in full with random data before both resets and again before
``rst_n`` alone. Every run checks the AXI handshake outputs at each core
edge through a core reset, including that none changes one core cycle
before a rising edge of ``axi_clk_out``. Two RTL copies showed that these
checks fail:

==========================================  ============================================================
RTL copy                                    first failure
==========================================  ============================================================
AXI handshake outputs not gated             ``reset_core``, ``reset_both`` and ``shift``: "AXI handshake
                                            outputs 11100 after the sixth edge that sampled rst_n low"
AXI port enable loaded on every edge        ``reset_core``: "AXI handshake outputs moved from 00110 to
                                            00000 with no rising edge of axi_clk_out (3 edges into a core
                                            reset, 0 after it)"; ``reset_both`` fails too, ``shift`` passes
==========================================  ============================================================

Still surviving
---------------

Top mutant 14 and partition mutant 22 stand, for the reasons given under
round 2: a link-table row clocked on the falling edge reads alike at every
rising edge in a zero-delay simulation, and the reset of ``t2_append``
matters only in a reset of one cycle, far below the specified 160.

The port mends' RTL changes the partition's draw. The reset of ``t2_append`` is drawn as number 23 there,
and the retry queue's same-set update inverted (number 92) is caught by the retry-order cases of
``full_tables``, which were written for it after it had survived the first sign-off of that RTL.

Revision 2
==========

The mutant check of revision 2 (``signoff/goby_olu_r2.toml``, in git history
at tag ``v1.1``) draws from the patched RTL with the patched testbench. It
caught 29 of 30 over all modules and 20 of 20 in control logic. The survivor
is mutant 14, the same link row of the partition's chain as in revision 1,
with the same reason.

No drawn mutant touched the lines that revision 2 changes in ``olu_csr``, so
five were put in by hand and run through all twelve tests:

======================================================  =======================================
mutant                                                  result
======================================================  =======================================
AXI-side ``FLUSH_TIMEOUT`` reset of 64                  caught in ``flush``, ``reset_axi``,
                                                        ``reset_both``, ``reset_core``,
                                                        ``seed``, ``shift``
``ERROR`` set by an error in the clear's own cycle      caught, error at c - 1
``CLEAR`` also zeroes ``ERROR_KEY``                     caught
``CLEAR`` acts in both core cycles of its command       caught, error at c
core-side copy of ``FLUSH_TIMEOUT`` reset to 64 and 63  survives
======================================================  =======================================

The last one stays. The core-side copy loads the AXI-side register from the
second core edge after ``rst_n`` rises, before any fragment can reach the
assembly buffer (``frag_ready`` is 0 until the fourth edge), and an AXI reset
alone reaches it through the same copy. Its reset value never reaches the
flush timer, so no test at the ports can see it.
