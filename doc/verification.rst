.. ==========================================================================
.. verification.rst
.. Top-level testbench runs and the four-state run
.. ==========================================================================

========================
Girasol-DET Verification
========================

The design is verified at its top level, ``girasol_det``, by one self-checking testbench,
``tb/girasol_det_tb.sv``, which was written from the Girasol-DET Design Specification and the
Girasol-DET Interface Specification and not from the RTL. It compares every LLR with the vectors that
the reference model writes into ``tests/cases/``, and checks the ports' timing rules in every cycle. A
short four-state simulation in ``tests/xcheck/`` covers unknown values after reset, which the
two-state Verilator runs cannot see.

1. Testbench
============

1.1 Clocks and sampling
-----------------------

``clk`` runs at the period given by ``+period_ns`` (889 ps in ``func``), with its first rising edge at
1 ns. ``pclk`` runs at 10 ns with its first rising edge at 3.271 ns, so the phase between the clocks
moves by 0.249 of a ``clk`` period every ``pclk`` cycle and sweeps every offset in a run. Inputs are
driven at falling edges. Outputs are sampled 1 ps ahead of each rising edge, which is the value that a
receiver takes at that edge, and the reset pins move only where they are at least 20 ps away from a
rising edge of either clock, so that the edge at which a synchronizer first sees a reset is known.

1.2 Checks in every run
-----------------------

The checks below are applied in every cycle once the power-up reset has acted.

==========================================  =================================================================
Check                                       Rule
==========================================  =================================================================
LLR values                                  Equal to the case's ``N.llr.hex`` entry for that pair, in both lanes
Latency                                     Exactly 13 ``clk`` cycles from the edge that samples a valid pair
                                            to the edge at which ``llr_valid`` is sampled high for it
Pair count                                  One output pair for every accepted input pair, and none other
Idle outputs                                ``llr_l0`` and ``llr_l1`` zero while ``llr_valid`` is low
Main reset                                  ``llr_valid`` low from the fourth edge at which ``rst_n`` is seen
                                            low. Pairs are accepted from the third edge at which it is seen
                                            high. Pairs in flight when it falls may be lost.
``apb_pready``                              High only in an access phase, for one cycle per transfer, and low
                                            from the fourth edge at which ``presetn`` is seen low
``apb_pslverr``                             High only with ``apb_pready``
``apb_prdata``                              Zero except in the completion cycle of a read without error
Transfer length                             At most 6 ``pclk`` cycles from the setup phase to ``apb_pready``,
                                            with at least 4 idle cycles before each transfer
Time-out                                    No ``apb_pready`` within 40 ``pclk`` cycles, or the run's
                                            watchdog (2 ms of simulated time) fails the run
==========================================  =================================================================

In the three cycles after ``presetn`` is first seen low the bench has already dropped its transfer,
as a master on the same reset would, while the slave can still complete it, so ``apb_pready`` and
``apb_prdata`` are not judged in those cycles. A mismatch prints the case, the pair index, the expected
and the received LLRs, and the run ends with ``BENCH FAIL`` after ten failed checks.

1.3 Directed stimulus
---------------------

Directed tests use tag zones, whose output weights and output shift are zero, so that every LLR
equals the zone's output bias (the tag, from -31 to 31). The zone that is active after a swap can then
be read from the LLRs without a model, and the rest of the zone record holds random data that is read
back over APB. The bench keeps its own copy of every zone word and register that it writes.

A transfer cut by ``rst_n`` must end with ``apb_pslverr`` when the reset took effect at least 4
``pclk`` periods before the transfer's ``apb_pready`` cycle. That is the time the Design Specification,
section 6.3, gives for the reset state to cross and end the transfer (up to 3 cycles through the
synchronizer and one for the slave). A transfer completed closer to the reset may end without error,
and a zone write that ends without error must have written its word.

Two rules are judged against the ``clk`` edges that follow a transfer's setup edge P0, because the
edge at which the ``clk`` side performs a transfer cannot be seen at the ports. The request cannot
rise before P0 and rises by the next ``pclk`` edge P1, the synchronizer shows it from the second to the
third ``clk`` edge after it rises, and a register write is done within the 2 cycles that follow.
A commit is therefore armed from the third ``clk`` edge after P0 at the earliest, so a
``sector_start`` at the fourth edge or earlier never applies the set, and one from the seventh ``clk``
edge after P1 always does. A ``zone_load`` completes 2 edges after it is sampled and an APB access
can hold it back by at most 2 more, so a ``sector_start`` 4 edges after the ``zone_load`` must swap
in the requested zone wherever the load falls in a zone write.

The offset_phases case commits six sets of offsets during its stream. A line buffer word holds four
samples, and the phase of a delay (the delay modulo 4) decides which position of which word each lane
reads in each pair, so the sets give every reader a buffered delay at every phase: (0, 13, 602),
(9, 0, 1,023), (514, 263, 0), (19, 0, 8), (0, 1,022, 17) and (1,024, 600, 0). The generator checks
that one lost bit in each buffered reader, lane and pair parity of every sector changes the LLRs.

The ``reset_main`` run also pulses ``rst_n`` for two ``clk`` edges, far below its minimum length, in
each ``clk`` cycle of an ``OFFSET2`` write. Such a pulse is outside what the specification allows, so
neither the response nor the end of the transfer is judged, and a transfer that is still waiting
12 ``pclk`` cycles after its setup edge is ended by ``presetn`` at its minimum length. Only the rule of
the Design Specification, section 6.2, is checked: a request left high across the reset is never
performed by the new state, so ``OFFSET2`` must read its reset value afterwards. The rule is judged
when the first ``clk`` edge that sees ``rst_n`` low is at or after the first ``clk`` edge after P1,
because the request rises by P1 and is shown by the third ``clk`` edge after it. An earlier
pulse may also end before the ``clk`` side has seen the request, which then performs it as a new
transfer, so ``OFFSET2`` may read either value there.

The ``reset_release`` run applies both resets together at their minimum lengths and releases
``presetn`` first. A write, to ``OFFSET0`` or to a zone word, is set up at the first or the second
``pclk`` edge that ``presetn`` allows, and ``rst_n`` rises half a ``clk`` period after one of the ``clk``
edges around that setup edge. For the first edge the rise is swept from the sixth ``clk`` edge before
it to the 24th after it, and for the second edge from the 17th before to the 12th after. Each point is
judged by the rows of release 1.0's table (Interface Specification, section 5.2), and the register or
word is read back at the first transfer that ``rst_n`` allows. In the third row only a write that ends without error is
judged, and it must have taken effect.

2. Runs
=======

The runs are selected by plusargs and are listed in the table below, with the findings of the design
review that each covers (R1 to R10 from the plan review, S1 and S2 from the second review).

=================  ======================================================================  ==============
Run                Coverage                                                                Findings
=================  ======================================================================  ==============
``workload``       The sustained workload case: six sectors with a zone switch at each,    R1, R10
                   zones that differ in every weight, bias and shift, every LLR
                   compared. Prints ``llrs_per_cycle``, ``latency_cycles`` and the stream
                   window (``stream_start_ns``, ``stream_end_ns``).
``gaps``           The gaps case: ``smp_valid`` gaps with random data and strobes in the   R10
                   gaps, offsets committed and a zone rewritten during the stream. Prints
                   ``gaps_llrs_per_cycle``, which must be below 2.0.
``offsets``        Cases ``offsets_a`` to ``offsets_e``, each after both resets: offsets   R3
                   (10, 47, 610) and (0, 37, 600) must give identical LLR streams, and
                   (4, 6, 8), (1,024, 1,024, 1,024) and (0, 1,024, 1,024) keep the
                   latency at 13. Then the offset_phases case, six sectors whose sets
                   are committed during the stream and give every reader a buffered
                   delay (8 to 1,024) at each phase of a four-sample word. Prints
                   ``offsets_latency_cycles``.
``zone_sweep``     The zone_sweep case: ``zone_load`` from 2 cycles before to 12 cycles    R1, R2, R4
                   after a ``sector_start``, with and without gaps, zones differing only
                   in b1, s2 or b3, and the switch with llr[n0] = 0, llr[n0+1] = 31.
``apb``            Reset values; register read-back; ``apb_paddr[1:0]`` ignored; every     R5, S1
                   error of Interface section 4 (unmapped addresses, including those one
                   address bit from a register or zone word, macro 3, writes to ID,
                   STATUS and DELAYn, offsets above 1,024) with no effect and zero read
                   data; every zone and macro written and read back; a word write
                   keeping its row; COMMIT, STATUS and DELAYn through commits, a later
                   commit, a staged write after a commit and ``sector_start`` with and
                   without ``smp_valid``; a commit against one ``sector_start`` at each
                   clk edge from 1 to 20 after its setup edge; loads kept behind a
                   token, a ``sector_start`` while one is kept, and a second load up to
                   12 edges after the launch; ``zone_load`` on each clk edge from 3
                   before to 34 after the setup edge of a zone write, loading another
                   zone or the written one, judged by read-back and by a swap 4 edges
                   after the ``zone_load``; ``zone_load`` held high for 1,000 cycles
                   during zone writes; back-to-back swaps; then the mixed_commit case.
``reset_main``     ``rst_n`` at its minimum length: alone in random traffic from a random  S2
                   state, with a read started while it is in effect (``apb_pslverr``);
                   in the setup, first access and later access cycle of a register
                   write, a read and a zone write; in each ``clk`` cycle from 3 before
                   the setup edge to the end of a zone write, with the word read back
                   old or new and its neighbour unchanged. After each: a pair and a zone
                   load at the third edge, the first APB access allowed, a swap, and
                   the registers at their reset values. Then a two-edge ``rst_n`` pulse
                   in each clk cycle of an ``OFFSET2`` write, and the reset_base case.
``reset_apb``      ``presetn`` at its minimum length while the workload stream runs and    R5
                   is compared in full: alone, and in each phase of a register write, a
                   write to ID, a zone read and a zone write, each followed by an access
                   at the third ``pclk`` edge, which must get its own response. Then a
                   zone write held back by a held ``zone_load`` and cut by ``presetn``,
                   and a write at the first allowed edge, both taking effect.
``reset_both``     Both resets at their minimum lengths in random traffic with a zone      S2
                   write in flight: together, ``presetn`` first and ``rst_n`` within it,
                   and the reverse. Then both together and the reset_base case.
``reset_release``  Both resets at their minimum lengths with ``presetn`` released first,
                   and a write at the first or second edge allowed after it while
                   ``rst_n`` rises at each ``clk`` edge around the setup edge
                   (Interface Specification, section 5.2). Then the registers at their
                   reset values and a swap.
=================  ======================================================================  ==============

The workload's in-stream register reads are left out of ``reset_apb``, whose APB port is busy with the
``presetn`` events. ``+seed=N`` (default 1) moves every random reset time, random datum and the random
traffic, and ``reset_main``, ``reset_apb`` and ``reset_both`` are also run with seeds 2, 3 and 4.
Those eleven runs are the bench's list in ``design.json``, which the sign-off command runs in its
bench, coverage and mutant checks. ``reset_release`` is given to the command as an extra bench of the
same testbench in its configuration, so it runs in the coverage and mutant checks but not in the bench
check, and it does not count toward the mutant figure of a release.

3. Four-state run
=================

``tests/xcheck/run.sh`` simulates ``girasol_det`` with Icarus Verilog (``iverilog -g2012``), the
project's model of fakeram7_64x256, the kit's model of fakeram7_256x32 and the ICG model. The
inputs are unknown until both resets are applied. From the first edge after both resets have acted,
``llr_valid``, ``apb_pready`` and ``apb_pslverr`` must be known at every rising edge, and ``llr_l0``
and ``llr_l1`` must be known while ``llr_valid`` is high. The stimulus writes two zones, commits
offsets that send readers through their line buffers, streams 1,800 cycles with loads, swaps and APB
reads, and pulses each reset alone in traffic. The script fails on any unknown value, on a warning
from a RAM model about an unknown control, and when the run cannot be built or ends without its
verdict.

The kit's fakeram7_256x32 model ORs every write into the old word and holds a timing block that Icarus
cannot read. The script therefore runs on a copy under ``build/`` that writes the word and has no
timing block. The script is shown to fail on ``tests/cases/xcheck_unreset_busy.patch``, which leaves
the APB slave's busy flip-flop without reset, with
``tests/xcheck/run.sh --patch tests/cases/xcheck_unreset_busy.patch``.

4. Not covered
==============

The items below are not checked by these runs.

* The ``shift`` mode and the scan chains, which are stitched in the layout.
* The port-access cycle of an APB zone write cannot be seen at the ports. The ``zone_load`` sweep
  covers it by the window of Design Specification, section 6.2 (request at ``pclk`` edge P0 or P1,
  2 to 3 cycles to cross, then decode and the pair), with margin.
* A commit cannot be placed against a ``sector_start`` from ``pclk`` to the exact edge, so the rule of
  Interface section 4.2 is judged only through the bounds of section 1.3. A ``sector_start`` from the
  fifth ``clk`` edge after the setup edge to the sixth after the next ``pclk`` edge may apply the set
  or not.
* The specification does not give the ``pclk`` edge at which a transfer's request rises. A request
  that rises one ``pclk`` cycle later than in this RTL, for instance on the first transfer after
  ``presetn``, still lets the transfer end within the 6-cycle bound and is not seen, unless ``rst_n``
  ends during that transfer as in the ``reset_release`` run.
* ``STATUS.LOAD_BUSY`` and ``SWAP_BUSY`` are checked only while they are held up by strobes on every
  cycle, because a single load or token ends before an APB read can land.

5. Results
==========

The runs were built with Verilator 5.046 (``--binary --timing``, ``--x-initial unique``) on the RTL
of this checkout and run with ``+period_ns=0.889``. Every run ends with ``BENCH PASS``. The CPU time
of each run and the figures it prints are given in the table below.

==========================  ========  ==================================================================
Run                         CPU (s)   Figures
==========================  ========  ==================================================================
``workload``                0.5       ``llrs_per_cycle`` 2.000, ``latency_cycles`` 13,
                                      ``apb_cycles_max`` 4
``gaps``                    0.4       ``gaps_llrs_per_cycle`` 1.410
``offsets``                 0.7       ``offsets_latency_cycles`` 13
``zone_sweep``              0.5
``apb``                     2.5       ``apb_cycles_max`` 4
``reset_main``              1.2
``reset_apb``               0.6
``reset_both``              0.7
``reset_main +seed=2``      1.2
``reset_apb +seed=3``       0.7
``reset_both +seed=4``      0.6
``reset_release``           0.5
==========================  ========  ==================================================================

In the ``rst_n`` sweep across a zone write, the 12 resets that took effect up to 8 ``clk`` cycles
after the setup edge ended the transfer with ``apb_pslverr`` (5 with the old word, 7 with the new),
and the 40 later ones ended without error with the new word. In the commit sweep the set was applied
by every ``sector_start`` from the sixth ``clk`` edge after the setup edge on. Of the 37 short ``rst_n``
pulses across an ``OFFSET2`` write, the 8 first seen low at the first to the eighth ``clk`` edge after
the setup edge left the transfer waiting until ``presetn``, the next 2 ended it with ``apb_pslverr``,
and the 27 later ones came after the ``clk`` side had answered it, so it ended without error.
``OFFSET2`` read 0 after all 37, of which 25 are judged. Seeds 2 to 25 of ``apb``, ``reset_main``,
``reset_apb`` and ``reset_both`` with randomized initial register values, and the runs at 0.8, 1.0 and
1.3 ns, also pass. The four-state run passes on the RTL and fails on the patch. Gate-level runs are made
by the sign-off command and were not run here.

In ``reset_release`` at 889 ps, every write judged by the second row of the Interface Specification,
section 5.2, ended with ``apb_pslverr`` at P0 + 3 (24 rises, first edge) or P0 + 2 (12 rises, second
edge) and left the register or word unchanged. Among the rises of the third row, the write at the
first edge ended with ``apb_pslverr`` and took effect for the one rise in the ``clk`` cycle before P0,
and the write at the second edge did so for the 12 rises from the ``clk`` cycle before the first edge
to the one before P0. The run also passes at 0.8, 1.0 and 1.3 ns.

The mutant check of the sign-off command (``signoff run signoff/girasol_det.toml --only mutants``)
catches all 30 mutants drawn over all modules and all 20 drawn in control logic, one of them set aside
by the command's rule and redrawn. The eleven runs of ``design.json`` alone catch 29 of the 30, and
that is the figure that binds at a release until ``reset_release`` joins that list. The mutant that
only ``reset_release`` catches inverts the reset value of the output flip-flop of the synchronizer that
brings the main reset state to the ``pclk`` side. The slave then holds back by one ``pclk`` cycle the
request of a transfer set up at the first edge allowed after ``presetn``. With ``rst_n`` still low at
that edge, the ``clk`` side has left its reset by the time the request reaches it, so it performs a
write that the slave ends with ``apb_pslverr``, against the second row of the Interface Specification,
section 5.2. At 889 ps the run fails at the rises from the first to the tenth ``clk`` edge after the
setup edge, where it stops on its tenth failed check. With the same change made by hand to a copy of
the RTL, it fails at the first 9 rises at 1.0 ns and the first 6 at 1.3 ns.

6. ECO 1 bench
==============

ECO 1 (Girasol-DET Interface Specification, section 5.1) changes the testbench with the RTL, as part of
the same patch in ``eco/``, applied to a copy under ``build/girasol_det_eco1/src``. Release 1.0's bench
in ``tb/`` is unchanged. The ECO's bench list in ``eco/design.json`` holds the same twelve runs as the
release's, with ``reset_rise`` in the place of ``reset_release``.

``reset_release`` keeps its sweep and is judged by the table of section 5.1. A write whose ``rst_n`` rose
less than 1 ``clk`` period before P0 - 1, or later, must end with ``apb_pslverr`` at P0 + 2, one whose
``rst_n`` rose 3 or more ``clk`` periods before P0 - 1 must end without it, and a write that ends with
``apb_pslverr`` must have had no effect, whenever ``rst_n`` rose.

``reset_rise`` first runs the ``reset_release`` sweep and then sweeps the rise of ``rst_n`` across a
transfer in three release orders, as given in the table below. A transfer is set up at the third or the
fourth ``pclk`` edge at which ``presetn`` is high, and ``rst_n`` rises half a ``clk`` period before
each ``clk`` edge from 10 edges before P0 - 1 to 38 after it, which is past the transfer's end. Each
point is run with four transfers: a write to ``OFFSET0``, a write to ``COMMIT``, a write to a zone word
and a read of ``ID``. Once both resets have ended, the register, the commit status or the word is read
back at the first transfer allowed. A transfer that ended with ``apb_pslverr`` must have left it
unchanged, one that ended without must have changed it (or returned ``ID``), and the first two rows of
the table in section 5.1 must give their outcome and end edge.

=================  ============================================================  ==========
Order              Resets                                                        Transfers
=================  ============================================================  ==========
``presetn`` first  both pulsed at their minimum lengths, ``presetn`` released    392
                   first and ``rst_n`` at the swept time
``rst_n`` alone    ``rst_n`` pulsed at its minimum length, ``presetn`` high      392
``rst_n`` first    both pulsed, ``rst_n`` released 0.2 ns to 9 ``clk`` periods   80
                   before ``presetn``
=================  ============================================================  ==========

On the patched RTL at 889 ps the run ends with ``BENCH PASS`` in 6.4 s. Of the 864 transfers of its
own sweep, 201 completed without error in the first row of the table, 635 ended with ``apb_pslverr`` at P0 + 2 in the
second, and 28 fell between the two (23 completed, 5 ended with ``apb_pslverr``), each consistent with
its effect. The other eleven runs pass on the patched RTL too.

On release 1.0's RTL the same bench fails. Its first failed check is in the ``reset_release`` sweep:

.. code-block:: text

   CHECK FAILED at 8738.271 ns: setup at the first edge after presetn, rst_n after clk edge -6: the
   write ended 4 pclk edges after its setup edge with pslverr 0, expected apb_pslverr after 2

The bench stops at its tenth failed check. A copy with that limit lifted, run on release 1.0's RTL to
see the whole sweep, reports 244 failed checks, among them 42 transfers in the ``reset_rise`` sweep and
13 writes in the ``reset_release`` sweep that ended with ``apb_pslverr`` and took effect, which is the
defect itself:

.. code-block:: text

   CHECK FAILED at 9818.271 ns: setup at the first edge after presetn, rst_n after clk edge -1: the
   write that ended with apb_pslverr took effect

7. ECO 2 bench
==============

ECO 2 (Girasol-DET Interface Specification, section 4.2) carries its bench change in the same patch as
its RTL change, applied on top of ECO 1's under ``build/girasol_det_eco2/src``. The speed grade's source
takes both patches. The bench list of ``eco/design_eco2.json`` and ``grade/design.json`` keeps twelve
runs: ``zone_sweep`` is followed by ``status_edge`` in the same simulation (``+then=status_edge``), and
``+test=status_edge`` runs the sweep alone.

``status_edge`` keeps a model of the zone and commit state after every ``clk`` edge, built from the load
and swap rules of the Interface Specification, section 3.1, and the register definitions of section
4.2, and fed from the strobes as the bench drives them. The ``clk`` edge whose state a register read
returns is given by the crossing only within bounds, so the run measures it first. It requests a load
at every edge, with ``zone_id`` equal to the edge number modulo 64, reads ``STATUS`` six times, and
takes the edge from bits 13:8. Every read is set up between a quarter and three quarters of a ``clk``
period after a ``clk`` edge, so the edge does not move from read to read, and the six reads must agree.

The sweep then moves ``sector_start`` one edge at a time from 16 edges before the read's edge to 14
after it, in the three cases of the table below, once with ``STATUS`` reads and once with ``COMMIT``
reads: 186 reads in all. Every bit of every word is compared with the model's word for the read's
edge, and a failed read names the case, the offset of ``sector_start``, the word read, the word
expected and the fields that differ.

====================  ===================================================================  ========
Case                  Set-up before each read                                              Words
====================  ===================================================================  ========
First swap            ``rst_n`` alone pulsed at its minimum length, zone 5 written,        6
                      ``OFFSET0`` = 100, ``COMMIT`` = 1, load of zone 5 at s - 4
Zone A to zone B      zones 9 and 54 swapped in by turns, ``COMMIT`` = 1, load at s - 4    10
Load one edge ahead   zone 21 swapped in and loaded, ``COMMIT`` = 1, load of zone 42 at    4
                      s - 1, so the ``sector_start`` applies the set and launches nothing
====================  ===================================================================  ========

The Words column counts the distinct ``STATUS`` words that the model expects over the sweep. On the
patched RTL at 889 ps all twelve runs pass, in 8.6 s together, and ``status_edge`` alone also passes at
0.8, 1.0 and 1.3 ns. On release 1.1's RTL the sweep fails exactly where ``sector_start`` is sampled at
the read's own edge, once in each of the six sweeps:

.. code-block:: text

   CHECK FAILED at 38939.644 ns: first swap of zone 5, STATUS read, sector_start at read edge +0: read 0x0000050b, expected 0x0005051a (ARMED, SWAPPED, 21:16)
   CHECK FAILED at 48919.558 ns: first swap of zone 5, COMMIT read, sector_start at read edge +0: read 0x00000001, expected 0x00000000 (ARMED)
   CHECK FAILED at 56759.649 ns: swap from zone 9 to zone 54, STATUS read, sector_start at read edge +0: read 0x0009361b, expected 0x0036361a (ARMED, 21:16)
   CHECK FAILED at 62879.525 ns: swap from zone 9 to zone 54, COMMIT read, sector_start at read edge +0: read 0x00000001, expected 0x00000000 (ARMED)
   CHECK FAILED at 69029.627 ns: zone 21 in use, load of zone 42 one edge ahead, STATUS read, sector_start at read edge +0: read 0x00152a15, expected 0x00152a14 (ARMED)
   CHECK FAILED at 75119.277 ns: zone 21 in use, load of zone 42 one edge ahead, COMMIT read, sector_start at read edge +0: read 0x00000001, expected 0x00000000 (ARMED)
   BENCH FAIL: 6 checks failed

With ``FUSION_WIDTH`` set to 3 in a copy of each RTL, ``status_edge`` alone fails the same six reads on
release 1.1's RTL and passes on ECO 2's.

The same fault is planted at every sign-off of ECO 2 by ``tests/cases/status_edge_release_1_1.patch``,
which restores release 1.1's three fields, and the bench must catch it (the sign-off's faults check).

The model counts a ``zone_load`` sampled at the current edge as LOAD_BUSY, takes SWAP_BUSY as set
from the launching edge s to s + 9, and arms a commit from the end of its write, since every commit in
the run ends tens of edges before any ``sector_start``. The 2-edge rule between a commit and the
``sector_start`` that applies it is therefore not tested by this run.
