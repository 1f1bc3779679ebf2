Setup slack for metal-only fixes on the 1 GHz grade
===================================================

Both levels of the grade carry the same spare-cell islands as release 1.4, placed by the 25 um cover rule. A fix
made with them adds a spare gate and up to about 50 um of wire to a path, so it fits only where the endpoint keeps
enough setup slack. We counted, at each level and in each mode, the setup endpoints that keep the slack each kind
of spare needs, and did the same for release 1.4 at 900 MHz.

The grade's figures are from the development build of commit ``63c0dc9`` and its development sign-off timing:

- partition: run ``olu_bank_1ghz.power`` (``build/dev_signoff/olu_bank_1ghz.power``) with
  ``constraints/olu_bank_1ghz``;
- top: run ``goby_olu_1ghz.power`` (``build/dev_signoff/goby_olu_1ghz.power``) with
  ``constraints/goby_olu_1ghz`` and the partition's slow view ``build/olu_bank_1ghz/views/olu_bank_slow.lib``
  (SHA-256 ``ea41ecf94df9ecf8``, as in the run's report).

Release 1.4 is release 1.3's partition and revision 3's top, taken from the main build's sign-off runs:

- partition: ``build/signoff/olu_bank`` with ``constraints/olu_bank``;
- top: ``build/signoff/goby_olu_r3`` with ``constraints/goby_olu`` and ``build/olu_bank/views/olu_bank_slow.lib``
  (SHA-256 ``b299a07d0b1cf5a4``, as in the run's report).

Slack a fix needs
-----------------

Revision 3 routed 15 new connections through spares of two islands (run record "Revision 3: metal-only fix with
the spare cells", section Each new connection). Each cost 16 to 76 ps at SS, wire and gate together, and
almost all of it is in the gate. The specification's estimate for the full 50 um of wire is higher (section Spare
cells, Reach). On its data pins the fix cost 63.0 ps (``s_axi_rdata[0]``) and 65.3 ps (``s_axi_bresp[1]``) of
setup, one AO22x1 each, 12.4 and 11.3 um of wire from the flop.

=========================  ======================  ==============  ==================
spare                      revision 3, routed,     estimate at     needed at the
                           wire + gate at SS       50 um, SS       endpoint, grade
=========================  ======================  ==============  ==================
INVx2                      16.3 ps (1 connection)  47 ps           about 60 ps
NAND2x1, NOR2x1            24.9 to 41.9 ps (6)     80 to 83 ps     about 100 ps
AO22x1                     49.4 to 75.7 ps (8)     100 ps          about 100 ps
AOI22x1, OAI22x1, XOR2x1   not used                84 to 93 ps     about 100 ps
=========================  ======================  ==============  ==================

Every routed connection stayed inside its estimate, so we take the estimates, rounded up, as the slack that a fix
needs at its endpoint: about 60 ps for an INVx2 and about 100 ps for any x1 gate. The slow edge of an x1 gate
also raises the setup time of the flop behind it by 19 to 24 ps. The rounding covers that for the NAND2 and
NOR2, but not in full for an AO22x1 at the whole reach.

Set-up
------

``scripts/endpoint_slack.py`` times one level in one ``sta`` session a mode, with 4 threads, and writes every
endpoint's worst setup slack to a table. For the grade's partition:

.. code-block:: text

   python3 scripts/endpoint_slack.py --netlist $RUN/layout/final.v --spef $RUN/parasitics/SS.spef \
       --top olu_bank --sdc-dir constraints/olu_bank_1ghz --libs $SS_LIBS \
       --macro-libs $NLDM/fakeregfile_128x64.lib $NLDM/fakeram_256x64.lib \
       --modes func shift capture --thresholds 60 100 --out olu_bank_1ghz.tsv

``$SS_LIBS`` is the ten SS libraries of sign-off's timing set-up (AO, INVBUF, OA, SEQ and SIMPLE, RVT and SLVT),
with the two SEQ libraries taken from the run's own ``liberty`` folder. At the top the partition's slow view is
added to ``--macro-libs``. The session follows sign-off's timing runs:

- the final netlist that the run read, with sign-off's SS extraction;
- the mode's constraints, sourced from the repository root with the clock tree marked as built, so that the
  port budgets count from the tree's mean arrival;
- propagated clocks, on-chip variation, recovery and gated-clock checks;
- the SPEF read a second time after the constraints, so that the port loads reach every net's delay model.

Every path group is listed with one path per endpoint, and an endpoint keeps its worst slack over the groups.
The endpoints are register data, scan-input and scan-enable pins, clock-gate enables, SRAM input pins, output
ports and, at the top, the partitions' input pins timed through the view (1,104 in func and capture, 1,112 in
shift). The script stops on any error, on any warning but the kit's Liberty warnings, on an unfinished endpoint
list and on a missing input. A missing SPEF:

.. code-block:: text

   endpoint_slack: missing /var/cache/goby-olu/build/dev_signoff/olu_bank_1ghz.power/parasitics/SS_missing.spef

and release 1.4's partition SPEF on the grade's partition netlist:

.. code-block:: text

   endpoint_slack: olu_bank func: sta reported 330120 errors or warnings, the first: Warning 1650: /var/cache/goby-olu/build/signoff/olu_bank/parasitics/SS.spef line 45506, net net3009 not found.

The line goes on with the path of the session's log. Both runs exited with code 1 and wrote no table.
``tests/test_endpoint_slack.py`` covers the parsing and counting without ``sta``.

Results
-------

Endpoints with at least 60 ps and at least 100 ps of setup slack at SS. The partition's rows hold for each of the
eight partitions, which share one layout.

1 GHz grade:

=========  =======  =========  ================  ================  ==========
level      mode     endpoints  60 ps or more     100 ps or more    worst (ps)
=========  =======  =========  ================  ================  ==========
olu_bank   func     8,241      8,237 (99.95%)    8,204 (99.55%)    +55.0
olu_bank   shift    12,251     12,061 (98.45%)   9,843 (80.34%)    +30.2
olu_bank   capture  8,241      8,241 (100%)      8,241 (100%)      +2,935.0
goby_olu   func     22,601     22,601 (100%)     22,533 (99.70%)   +62.0
goby_olu   shift    32,261     32,261 (100%)     32,261 (100%)     +108.1
goby_olu   capture  22,602     22,602 (100%)     22,602 (100%)     +2,593.1
=========  =======  =========  ================  ================  ==========

Release 1.4, 900 MHz:

=========  =======  =========  ================  ================  ==========
level      mode     endpoints  60 ps or more     100 ps or more    worst (ps)
=========  =======  =========  ================  ================  ==========
olu_bank   func     8,241      8,241 (100%)      8,231 (99.88%)    +67.1
olu_bank   shift    12,251     12,244 (99.94%)   9,428 (76.96%)    +56.6
olu_bank   capture  8,241      8,241 (100%)      8,241 (100%)      +2,928.9
goby_olu   func     22,601     22,601 (100%)     22,601 (100%)     +133.8
goby_olu   shift    32,261     32,261 (100%)     32,261 (100%)     +117.3
goby_olu   capture  22,602     22,602 (100%)     22,602 (100%)     +2,591.7
=========  =======  =========  ================  ================  ==========

In sign-off's own endpoint lists the partition in shift reads 9,855 at 100 ps in the grade, and 12,237 and 9,331
in release 1.4 (see Agreement with sign-off).

Where no spare fits on the grade
--------------------------------

In func and capture almost every endpoint keeps 100 ps, and in shift only the partition's scan-enable pins fall
short. A fix on the grade is blocked on a few port and pipeline paths, where no spare fits or only an INVx2
does:

- Partition, func: no spare fits on the four clock-gate enables of ``u_input``'s slots, fed from ``lookup_valid``
  (+55.0 to +57.7 ps). Only an INVx2 fits on 33 more: the tag SRAMs' ``wdata_in`` from ``u_pipe``'s head
  registers (10, from +74.4 ps), ``u_pipe``'s base and free registers behind the set registers (9, from
  +71.7 ps), ``u_input``'s slot registers from ``lookup_data`` and ``lookup_valid`` (10) and
  ``u_chain.ready_next`` (4). Release 1.4 had 10 such endpoints and none below 60 ps.
- Partition, shift: only scan-enable pins fall below 100 ps, all on paths from ``scan_en``, 190 of them below
  60 ps (+30.2 ps at worst). No fix puts a gate on these, but a fix that stitches a spare flop into a chain joins
  one of these nets with its SE pin and has to be timed in shift first.
- Top, func: nothing falls below 60 ps, and 68 endpoints take an INVx2 but no x1 gate: ``u_router``'s release
  registers and port gates behind ``rel_data`` and ``rel_valid`` (55, from +62.0 ps), ``u_gather.rank`` behind
  ``u_repacker.fill`` (7), ``u_intake``'s lane gates from ``frag_valid`` (4), ``u_repacker.launch_valid`` from
  ``rst_n`` and one ``u_csr`` counter bit. Release 1.4's top kept 100 ps everywhere.
- Shift at the top and capture at both levels keep more than 100 ps on every endpoint.

Agreement with sign-off
-----------------------

We compared every endpoint's slack with the listing of the same run's timing (``timing/<mode>/SS``), and the
worst with the run report's ``setup_slack_<mode>_SS_ns``. The endpoint sets are identical in all twelve sessions.

=====================  =======  ===============  ===============  =================
level                  mode     worst, script    worst, report    largest endpoint
                                (ps)             (ps)             difference (ps)
=====================  =======  ===============  ===============  =================
olu_bank, grade        func     +55.04           +55.12           0.08
olu_bank, grade        shift    +30.15           +30.23           0.08
olu_bank, grade        capture  +2,935.04        +2,935.12        0.08
goby_olu, grade        func     +61.98           +61.53           0.45
goby_olu, grade        shift    +108.14          +108.14          0.07
goby_olu, grade        capture  +2,593.07        +2,594.84        1.77
olu_bank, release 1.4  func     +67.10           +67.10           1.62
olu_bank, release 1.4  shift    +56.59           +54.97           1.62
olu_bank, release 1.4  capture  +2,928.91        +2,927.30        1.62
goby_olu, release 1.4  func     +133.85          +133.77          0.08
goby_olu, release 1.4  shift    +117.30          +117.30          0.16
goby_olu, release 1.4  capture  +2,591.72        +2,592.14        0.42
=====================  =======  ===============  ===============  =================

The worst endpoint is the same in both in every session. In the grade's partition in func it is
``u_input.g_slot[1].u_slot.u_gate.u_icg/ENA``, +55.04 ps against sign-off's +55.116 ps. In release 1.4's
partition in func it is the register path into ``u_pipe.g_tag[0].u_tag.u_macro/wdata_in[44]``, which agrees
with the report's +67.099 ps to its last digit.

Every difference larger than 0.01 ps lies on a path that starts or ends at a port. The port budgets count from
the register whose clock arrival is nearest the tree's mean, and our session picks a different one from
sign-off's (``u_chain.g_link[63].u_link.data_out[2]`` against ``u_pipe.t1_data[20]`` in the grade's partition in
func). In sign-off's session the SRAMs, and at the top the partitions, are macros of the layout database and stay
out of the mean. Our session reads a netlist, where their clock pins count as registers. We read that cause from the
arrival procedure that the constraints call and did not confirm it by a run without the macros. The counts
differ only in the partition's shift mode, where many scan-enable pins lie just above 100 ps. In release 1.4
the 1.6 ps offset moves 97 of them across 100 ps (9,428 against sign-off's 9,331) and 7 across 60 ps (12,244
against 12,237). In the grade the 0.08 ps offset moves 12 across 100 ps (9,843 against 9,855). Every other
count is the same from both lists.

What failed or was not checked
------------------------------

- The first timing of the grade's top read the partition's view while a build was rewriting it and came out up to
  32 ps away from sign-off on partition pins and ports. The figures above are from a copy of the view whose
  SHA-256 equals the run report's input.
- Only setup at SS is counted. Hold at FF, where revision 3 asked 20 ps of every tapped source, and setup at TT
  and FF are not.
- An endpoint's count says nothing about the source that a fix taps. A source that drives the added wire and
  spare input switches later on every path it starts (31 to 42 ps for a lightly loaded SDFHx1 output in the
  specification's estimate), and those paths are not counted here.
- BUFx2 and the spare flop have no figure of their own.
- Crosstalk on a fix's new wires is not analysed, as for the rest of the block.
- The partition's internal paths are counted in the partition alone with its own constraints, not in the top's
  clock tree. The top's rows hold the partitions' input pins only.
- The sessions report drivers without parasitics: 160 and 930 in the grade's partition and top, 162 and 923 in
  release 1.4. In the grade's lists they are unconnected outputs (spare cells, full-adder carries, two clock
  trunk buffers, the partitions' ``stat_lookup``), tie cells and unused input ports. The script prints the
  count and does not fail on it.
- The grade's runs are development sign-off runs of timing and power only, not a full sign-off.
