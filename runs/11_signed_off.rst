.. ==========================================================================
.. 11_signed_off.rst
.. Clean rebuild with far registers moved to a nearer leaf
.. ==========================================================================

========================================================
Run 11: SIGNOFF PASS from a clean checkout of 7c00e17
========================================================

Run 11 is one ``make signoff RECORD=1`` on a fresh clone of ``7c00e17`` with an empty build folder, in
one piece, from synthesis to GDS, the sign-off command, the hand-off views and their check, and the own
checks. It differs from run 10 only in the tree stage, which now moves any register left more than
20 um from its leaf buffer to the nearest leaf of the same tree, where that is less than half as far.

1. Cause and fix
================

Run 10 failed on one clock pin. The tree builder had clustered ``u_fusion.weight[229]`` with a leaf
buffer 41 um away, and the clock wire alone gave 99.2 ps of slew at TT against the 60 ps bar. A
flavour swap on the routed database cannot shorten a wire, so the fix went into the tree stage, ahead
of every repair.

.. code-block:: text

   CLOCK SINK moved 22 registers to a nearer leaf
   ECO signal slew: 0 nets over 300.0 ps, 0 drivers swapped
   ECO setup round 0: 3 endpoints, 25 cells swapped, worst -13.9 ps to 0.4 ps
   SIGNOFF PASS girasol_det: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 22 registers had been 20 to 43 um from their leaf buffers. The lock check reads N/A in the clean
clone, which has no lock folder beside it, and the record check wrote the figures without comparing
them, as ``RECORD=1`` asks.

2. Stages
=========

The flow's own figures at SS after each stage, with the worst 20 setup paths by the units that start
and end them, were:

========================  ======  ======  ================================================
Stage                     Setup   Hold    Worst 20 paths, from unit to unit
========================  ======  ======  ================================================
Detailed placement        -14.8   --      output 7, fusion 5, registers to top 4, other 4
Clock tree                +7.7    +19.0   output 11, fusion to output 5, other 4
Global route              +9.3    +20.0   output 11, fusion 5, reader 2 layer 1 3, other 1
Vt recovery               -13.9   +35.8   fusion 8, output 4, top to zone control 3, other 5
ECO                       +0.4    +14.6   fusion 14, reader 1 layer 1 3, other 3
========================  ======  ======  ================================================

Hold after the ECO is read at FF, the others at SS. Detailed routing cost 23 ps of setup against
global route (-14.0 ps before Vt recovery), more than run 10's 8 ps, and the ECO's flavour swaps on
25 cells of the three failing paths took it back to +0.4 ps. The worst paths still run from the fusion
array's weight and digit registers, on their own clock gate, into the first-level rows of its sums.
The run took 155 minutes to GDS and the sign-off command, and 7 more for the views.

3. Results
==========

The sign-off figures of runs 10 and 11 are compared below.

=============================  ====================  ====================
Sign-off figure                Run 10                Run 11
=============================  ====================  ====================
Verdict                        FAIL, 25 passed       PASS, 27 passed
Setup, func, SS (ps)           +0.9                  +0.4
Setup, func, TT / FF (ps)      +180.9 / +262.9       +190.7 / +266.3
Hold, func, SS / TT / FF (ps)  +41.3 / +25.0 / +13.7  +35.1 / +26.3 / +15.6
Setup, shift, SS (ps)          +467.1                +478.2
Clock-pin slew, TT (ps)        99.2 at one pin       26.7
Port-register offset (ps)      32.9                  33.5
Register clock skew, SS (ps)   90.1                  85.8
Liberty slew at SS (ps)        269.7                 282.2
Hold buffers after the tree    1,399                 1,397
Cells, cell area               54,345, 6,945 um2     54,278, 6,938 um2
RVT / LVT / SLVT               95.2 / 3.2 / 1.6%     95.3 / 3.1 / 1.6%
Power (mW)                     44.9                  44.8
IR drop, VDD / VSS             1.65 / 1.56%          1.65 / 1.56%
Routing, DRC, LVS              passed                passed
=============================  ====================  ====================

Every own check passed on run 11's final netlist and database, and each failed on its bad input: the
scan shift of all eight chains, the four-state reset run, the Vt count, the floorplan and pin-order
check, and the check of the hand-off views against the final DEF, the pin tables and the flat block's
port timing (``signoff: 12 passed, 0 failed``). ``signoff run --release`` on the same build then gave
SIGNOFF PASS with 28 checks passed, the record check among them.

Setup stands at +0.4 ps. It is positive from a clean rebuild, but the margin rests on the ECO's swaps
after detailed routing, which took 23 ps from it in this run. Hold at FF stands at +15.6 ps, on a scan
input within the fusion array, so the 20 ps margin of the tree and global-route repair lost 4 ps to
routing.
