.. ==========================================================================
.. 15_clock_spread_eco.rst
.. Register clock latency spread closed in the speed grade's routed ECO stage
.. ==========================================================================

==============================================================================
Run 15: the speed grade's clock latency spread, closed in the routed ECO stage
==============================================================================

Run 15 is a development run of the speed grade ``girasol_det_1250`` at ``a134204``. It is not a
release. Its build folder is a copy of run 14's (release 1.2, ``59f8dd6``) without the sign-off
results, so make took every stage up to the Vt stage as given and ran the ECO stage and all that
follows it. It answers the one target that run 14 left open: the register latency spread at SS
(Design Specification, section 11.3), 55.6 ps in run 14's hand-off views against 40 ps.

1. Cause
========

Run 14's reports (``runs/14_release_1_2.rst``) give the spread as 32.3 ps after the tree, 39.5 ps at
global routing and 55.6 ps on the final database. A scratch session on run 14's ECO database, with the
hand-off views' constraints and SPEF at SS, walked the tree from the clock port and gave the latency of
the registers under each clock cell:

=========================================  ========  ==========================
Branch of the clock port's net             Regs      Latency at SS, min / max
=========================================  ========  ==========================
``delaybuf_16_clk`` (free tree)            2,653     299.1 / 329.0 ps
``clkbuf_0_clk`` (every gated subtree)     1,547     316.9 / 354.8 ps
=========================================  ========  ==========================

The tree splits at the port into the free tree and the gated subtrees, and on the routed wires the
second branch came late against the first: the shadow gate's latest registers at 354.8 ps, the fusion
weight gate's at 353.5 ps, the output layer's bias gate at 352.5 ps, while the free tree's earliest
were at 299.1 ps. The earlier stages balanced the branches on estimated wires; no stage after
detailed routing looked at the clock.

2. Fix (``a134204``)
====================

A clock cell swapped to another Vt flavour keeps its footprint, pins and wires, so the routed database
stays valid, as for the ECO stage's other swaps. In the grade's settings (``clock_balance``), the ECO
stage now reads each register's clock latency at SS on the extracted parasitics (midway between early
and late, as the sign-off constraints take the mean) and, round by round, swaps the topmost clock cell
above the latest registers one flavour faster and the topmost cell above the earliest registers one
flavour slower, each only where the rest of its registers leaves room for a 6 ps step. A cell is
never swapped back the other way, and a round that does not narrow the spread or takes hold below
5 ps is undone, with its cells not tried again. The loop ends at 34 ps. Spread, groups and port
offsets after the stage go to ``reports/5_4_eco_clock_groups.txt`` and ``5_4_eco_port_skew_*.txt``.

Two trials in the scratch folder decided two rules:

* The first version swapped the two cells on the port's net itself (``clkbuf_0_clk`` faster,
  ``delaybuf_16_clk`` slower). With the flow's constraints, which put the input driving cell on the
  port, the spread fell to 34.5 ps; in the hand-off views' setting, with no driving cell, it was
  45.8 ps, since the two flavours answer the port's slew differently. The cells on the port's net now
  keep their flavour, as the top sets that slew.
* Without the rule against swapping back, the second round swapped both cells back, and the loop
  ended where it began.

An own check, ``scripts/clock_spread.py``, reads the first line of each clock group report and fails
when a spread is over 40 ps, when a report is missing or unreadable, or when it is not at SS. Its bad
input, ``tests/cases/clock_groups_wide.txt``, is run 14's report (55.6 ps), on which it fails; CI runs
that case, and ``make signoff`` runs both.

3. The ECO stage
================

From the stage's log (``logs/5_4_eco.log``), latencies with the flow's constraints at SS:

=====  =====================================================  ==================  ======  =====
Round  Swaps                                                  Latency, min / max  Spread  Hold
=====  =====================================================  ==================  ======  =====
0      --                                                     364.0 / 416.2 ps    52.2    6.9
1      ``clkbuf_1_1__f_clk`` L to SL, ``delaybuf_17_clk``     371.8 / 409.9 ps    38.1    6.6
       L to R
2      ``clkbuf_leaf_3_clk`` L to SL, ``delaybuf_18_clk`` L   370.5 / 409.4 ps    39.0    6.3
       to R; undone
3      two cells; undone                                      368.7 / 418.5 ps    49.8    6.7
4      three cells; undone                                    370.8 / 410.6 ps    39.8    6.3
5      two cells; undone                                      367.0 / 418.8 ps    51.8    8.1
6      three shadow and fusion weight cells L to SL,          374.1 / 407.6 ps    33.5    6.6
       ``clkbuf_2_0_0_clk_regs`` L to R
=====  =====================================================  ==================  ======  =====

Six clock cells changed flavour. Setup before the stage's setup swaps went from -11.9 ps to -1.7 ps,
and those swaps took it to +6.5 ps with 10 cells (13 in run 14, which ended at +1.4 ps). The Vt
budget step then swapped 9 cells back: 63.4% RVT, 16.6% LVT, 20.0% SLVT, 59,593 cells, as in run 14.

4. Sign-off and own checks
==========================

``signoff run signoff/girasol_det_1250.toml`` on the new final database: **SIGNOFF PASS**, 30 passed
(record included). Against run 14:

=====================================  =================  =================
Figure                                 Run 14             Run 15
=====================================  =================  =================
Setup at SS / TT / FF                  +1.4 / +153.8 /    +6.5 / +154.8 /
                                       +197.6 ps          +198.7 ps
Hold at SS / TT / FF                   +24.8 / +17.4 /    +22.7 / +14.4 /
                                       +8.2 ps            +12.0 ps
Shift setup at SS                      +410.2 ps          +410.2 ps
Clock skew (sign-off's figure)         52.2 ps            36.0 ps
Port-register offset, func, SS         32.5 ps            13.3 ps
Clock latency (sign-off's figure)      383.7 ps           387.9 ps
Clock-pin slew at TT                   21.8 ps            21.8 ps
Power at SS, IR drop                   49.9 mW, 1.73%     50.0 mW, 1.73%
Spread, ECO stage (flow's SDC), SS     --                 33.5 ps
Spread, hand-off views, SS / FF        55.6 / 43.7 ps     37.6 / 36.6 ps
Memory pins against the register mean  -24.7 to -4.8 ps   -21.4 to -1.5 ps
=====================================  =================  =================

In the hand-off views at SS the free tree spans 308.9 to 336.4 ps and the latest group is the output
layer's bias gate (345.7 to 346.5 ps); the shadow gate's registers span 317.0 to 344.1 ps.

5. Own checks
=============

Run by a script beside the clone, one after another on the new final database, from 11:16 to 12:01
UTC (2,685 s):

=========================  =======  ===============================================================
Step                       Time     Result
=========================  =======  ===============================================================
ECO stage to GDS (make)    321 s    stages ``eco``, ``final`` and ``gds`` ran again, nothing before
Sign-off                   1,278 s  SIGNOFF PASS, 30 passed
Views                      433 s    built
Views check                307 s    PASS at SS and FF (model against flat timing within 1.0 ps)
Clock spread check         0 s      PASS: 37.6 ps (views, SS), 33.5 ps (ECO stage)
Scan shift, 8 chains       133 s    PASS, 4,287 scan flops, every chain whole
Four-state, final netlist  170 s    PASS
Vt count                   3 s      PASS: 63.4% RVT, 16.6% LVT, 20.0% SLVT
Floorplan and scan check   27 s     PASS, every ``clk`` chain starts and ends in the west
=========================  =======  ===============================================================

The fault cases of these checks were not run again here; the spread check's fault case was run on its
bad input when it was written (exit 0 with ``--expect-fail``, exit 1 without). Run 15 is not a
release: its build was not empty, and releases 1.0 and 1.1 were not rebuilt in it.
