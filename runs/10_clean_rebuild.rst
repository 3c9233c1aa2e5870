.. ==========================================================================
.. 10_clean_rebuild.rst
.. One make signoff from a clean checkout
.. ==========================================================================

=================================================================
Run 10: Clean rebuild with chains stitched by clock group
=================================================================

Run 10 is one ``make signoff RECORD=1`` on a fresh clone of ``c20805e`` with an empty build folder,
from synthesis to GDS, the sign-off command and the own checks. Its fixes were judged on run 07's
global placement, taken through placement, the tree and global routing with the new stitching
(experiment 10a, same scripts), before the clean run started. Global placement repeats exactly at
the fixed thread count, so run 10's tree and global-route figures equal those of 10a.

1. Hold buffers
===============

Run 09 took 2,635 hold buffers after the tree. Each buffer was traced forward to the endpoint it
delays, and each scan hop was judged by the clock gate above the flops on either side
(``scripts/hold_buffers.tcl``, now run after the tree and global-route stages).

.. code-block:: text

   HOLD buffers 2635
   HOLD kind flop SI                1801
   HOLD kind gate                    592
   HOLD kind flop D                  173
   HOLD kind memory wd_in             43
   HOLD kind memory addr_in           25
   HOLD scan hops, same  clock group    248
   HOLD scan hops, cross clock group   1533

The chains were stitched in bands across the whole block, so 964 of 4,279 scan hops joined flops on
different clock gates. The gated trees reach their flops later than the free register tree (the
zone-control shadows by 29 ps at SS and 22 ps at FF in run 09's routed block), and on top of that
skew the 5% derate acts on the whole unshared clock path, about 25 ps at FF. A hop from a free flop
into a shadow flop then needed two or three buffers, and those 889 hops took 1,533 of the 2,635.

The chains are now stitched clock group by clock group (``flow/scan.tcl``): each group is ordered in
stripes of its own, groups follow each other from west to east, and the main domain is then cut into
seven equal chains. Cross-group hops fell from 964 to 29, with the mean hop unchanged (0.70 um against
0.68 um) and the longest 35.5 um.

===============================  ===========  ===========================
Hold buffers after the tree      Run 09       Run 10
===============================  ===========  ===========================
Scan inputs, across clock groups 1,533        4 (on 4 hops)
Scan inputs, within a group      248          397
First load a gate                592          721
Data inputs                      173          204
Memory inputs                    68           66
Total                            2,635        1,399
Added at global route            (not kept)   98
===============================  ===========  ===========================

The functional buffers have a cause of their own. Of the chains whose one load is a gate, 181 end in
a NOR2 ahead of a flop's D pin, and most of those run from the zone-control shadow flops to the active
weight and bias registers of each unit, the copy made at a zone swap. Each active group hangs on its
own clock gate, whose tree reaches it later than the shadow tree (the output layer's biases by 18 ps
at SS in run 09), so every copy path needs delay. Balancing the gated trees against each other, by a
delay at the shadow gate's clock input or a tree built with the gates' own latency, would remove that
class; it was not tried in this run.

The scan buffers within one group are the hold margin at work. After repair at FF, 1,361 of the
endpoints within 25 ps of the bound are scan inputs whose flop before them is on the same clock gate
but on another leaf buffer: the derate on the unshared leaf, the 8 ps uncertainty and the 20 ps margin
exceed SDFHx1's clock-to-QN at FF. A chain order taken from the built tree, leaf by leaf, would let
the common clock path cover the derate. It needs the chains stitched again after the tree and was not
done in this run.

2. Slew at SS
=============

The seven pins of run 09 lie on two nets, each driven by the QN of an SDFHx1 shadow flop
(``u_fusion.w2_shadow[166]`` and ``b2_shadow[76]``), both still RVT, so Vt recovery did not make
them. Each QN drives a functional gate and the next flop's scan input over a 38 to 40 um box, and the
routed wire took the far pin from under 320 ps at global route to 374.5 ps. Three fixes went in:
design repair aims 20% under the limit and runs again after each hold repair, Vt recovery judges the
slew at every pin of a net with its wire, and the routed ECO steps the driver of any net with a pin
over 300 ps to a faster flavour. On run 09's database the last alone took both nets to 267 and 288 ps.

3. Scan enable in shift mode
============================

The shift SDC no longer holds ``scan_en`` by case analysis. It has a 400 ps budget at the main clock,
like the functional inputs, so its tree and both the D and scan-input paths of every flop are timed at
the 10 ns shift clock. Chain 7's flops on ``pclk`` take it across the APB crossing, whose bound of
one main period the tree alone breaks (680 ps at SS on run 09), so a 5 ns bound from ``scan_en`` to
``pclk`` stands in for it, with its reason beside it. On run 09's database the slack, constrained and
exceptions checks then passed in both modes.

4. Results
==========

The run took 158 minutes: global placement 15, the tree 14, global route 19, detailed route 58 (0
markers), Vt recovery 18, the ECO 2, and the sign-off command 18. The flow's own figures at SS after
each stage, with the worst 20 setup paths by the units that start and end them, were:

========================  ======  ======  ============================================
Stage                     Setup   Hold    Worst 20 paths, from unit to unit
========================  ======  ======  ============================================
Detailed placement        -14.8   --      output 7, fusion 5, registers to top 4, other 4
Clock tree                +7.7    +19.0   output 11, fusion to output 5, other 4
Global route              +6.7    +20.0   output 10, fusion 10
Detailed route            -1.0    +25.2   (before Vt recovery)
Vt recovery               -0.6    +38.2   output 9, fusion 9, fusion to output 2
ECO                       +0.9    +8.2    fusion 19, alignment to output 1
========================  ======  ======  ============================================

Hold after the ECO is read at FF, the others at SS. Every path of the 20 worst after the ECO but one
runs from a fusion weight or digit register into a first-level row of the fusion array's carry-save
sums. The weights hang on their own clock gate, whose tree reaches them later than the rows' clock,
so they launch late against a 889 ps cycle. The Vt report's own worst-slack line read -1,174.1 ps
against -0.6 ps on the paths, the stale figure seen before, and the stage judges by the paths.

.. code-block:: text

   ECO signal slew: 0 nets over 300.0 ps, 0 drivers swapped
   ECO setup round 0: 1 endpoints, 13 cells swapped, worst -0.2 ps to 0.9 ps
   fail slew/func/TT: 99.239 ps (at most 60), u_fusion.weight[229]$_SDFF_PP0_/CLK; 1 of 4287 pins over
   fail pending/slew/*/SS: nothing fails under the pending row girasol_det:electrical:slew/*/SS: remove the row
   SIGNOFF FAIL girasol_det (not signed off): 25 passed; failed: clocks, electrical

The Liberty slew miss of run 09 is gone (worst 269.7 ps at SS), and the electrical check failed only
because its pending row matched nothing. The one real miss is a clock pin: the tree builder clustered
``u_fusion.weight[229]`` with a leaf buffer 41 um away, and its clock wire gave 99.2 ps of slew at TT
against the 60 ps bar. No flavour swap can fix a wire, so the tree stage now moves any register that
lies over 20 um from its leaf buffer to the nearest leaf of the same tree, where that is under half as
far (``7c00e17``). On run 10's tree that moves 15 registers. Run 11 carries the fix.

Every own check passed on run 10's final netlist and database: the scan shift of all eight chains and
its fault case, the four-state reset run and its fault case, the Vt count and its fault case, and the
floorplan and pin-order check and its fault case.

=============================  ====================  ====================
Sign-off figure                Run 09                Run 10
=============================  ====================  ====================
Setup, func, SS (ps)           +2.2                  +0.9
Hold, func, SS / TT / FF (ps)  +39.5 / +25.1 / +2.7  +41.3 / +25.0 / +13.7
Setup, shift, SS (ps)          +471.7 (scan_en held)  +467.1 (scan_en free)
Clock-pin slew, TT (ps)        31.3                  99.2 at one pin
Port-register offset (ps)      35.5                  32.9
Liberty slew at SS (ps)        374.5 at 7 pins       269.7
Hold buffers after the tree    2,635                 1,399
Cells, cell area               55,801, 7,044 um2     54,345, 6,945 um2
RVT / LVT / SLVT               95.3 / 3.1 / 1.6%     95.2 / 3.2 / 1.6%
Power (mW)                     44.9                  44.9
IR drop                        1.65%                 1.65%
Routing, DRC, LVS              passed                passed
=============================  ====================  ====================
