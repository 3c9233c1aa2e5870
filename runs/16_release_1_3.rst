.. ==========================================================================
.. 16_release_1_3.rst
.. One make signoff of all three levels from a clean checkout, release 1.3
.. ==========================================================================

=============================================================
Run 16: one ``make signoff`` of all three levels, release 1.3
=============================================================

Run 16 is the release run of the speed grade ``girasol_det_1250`` with the routed ECO stage of
``a134204`` (``runs/15_clock_spread_eco.rst``): one ``make signoff RECORD=1`` at ``28e1512`` from a
fresh clone with an empty build folder and the lock folder beside the clone, started at 11:21:33 UTC.
In one invocation it rebuilt release 1.0 from synthesis to GDS, ran ECO 1 on it, built the grade from
synthesis to GDS beside them, signed off all three levels, checked the two released netlists against
their digests, and ran every own check on each level with its fault case. ``signoff run
signoff/girasol_det_1250.toml --release`` followed on the same build folder. It is release 1.3, and it
supersedes release 1.2 (run 14), whose grade left the register latency spread open.

``28e1512`` differs from ``a134204`` in the sign-off script and in the ECO stage's timing report. The
sign-off script now runs the speed grade's steps as a chain of their own, beside the release's and the
ECO's from the start, and the grade's verdict waits for the ECO's final database, against which its
frozen pins are judged. In run 14 the grade's steps had waited 53 minutes behind the ECO's. The
script's step counting and its summary were tried with stand-in commands before the run: two chains,
43 steps, two forced misses named in the summary.

1. Build
========

Both levels' stages ran side by side at 8 threads each, and the detailed routes took turns on the
Makefile's lock. Run 15's dev run ended at 12:01 and a CI dry run ran from 11:56 to 12:18, both beside
this run's first stages.

=================  ===================  ===================
Stage              Release 1.0 (s)      Grade (s)
=================  ===================  ===================
Synthesis          108.2                112.5
Global placement   1,004.5              977.6
Placement          57.1                 174.6
Clock tree         1,035.9              2,703.7
Global routing     1,158.9              2,397.6
Detailed routing   3,330.1              4,144.0
Vt stage           1,284.2              75.0
ECO                124.9                231.9
To GDS             8,247 (from start)   11,282 (from start)
=================  ===================  ===================

Peak memory: the grade's detailed route held 19.9 GB and the release's 19.8 GB (the stages' own
maximum resident sets). Used memory of the whole machine, sampled every 10 s, peaked at 42.7 GB at
13:45:55 UTC, while the grade's route ran beside ECO 1's stage and release 1.0's sign-off; the machine
has 47 GB. Run 14's peak was 38.6 GB.

The grade's stages up to the Vt stage gave the same reports as run 14's (placement and global route
timing, clock groups after the tree and at global routing, compared byte for byte), and its final
netlist is the same file as run 15's (MD5 ``89a29a07dcbccafd74f4404b51289eac``). Its ECO stage is run
15's: six clock cells swapped, spread 52.2 to 33.5 ps with the flow's constraints, setup -11.9 to
-1.7 ps before the setup swaps and +6.5 ps after them, hold +6.6 ps.

2. Sign-off
===========

The sign-off command's verdicts in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS girasol_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS girasol_det_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS girasol_det_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
Figure (sign-off command)              Grade, run 16           Grade, run 14
=====================================  ======================  ======================
Setup, func, SS / TT / FF (ps)         +6.5 / +154.8 / +198.7  +1.4 / +153.8 / +197.6
Hold, func, SS / TT / FF (ps)          +22.7 / +14.4 / +12.0   +24.8 / +17.4 / +8.2
Setup, shift, SS (ps)                  +410.2                  +410.2
Register clock skew at SS              36.0 ps                 52.2 ps
Mean register latency at SS            387.9 ps                383.7 ps
Port-register offset, func, SS         13.3 ps                 32.5 ps
Clock-pin slew at TT                   21.8 ps                 21.8 ps
Cells, cell area                       59,593, 7,425.5 um2     59,593, 7,425.5 um2
Power at SS, of it memories (E)        50.0 mW, 36.0 mW        49.9 mW, 36.0 mW
IR drop                                1.73%                   1.73%
=====================================  ======================  ======================

Release 1.0's and ECO 1's figures equal run 14's: setup +0.4 ps at SS, +168.6 ps at TT and +252.6 ps
at FF, hold +15.6 ps at FF, port-register offset 33.5 ps in ``func`` at SS. Their rebuilt final
netlists matched the released digests (``release_netlists``), and the check failed, as it must, on a
copy with one cell changed. ``record`` is not applicable while it records (``RECORD=1``); of the
record rows in ``runs/signoff.csv`` only the grade's setup slack, hold slack and power changed.

3. Own checks and release
=========================

``make signoff`` ended with ``signoff: 43 passed, 0 failed`` at 15:13:23 UTC, 3 hours 52 minutes after
its start, and drew the three layout pictures by 15:14:00. The make's exit status was not captured;
the script exits 0 exactly when no step failed. Against run 14 the two new steps are the grade's
spread check (37.6 ps in the hand-off views at SS, 33.5 ps after the ECO stage, both within 40 ps) and
its fault case (run 14's report, 55.6 ps, failed as it must). The grade's steps ran as their own
chain: its verdict started when its GDS was done (11,282 s), and the chain's last step ended beside
the ECO's.

On each level the script ran the scan shift of all eight chains against the stitch report, the
four-state run on the final netlist, the Vt count, the floorplan, pin order and scan check, and the
hand-off views with their check, each with its fault case; on the grade also the scan-end check on
release 1.1's chains and the Vt budget check on a database a third SLVT, both failing as they must.
The grade's views check compared the Liberty models at SS and FF with flat timing of the routed
database within 1 ps on every port. The Vt count of the grade's final netlist is 63.4% RVT, 16.6% LVT
and 20.0% SLVT. The hand-off views' reports and flat port timing are byte for byte run 15's.

``signoff run signoff/girasol_det_1250.toml --release --out build/signoff/release_1250`` started at
14:51:58 UTC, when the grade's verdict line appeared in the grade chain's log, ran beside the grade's
own checks, and ended at 15:10:04:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS girasol_det_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

That is release 1.3. The lock check was judged, with the lock folder beside the clone.

4. Open
=======

* Nothing of the grade's specification is open. The project's own row for the spread was taken out
  of ``signoff/pending`` after the run.
* Margins: setup +6.5 ps at SS, hold +12.0 ps at FF. SLVT stands at 20.0%, the flow's budget, from
  global routing on.
* The machine's used memory peaked at 42.7 GB of 47 GB, 4.1 GB above run 14, when ECO 1's stage and
  release 1.0's sign-off ran beside the grade's detailed route. ECO 1's stage does not take the route
  lock.
* The ECO stage's spread (33.5 ps, the flow's constraints with the input driving cell on the clock
  port) and the hand-off views' (37.6 ps, no driving cell) differ by 4.1 ps; the loop's 34 ps target
  allows for that on this database only.
