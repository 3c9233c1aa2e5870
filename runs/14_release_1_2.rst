.. ==========================================================================
.. 14_release_1_2.rst
.. One make signoff of all three levels from a clean checkout, release 1.2
.. ==========================================================================

===============================================================================
Run 14: one ``make signoff`` of all three levels, the speed grade's release run
===============================================================================

Run 14 is the release run of the speed grade ``girasol_det_1250`` (Design Specification, section 11):
one ``make signoff RECORD=1`` at ``59f8dd6`` from a fresh clone with an empty build folder and the lock
folder beside the clone. In one invocation it rebuilt release 1.0 from synthesis to GDS, ran ECO 1 on
it, built the grade from synthesis to GDS beside them, signed off all three levels, checked the two
released netlists against their digests, and ran every own check on each level with its fault case.
``signoff run signoff/girasol_det_1250.toml --release`` followed on the same build folder.

1. Preparation
==============

A first start at ``13c43bc`` was stopped five minutes in, during global placement, when a scratch
session on run 13i's tree database (step 13k in ``13_speed_grade.rst``) showed that one register left
by the tree builder above the leaves set the earliest register latency. The tree stage of ``59f8dd6``
moves such a register to the nearest leaf of its tree, in the grade's settings only. The build folder
was emptied and the run started again at ``59f8dd6`` at 05:05:52 UTC. Global routing of 13i's tree in
the working folder (13j) ran beside it for its first 50 minutes, and the scratch sessions of 13l for
another 30.

2. Build
========

Both levels' stages ran side by side at 8 threads each, and the detailed routes took turns on the
Makefile's lock: the grade's global routing ended at 07:12:50, five minutes before the release's
detailed route, and its own route started when that one ended.

=================  ===================  ===================
Stage              Release 1.0 (s)      Grade (s)
=================  ===================  ===================
Synthesis          121.6                120.8
Global placement   1,031.7              1,037.0
Placement          84.0                 257.2
Clock tree         1,132.7              3,493.7
Global routing     1,363.3              2,620.1
Detailed routing   4,103.0              4,472.0
Vt stage           --                   83.1
ECO                154.2                124.5
To GDS             9,541 (from start)   12,660 (from start)
=================  ===================  ===================

The release's Vt stage is inside its 9,541 s. Peak memory: the grade's detailed route held 20.0 GB
(the stage's own maximum resident set, ``/usr/bin/time``), the release's 19.9 GB. Used memory of the
whole machine, sampled every 10 s by a script beside the run, peaked at 38.6 GB at 07:48
UTC, while the grade's route ran beside the release's ECO stages, ECO 1 and the release's sign-off.

3. The grade, stage by stage
============================

All slacks are the flow's own at SS with 5% OCV and 27 ps of setup uncertainty; hold after the tree
is at SS and FF with the flow's 20 ps margin. The final spread is the hand-off views' at SS.

===============  =======  ======  =====  ==============  =======  =========  ======================  ==========
Stage            WNS      TNS     Hold   Register        Hold     Cells      Vt (RVT / LVT / SLVT)   Area (um2)
                                         spread at SS    buffers
===============  =======  ======  =====  ==============  =======  =========  ======================  ==========
Placement        -10.6    -306    --     --              --       55,738     80.5% / 16.5% / 3.0%    6,985
Clock tree       -26.8    -76     +17.6  32.3 ps         1,131    58,771     69.3% / 16.4% / 14.3%   7,339
Global routing   +3.4     0       +20.0  39.5 ps         1,242    59,593     63.4% / 16.6% / 20.0%   7,426
Vt stage         -11.9    -15     +16.0  --              --       59,593     63.4% / 16.6% / 20.0%   7,426
ECO, final       +1.4     0       +6.9   55.6 ps         --       59,593     63.4% / 16.6% / 20.0%   7,426
===============  =======  ======  =====  ==============  =======  =========  ======================  ==========

Placement gives 13c's figures. After the tree the lifted fusion weight register sat at 425.3 ps
instead of 398.5 ps, the earliest register was a shadow register at 408.3 ps, and the spread was
32.3 ps against 42.0 ps in 13i, with the memories from 12.8 ps before to 1.7 ps after the register
mean. Setup after the tree read -26.8 ps against 13i's -3.8 ps, on a scan hop from an
output-layer negate register to ``u_output.digit_one[4]/SI`` through 30 BUFx2 that setup repair had
strung as ``rebuffer`` cells; global routing's repair took it to +3.4 ps. At global routing the
spread lay inside the free tree alone (430.3 to 469.8 ps), with the shadow gate's registers from
436.6 to 469.1 ps. Global routing's budget step swapped 109 cells back from SLVT to hold 20.0%. The
ECO swapped 13 cells for setup and its budget step 5 back, and ended at +1.4 ps of setup and +6.9 ps of
hold at the flow's corners. The detailed router left no marker.

4. Sign-off
===========

The sign-off command's verdicts in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS girasol_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS girasol_det_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS girasol_det_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable while it records (``RECORD=1``). The rebuilt release 1.0 and ECO 1
netlists matched their released digests (``release_netlists``), and the check failed, as it must, on a
copy with one cell changed. The record rows of release 1.0 and ECO 1 in ``runs/signoff.csv`` came out
unchanged; the grade's rows are now run 14's.

=====================================  ======================  ======================
Figure (sign-off command)              Grade, run 14           Grade, run 13 (13f)
=====================================  ======================  ======================
Setup, func, SS / TT / FF (ps)         +1.4 / +153.8 / +197.6  +0.05 / +151.3 / +203.7
Hold, func, SS / TT / FF (ps)          +24.8 / +17.4 / +8.2    +15.1 / +13.0 / +6.1
Setup, shift, SS (ps)                  +410.2                  +407.8
Register clock skew at SS              52.2 ps                 63.8 ps
Mean register latency at SS            383.7 ps                375.5 ps
Port-register offset                   32.5 ps                 32.8 ps
Clock-pin slew at TT                   21.8 ps                 21.2 ps
Cells, cell area                       59,593, 7,425.5 um2     59,484, 7,405.3 um2
Power at SS, of it memories (E)        49.9 mW, 36.0 mW        49.8 mW, 36.0 mW
IR drop                                1.73%                   1.73%
=====================================  ======================  ======================

The frozen table (ports, pins, pin order and outline against release 1.1's final database) and the
width and height goals passed. The flow's register latency spread at SS, from the hand-off views, is
55.6 ps (43.7 ps at FF), against 39.5 ps at global routing: on the routed wires the gated groups came
later than the free tree, the output layer's bias gate 42 ps after its mean and the shadow gate's
latest registers 44 ps, while the free tree spread over 30 ps (299.1 to 329.0 ps).

5. Own checks and release
=========================

``make signoff`` ended with ``signoff: 41 passed, 0 failed`` in 5 hours 17 minutes (exit status 0).
On each level it ran the scan shift of all eight chains against the stitch report, the four-state run
on the final netlist, the Vt count, the floorplan, pin order and scan check, and the hand-off views
with their check, each with its fault case; on the grade also the scan-end check on release 1.1's
chains and the Vt budget check on a database a third SLVT, both failing as they must. The grade's
views check compared the Liberty models at SS and FF with flat timing of the routed database within
1 ps on every port, and failed on a moved pin and on the SS model taken as FF. The Vt count of the
grade's final netlist is 63.4% RVT, 16.6% LVT and 20.0% SLVT.

``signoff run signoff/girasol_det_1250.toml --release --out build/signoff/release_1250`` started at
09:54:58 UTC, when the grade's verdict line appeared in ``make signoff``'s log and its record rows had
been written (09:54:39), and ran beside the grade's own checks:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS girasol_det_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

That is release 1.2. The lock check was judged, with the lock folder beside the clone.

6. Open
=======

* The register latency spread at SS is 55.6 ps in the hand-off views against the specification's
  40 ps (section 11.3), and the sign-off command's register clock skew is 52.2 ps. It met the target
  after the tree (32.3 ps) and at global routing (39.5 ps), and grew on the routed wires, mostly in the
  gated subtrees. It stays open in ``signoff/pending`` as the project's own row (it names no check of
  the sign-off command), written after the run. The next step that the figures name is a
  balance on the routed database: each clock cell has three flavours on one footprint, so the ECO
  stage can swap the buffers and gates of the late subtrees one flavour faster and those of early
  leaves one slower, with no wire changed, judged on the extracted parasitics. SLVT stands at 20.0%,
  the flow's budget, so the faster swaps have to be paid for by slower swaps elsewhere.
* Setup at SS has 1.4 ps of margin and hold at FF 8.2 ps.
* The flow's SLVT share is at its budget of 20.0% from global routing on; global routing's budget step
  swapped 109 cells back to hold it.
