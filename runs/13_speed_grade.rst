.. ==========================================================================
.. 13_speed_grade.rst
.. First runs of the 1.25 GHz speed grade
.. ==========================================================================

===============================================
Run 13: first runs of the 1.25 GHz speed grade
===============================================

The speed grade ``girasol_det_1250`` is release 1.1's function at a ``clk`` period of 800 ps in
release 1.1's outline and pins (Design Specification, section 11). Run 13 is the development of its
flow in the working build folder. It reached a routed database that the sign-off command passes on
every check but ``record``, which needs the grade's first row in ``runs/signoff.csv``. It is not a
release run: its stages were made by the scripts as they stood at different commits, as given below,
and the tree stage has been changed since.

1. Steps
========

=====  ============================================  ===========  =================================================
Step   What was run                                  Scripts      Result
=====  ============================================  ===========  =================================================
13a    release 1.0's global placement, repaired      ``71c7e84``  -18.5 ps, 126 endpoints failing, RVT 85.9%
       and legalized at 800 ps (the SDC's period     and the SDC
       edited in a scratch copy)                     at 800 ps
13b    the grade to placement, chains banded by      ``a64f207``  chains 2 and 3 ended at x 64 to 72 um
       group centres                                 before its
                                                     last edit
13c    the grade to placement, free-sweep chains     ``a64f207``  -10.6 ps, TNS -306 ps, 123 failing
13d    tree on 13c: LVT buffers, delay buffers       ``a64f207``  -25.0 ps, TNS -163 ps, 38 failing, hold +15.8 ps
       ahead of early gates                          and a fix
13e    global routing on 13d                         as 13d       +3.5 ps, hold +19.9 ps at SS, no overflow
13f    detailed routing, Vt stage, ECO, finish and   as 13d       0 router markers, setup -10.8 ps before the
       GDS on 13e                                                 ECO and 0.0 ps after it (54 cells swapped)
13g    tree with memory clocks raised and the tree   ``db67527``  stopped in design repair (RSZ-3006: a kept
       kept from repair                                           clock gate's enable could not be buffered)
13h    the same with the gates left free             ``53bf770``  stopped at the supply check: global_connect
                                                                  skips kept cells
13i    the same with the kept cells' supplies        ``62d812e``  -3.8 ps, TNS -52 ps, 31 failing, hold +17.6 ps,
       joined first, by ``make g1250-cts``                        spread 42.0 ps, memories -12.8 to +1.7 ps
13j    global routing on 13i, by ``make              ``13c43bc``  -2.8 ps, TNS -4.9 ps, hold +20.0 ps at SS, no
       g1250-groute``                                             overflow, spread 52.9 ps, SLVT 18.4%
13k    13i's tree database with one register moved   scratch      spread 42.0 ps to 32.3 ps after the tree; made
       off a net above the leaves (scratch session)  script       the tree stage of ``59f8dd6``
13l    13k's change, then global routing and design  scratch      spread 39.5 ps before timing repair; with the
       repair on 13i's tree; then gate delay         script       balance 39.6 ps and setup -163 ps before
       buffers taken out of late groups and put                   repair (13j: -86.8 ps at that point); the
       ahead of early leaves (scratch session)                    balance was not taken
=====  ============================================  ===========  =================================================

The fix in 13d is the one of ``db67527``: the net that ``insert_buffer`` makes gets a number appended
to the name given to it, so the delay buffer's output net is found from the gate's clock pin. Steps 13c
to 13f ran with ``RESULTS`` pointing at scratch folders beside the build folder and the stage scripts
run by hand in the order that make runs them. Step 13i ran by make in the build folder, on 13c's
placement copied there, and 13j by make on 13i's database. Steps 13k and 13l were scratch sessions on
13i's tree database, whose scripts are not committed; the change of 13k went into ``flow/cts.tcl`` as
written there.

At global routing (13j) the spread grew from 42.0 ps to 52.9 ps. Its earliest register was a fusion
weight register that the tree builder had left on a level-2 net of its gate's subtree, above the
leaves, 27 ps before the register mean after the tree and 10 ps before any other register; its latest
were the reader 0 bias gate's registers, whose gate the builder had hung on a leaf buffer 66 um away,
22 ps after the free tree on global-route parasitics against 3 ps on placement estimates. The tree
stage of ``59f8dd6`` moves a register off a net above the leaves to the nearest leaf of its tree (13k).
In 13l the spread on global-route parasitics was 39.5 ps, set by the free tree's earliest leaf
(430.8 ps) and the shadow gate's latest (470.3 ps): the shadow gate's 671 registers alone spread over
38 ps. Taking the delay buffers out of the six gated groups that came more than 12 ps late brought
every gated group within 6 ps of the free tree's mean, but did not move the spread, which lies inside
the free tree and the shadow subtree, and setup before timing repair read -163 ps against -86.8 ps at
the same point of 13j (13l's own figure before the balance was not taken), since those groups hold the
fusion and output layers' critical endpoints. The balance was left out of the flow.

2. Findings
===========

Synthesis gives release 1.1's netlist bit for bit (52,336 cells). The mapping script maps without a
delay target, so the ``abc -D`` period that the settings pass does not reach it, in the release
either. Repair from placement on makes up the 89 ps.

At 800 ps the timing-driven global placement kept 4,363 more buffers than the release's (9,638 against
5,275 at placement), and placement repair swapped 1,935 cells, mostly to LVT. Placement met the
target of -40 ps with room. Of the worst 20 paths at placement, 19 start at registers other than the
fusion weights and Booth digits (the output layer's negate registers above all), so neither fix 2 nor
fix 4 of specification section 11.5 was needed at placement. After global routing, 13 of the worst 20
start at fusion weight registers and 3 at Booth digits, all with positive slack.

The free-sweep chains take 109 steps between clock groups (0 to 34 a chain), against 29 in the
release, and the tree stage's census counts 143 hold buffers on scan inputs fed across groups.

The tree (13d) has a free-tree mean latency of 424 ps at SS with LVT buffers, against 517 ps with RVT
in release 1.0 at global routing. The delay-buffer loop added 18 buffers and stopped with every gated
group within 6 ps of the free tree, but setup repair then swapped ten tree buffers, the root among
them, to SLVT, and eight small gated groups ended 40 to 45 ps early. The register latency spread was
56.6 ps after the tree and 70.5 ps at global routing, and the memories were clocked 19 to 42 ps after
the register mean, so the worst paths after the tree ran from a zone memory's read data to the APB
result register (-25.0 ps). The tree stage of ``db67527`` and later hangs each memory's buffer one
level higher, which in a trial on 13d's database brought the six memories to -5 to +10 ps from the
mean, and keeps the tree's buffers from repair through global routing.

3. Sign-off of 13f
==================

``signoff run signoff/girasol_det_1250.toml -D results=...`` on 13f's database:

.. code-block:: text

   SIGNOFF FAIL girasol_det_1250 (not signed off): 29 passed; failed: record; not applicable:
   antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for girasol_det_1250: run once with --record, and commit it

Every check passed but ``record``. The run was then repeated with ``--record``, which wrote the grade's
rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS girasol_det_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the same database: the scan shift of all eight chains against the stitch
report, the four-state run on the final netlist, the Vt count (SLVT 17.6%, RVT 66.1%), the floorplan,
pin order and scan check (every ``clk`` chain's ends west of the core centre), and the hand-off views
with their check, failing as they must on a moved pin and on the SS model taken as FF.

=====================================  ======================  ====================
Figure                                 Release 1.1 (run 12)    Grade, 13f
=====================================  ======================  ====================
Period                                 889 ps                  800 ps
Setup at SS / hold at FF               +0.4 ps / +15.6 ps      +0.05 ps / +6.1 ps
Setup, shift, SS                       +477.7 ps               +407.8 ps
Register clock skew at SS (sign-off)   85.8 ps                 63.8 ps
Mean register latency at SS            454.3 ps                375.5 ps
Port-register offset                   33.5 ps                 32.8 ps
Clock-pin slew at TT                   26.7 ps                 21.2 ps
Cells, cell area                       54,277, 6,938 um2       59,484, 7,405 um2
RVT / LVT / SLVT (own count)           95.3 / 3.1 / 1.6%       66.1 / 16.3 / 17.6%
Hold buffers (tree, global route)      1,397 / n.r.            1,301 / 1,491
Power at SS, of it memories (E)        44.8 mW, 34.0 mW        49.8 mW, 36.0 mW
IR drop                                1.65%                   1.73%
Detailed route, peak memory            58 min, 19.9 GB         66 min, 20.1 GB
=====================================  ======================  ====================

The frozen table (ports, pins, pin order and outline against release 1.1's final database) and the
width and height goals passed, so the grade drops into release 1.1's place.

4. Open
=======

* The register clock skew at SS is 63.8 ps against the specification's 40 ps. The tree of 13d lost its
  balance to repair. The tree stage of ``62d812e`` keeps it, and after the tree (13i) it gives a spread
  of 42.0 ps against 56.6 ps in 13d, memories within 13 ps of the register mean, -3.8 ps of setup
  against -25.0 ps and 1,133 hold buffers against 1,301. 13i has not been routed, and its spread is
  still 2 ps over the target after the tree.
* Hold at FF stands at +6.1 ps, against the release's +15.6 ps, so the 20 ps hold margin of the tree
  and global-route repair lost 14 ps to routing and the ECO.
* Setup stands at +0.05 ps after the ECO swapped 54 cells one flavour faster.
* None of this is a release run. Release 1.2 needs one ``make signoff`` of all three levels from a
  clean checkout, which also rebuilds releases 1.0 and 1.1 against their digests, and that has not
  been run.
