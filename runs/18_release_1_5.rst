.. ==========================================================================
.. 18_release_1_5.rst
.. The speed grade with STATUS at one edge, release 1.5
.. ==========================================================================

==========================================================================
Run 18: the speed grade's memory clocks, one ``make signoff``, release 1.5
==========================================================================

Run 18 is one ``make signoff RECORD=1`` at ``d4cd105`` from a fresh clone with an empty build folder
and the lock folder beside the clone, started at 07:09:19 UTC. Like run 17 it rebuilt release 1.0 and
the speed grade from synthesis side by side, ran ECO 1 and ECO 2, checked both released netlists
against their digests, ran the sign-off command on ``girasol_det_eco2`` and ``girasol_det_1250`` and
ran their own checks. Both levels gave SIGNOFF PASS, every own check passed, and ``signoff run
--release`` on each followed with SIGNOFF PASS. The grade with ECO 2's function is release 1.5.

1. The fault and the fix
========================

In run 17 the tree stage hung the grade's zone memory ``u_zone_ctrl.g_ram[1]`` on the root net of
``clk``. Each memory gets a buffer of its own beside its clock pin, driven from the net above the
driver of the nearest leaf net, a leaf being any net of the tree that drives a register. The builder
had left one register on the output net of the level-1 buffer ``clkbuf_1_1_0_clk``, so that net
counted as a leaf; it was the nearest one to the memory, and the memory's buffer was driven from
``clknet_0_clk``. The step that moves registers off nets above the leaves ran after the memories were
hung. The memory was clocked 205 ps before the register mean at SS, and the write data path into it
missed setup by 4.2 ps.

``61658c3`` adds the setting ``memory_pure_leaf`` (0 for the release, 1 in the grade's settings):
with it a memory is hung only beside the driver of a leaf net that drives no clock buffer of the tree
builder's. The release's stages read the setting as 0 and are unchanged, so releases 1.0 and 1.1 still
rebuild to their digests (below). The tree stage's lines in run 17 and run 18:

.. code-block:: text

   run 17  MEMORY CLOCK u_zone_ctrl.g_ram\[1\].u_ram.u_macro by clkbuf_memory_4 on clknet_0_clk beside clkbuf_1_1_0_clk, 51.4 um
   run 18  MEMORY CLOCK u_zone_ctrl.g_ram\[1\].u_ram.u_macro by clkbuf_memory_4 on clknet_5_15__leaf_clk_regs beside clkbuf_leaf_110_clk_regs, 57.2 um
   run 18  MEMORY CLOCK u_zone_ctrl.g_ram\[1\].u_ram.u_macro: +40.0 ps to +9.7 ps from the register mean

The other five memories hang where they hung in run 17. The step that raises a late memory's buffer
one level took all six from 27.2 to 40.0 ps late to -5.4 to +9.7 ps from the register mean at SS,
on placement parasitics.

Run 18d took run 17's placed grade database (the same file as run 18's: synthesized netlist and
``4_place.odb`` have equal MD5 sums) through the tree stage and global routing with ``61658c3``'s
scripts, in a scratch folder. Its global-route database is the same file as run 18's. Against run 17:

=====================================  ========================  ========================
Figure (flow's own, SS)                Run 18d and 18            Run 17
=====================================  ========================  ========================
Tree stage, setup WNS / TNS            -7.6 / -67.5 ps           -11.8 / -972.9 ps
Tree stage, hold, hold buffers         +17.6 ps, 1,090           +16.8 ps, 1,626
Global route, setup WNS / TNS          -7.3 / -9.3 ps            -12.3 / -141.8 ps
Global route, hold, hold buffers       +19.8 ps, 1,207           +11.4 ps, 1,886
Global route, register spread          81.9 ps                   64.3 ps
ECO stage, before / after, setup       -12.4 / +1.5 ps           -18.2 / -4.2 ps
ECO stage, after, hold                 +10.5 ps                  +6.4 ps
ECO stage, spread after clock swaps    30.8 ps (39 cells)        33.6 ps (23 cells)
ECO stage, setup swaps                 0 cells                   67 cells
=====================================  ========================  ========================

The register spread after global routing is wider than run 17's (the earliest groups, the readers'
delay gates and the zone controller's load-zone gate, at 425.6 to 441.6 ps, the latest registers under
the zone controller's shadow gate at up to 507.5 ps). The ECO stage's clock cell rounds took it from
84.5 ps on extracted parasitics to 30.8 ps in nine rounds of swaps, and the setup repair after them
had nothing to do.

2. Stages
=========

Both levels' stages ran side by side at 8 threads each, and the detailed routes took turns on the
Makefile's lock. The development run 18d (tree and global route, 4 threads) ran beside the run's
first 22 minutes.

=================  ===================  ===================
Stage              Release 1.0 (s)      Grade (s)
=================  ===================  ===================
Synthesis          65.7                 72.5
Global placement   805.5                811.0
Placement          46.3                 173.8
Clock tree         564.1                1,743.2
Global routing     784.5                1,332.5
Detailed routing   1,852.7              1,978.9
Vt stage           788.2                65.0
ECO                86.7                 175.9
=================  ===================  ===================

The grade's detailed route held 20.5 GB and the release's 19.5 GB. ECO 2's final netlist is again the
file of run 17 (MD5 ``666ff200dea31d05238540b19c1bd06a``), and its views' timing models are byte for
byte run 17's. Both released netlists matched their digests, and the check failed, as it must, on a
copy with one cell changed. Used memory of the whole machine, sampled every 30 s, peaked at 45.6 GB of
47 GB at 09:17 UTC, with both ``--release`` runs (section 4) beside the run's own checks and views;
before they started the peak was 34.5 GB at 08:51, during the grade's detailed route. The sampling
began at 07:31. Two release runs beside the own checks are too many for this machine.

3. Sign-off
===========

The sign-off command's verdicts in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS girasol_det_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS girasol_det_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty at ``d4cd105``: the row of run 17's setup miss was taken out before the
run, so that a grade that missed again would fail it.

The grade against run 17 and release 1.3:

=====================================  ========================  ========================  ========================
Figure (sign-off command)              Grade, run 18             Grade, run 17             Grade, run 16
=====================================  ========================  ========================  ========================
Setup, func, SS / TT / FF (ps)         +1.5 / +147.0 / +202.8    -4.2 / +135.8 / +199.2    +6.5 / +154.8 / +198.7
Hold, func, SS / TT / FF (ps)          +22.0 / +14.7 / +13.9     +6.4 / +20.3 / +17.6      +22.7 / +14.4 / +12.0
Setup, shift, SS (ps)                  +412.3                    +410.9                    +410.2
Register clock skew at SS              51.0 ps                   49.5 ps                   36.0 ps
Mean register latency at SS            401.3 ps                  391.5 ps                  387.9 ps
Port-register offset, func, SS         7.0 ps                    8.3 ps                    13.3 ps
Clock-pin slew at TT                   22.7 ps                   20.9 ps                   21.8 ps
Cells, cell area                       60,072, 7,444.5 um2       60,772, 7,503.6 um2       59,593, 7,425.5 um2
RVT / LVT / SLVT (own count)           63.6 / 17.1 / 19.3%       61.9 / 18.1 / 20.0%       63.4 / 16.6 / 20.0%
Power at SS, of it memories (E)        49.9 mW, 36.0 mW          50.0 mW, 36.0 mW          50.0 mW, 36.0 mW
IR drop                                2.08%                     2.88%                     1.73%
=====================================  ========================  ========================  ========================

The worst setup path at SS now runs from ``access_addr[4]`` to the bridge's read data register
``u_apb_bridge.result_rdata[17]``; the zone memories' write data are no longer the worst. Hold at SS
and FF is set by ``sector_start`` into ``sector0``. ECO 2's figures equal run 17's (setup +0.4 ps at
SS, hold +13.2 ps at FF, in both modes).

4. Own checks and release
=========================

``make signoff`` ended at 09:32:04 UTC, 2 hours 22 minutes after its start, with ``signoff: 34 passed,
0 failed``, and drew both layout pictures; the make's exit status was 0. On ECO 2 the script ran the
scan shift of all eight chains, the four-state run on ECO 2's RTL and final netlist, the Vt count, the
floorplan and pin order check, and the hand-off views with their check, each with its fault case. On
the grade it ran the same checks with the scan-end and Vt budget fault cases; the clock spread check
gave:

.. code-block:: text

   PASS   31.9 ps against 40.0 ps  build/girasol_det_1250/views/reports/clock_groups_SS.txt
   PASS   30.8 ps against 40.0 ps  build/girasol_det_1250/reports/5_4_eco_clock_groups.txt
   SPREAD PASS

In the hand-off views the six memory clock pins sit -21.3 to -0.2 ps from the register mean at SS and
-15.3 to +4.6 ps at FF. The register spread at FF is 51.1 ps (36.6 ps in run 16); the specification
bounds it at SS alone.

``signoff run signoff/girasol_det_1250.toml --release --out build/signoff/release_g1250`` and the same
for ``signoff/girasol_det_eco2.toml`` (``--out build/signoff/release_eco2``) started at 09:12:42 UTC,
when the grade's verdict line appeared, and ran beside the rest of the run:

.. code-block:: text

   SIGNOFF PASS girasol_det_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS girasol_det_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The grade's ended at 09:31:32, ECO 2's at 09:32:24. The grade's is release 1.5. ECO 2's
repeats release 1.4's verdict at ``d4cd105``, on the same final netlist.

5. Open
=======

* The grade's register clock skew at SS is 51.0 ps in the sign-off command's clocks figure, and the
  register spread at FF 51.1 ps in the views; the specification's 40 ps bound is on the spread at SS,
  which is 31.9 ps. Both figures are recorded, not judged.
* The ``status_edge`` run tests commits that end long before the ``sector_start``, so the 2-edge rule
  between a commit and the ``sector_start`` that applies it is not tested by it.
* The wider register spread after global routing (81.9 ps against 64.3 ps) was not traced further;
  the ECO stage closed it.
