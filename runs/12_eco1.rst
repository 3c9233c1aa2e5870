.. ==========================================================================
.. 12_eco1.rst
.. ECO 1 on release 1.0's routed database, release 1.1
.. ==========================================================================

=====================================================
Run 12: ECO 1 on release 1.0, sign-off of both levels
=====================================================

ECO 1 removes the APB slave's ``presetn`` reset from its main reset synchronizer, so that a transfer
that ends with ``apb_pslverr`` never has taken effect (Girasol-DET Interface Specification, sections
5.1 and 5.2). The RTL and testbench change is the patch ``eco/girasol_det_eco1.patch``, and the layout
change is the stage ``make eco1`` on release 1.0's final database. Run 12 is the release run of both
levels: release 1.0 rebuilt from an empty build folder, the ECO on it, the sign-off command on
``girasol_det`` and ``girasol_det_eco1``, the hand-off views of each and every own check on each.

1. The defect and the fix
=========================

The slave's copy of the main reset passed a two-flop synchronizer that ``presetn`` cleared to "not in
reset". With ``presetn`` released first, the slave could raise a request while ``rst_n`` was still low,
the ``clk`` side performed it once its reset ended, and the slave, having seen the reset meanwhile,
ended the transfer with ``apb_pslverr``. The synchronizer now has no reset, as the request synchronizer
already had, so the slave's view of the main reset is current from its first edge out of reset. The
minimum reset lengths and the first transfers accepted after each reset do not change (Design
Specification, section 6.3). A second review of the change found no fault in it and five points in
the documents, now fixed (Girasol-DET Design Review, section 2).

The bench run ``reset_rise`` sweeps the rise of ``rst_n`` across a transfer in three release orders and
four kinds of transfer (Girasol-DET Verification Plan, section 6). It fails on release 1.0's RTL and
passes on the patched RTL. With its stop after ten failures lifted, the run on release 1.0 shows the
defect itself:

.. code-block:: text

   CHECK FAILED at 9818.271 ns: setup at the first edge after presetn, rst_n after clk edge -1: the
   write that ended with apb_pslverr took effect
   CHECK FAILED at ...: presetn first, P0 fourth edge, COMMIT write, ...: the transfer ended with
   apb_pslverr but took effect

In the netlist the change is two gates. The first stage's D input was an AND2 of the main reset and the
slave's reset release, and the second stage's a NOR2 of the first stage's QN and the slave's reset.
``eco/eco1.tcl`` finds both stages by their RTL names, finds the main reset among the AND2's inputs by
tracing each input back to ``u_rst_sync`` and ``u_prst_sync``, connects it straight to the first stage,
drives the second stage from a new INVx1 on the first stage's QN, removes the two gates left without
load, and places the inverter in the nearest free site between the stages with every other cell locked.

2. Routing the touched nets
===========================

The first attempt ran the detailed router on the whole routed block after an incremental global route
of the five touched nets. It treated every net as its own: the first iteration took 16 minutes and
left 182 markers, and after the second the total wire length had moved from 374,309 to 373,269 um, so
nets far from the change had been rerouted. It was stopped.

The ECO's routing now holds every other net as special wiring. ``eco/eco1_route.py`` detaches each
routed net's wire, copies its shapes into special wires, drops its guides and marks it special, routes
the listed nets globally and in detail, and then puts every held wire back. Two traps were met on the
way. The stored guides of the held nets stopped the detailed router (DRT-0218, a guide not connected to
the design), so they are dropped. The stored pin access points made it crash while writing its own
(signal 11 in ``dbITerm::setAccessPoint``), so they are cleared first.

The sign-off routing check of that first clean route found one marker that the router had not seen:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 1 ... net7105 and net7753 at 8.199 70.602 um

A VIA34 of the rerouted main reset branch stood corner to corner with a held VIA23. The router does not
judge corner spacing against special wiring, and a check in the same session still saw the held nets as
special. Twice the minimum spacing on the touched nets left three markers at pins that no route could
clear (55 iterations, stopped), and the vias' metal copied as plain rectangles changed nothing. The stage
now runs in rounds (``eco/eco1_loop.py``), each in a session of its own. After each round the router's
own checker reads the database anew, with every net regular, over the touched nets' region
(``eco/eco1_check.tcl``). A touched net that breaks a rule against another net there is routed again
with the marker's area blocked on its layer. In run 12:

.. code-block:: text

   ECO1 round 1: Corner Spacing on M3 at 8.1900 70.6010 between net7105 net7753
   ECO1 round 2
   ECO1 54802 routed nets held, routing net7753
   ECO1 blocked M3 8140 70551 8258 70653
   ECO1 round 2: no marker between a touched net and another net

The checker also reports about 68 markers of one net alone, or between held nets alone, in the region.
Sign-off's routing check passes release 1.0's database with them, so they are read as the checker's
view of the stored wires and left alone. The edit took 7 s and the two routing rounds 277 s.

3. Results
==========

The sign-off figures of both levels of run 12 are compared below.

=====================================  ==========================  ==========================
Figure                                 ``girasol_det`` (1.0)       ``girasol_det_eco1`` (1.1)
=====================================  ==========================  ==========================
Verdict                                SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
Cells added, removed, moved            --                          1, 2, 0
Nets rerouted (frozen check)           --                          6 (5 rerouted, 1 removed)
Cells, cell area                       54,278, 6,938.2 um2         54,277, 6,938.1 um2
RVT / LVT / SLVT                       51,729 / 1,702 / 847        51,728 / 1,702 / 847
Setup, func, SS / TT / FF (ps)         +0.4 / +190.7 / +266.3      +0.4 / +190.7 / +266.3
Hold, func, SS / TT / FF (ps)          +35.1 / +26.3 / +15.6       +35.1 / +26.3 / +15.6
Setup, shift, SS / TT / FF (ps)        +478.2 / +615.8 / +688.3    +477.7 / +615.5 / +688.1
Hold, shift, SS / TT / FF (ps)         +35.1 / +26.3 / +15.6       +35.1 / +26.3 / +15.6
Clock-pin slew at TT                   26.71 ps                    26.71 ps
Port-register offset (clk, SS)         33.5 ps                     33.5 ps
Power at SS on the workload            44.845 mW                   44.845 mW
IR drop, VDD / VSS                     1.65% / 1.56%               1.65% / 1.56%
DRC, LVS, routing                      pass, pass, pass            pass, pass, pass
=====================================  ==========================  ==========================

The change itself moved only the slave's synchronizer paths. The flow's own report on the extracted
databases (``eco1-report``) gives the first stage's input, now straight from the main reset, 378.7 ps
of setup against the 889 ps bound of the crossing (338.5 ps through the old AND2), and no hold path,
since the only path left is the crossing, whose hold check the constraints cut. The second stage's
input, now through the inverter, has 9,832.0 ps of setup at SS and 25.7 ps of hold at FF (9,626.3 and
30.6 ps through the NOR2). The shift-mode setup figures moved by 0.5 ps or less, on a path from
``result_error`` to ``apb_prdata[29]`` in the same bridge logic as the rerouted nets. Which of the
rerouted nets moved it was not traced.

4. Run
======

Run 12's build folder began empty on a fresh clone. ``make gds`` built release 1.0 from synthesis to
GDS at ``f944708`` (2 hours 23 minutes), and the clone was then moved to ``cb7f205``, whose release
sources, flow, constraints and stage rules are the same files. ``make signoff RECORD=1`` then rebuilt
none of release 1.0's stages, since no input's content had changed, and ran the ECO and both
sign-offs. Release 1.0's final netlist of run 12 is identical to run 11's. The lock folder stood beside
the clone, so the lock check was judged.

The sign-off command's verdicts and the own checks' summary were:

.. code-block:: text

   SIGNOFF PASS girasol_det: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS girasol_det_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: 23 passed, 0 failed

The 23 steps of ``scripts/signoff.sh`` are the two sign-off runs, the ECO stage, the views and their
check of each level, and the own checks on each level's netlist and database: scan shift through all
eight chains and its fault case, the four-state run (on the patched RTL too for ECO 1) and its fault
case, the Vt count, and the floorplan check with its fault case. ``make signoff`` took 87 minutes after
the release's GDS, with the ECO stage to GDS beside the release's sign-off. ``RECORD=1`` wrote both
levels' figures to ``runs/signoff.csv``, so the record check wrote them without comparing.

``signoff run signoff/girasol_det_eco1.toml --release`` on the same build then gave:

.. code-block:: text

   SIGNOFF PASS girasol_det_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the figures that the run had just written.

Not checked here: the abstract in a top-level router, TT and shift-mode timing models, and a netlist
simulation of ``reset_rise`` with back-annotated delays.
