.. ==========================================================================
.. 17_release_1_4.rst
.. ECO 2 and the speed grade with STATUS at one edge, release 1.4
.. ==========================================================================

====================================================================
Run 17: ECO 2 and the speed grade, one ``make signoff``, release 1.4
====================================================================

Run 17 is one ``make signoff RECORD=1`` at ``035b0bb`` from a fresh clone with an empty build folder
and the lock folder beside the clone, started at 02:58:18 UTC. It rebuilt release 1.0 and the speed
grade from synthesis side by side, ran ECO 1 on release 1.0's final database and ECO 2 on ECO 1's, checked
both released netlists against their digests, ran the sign-off command on ``girasol_det_eco2`` and
``girasol_det_1250`` with the corrected shift constraints, and ran their own checks. ECO 2 gave SIGNOFF
PASS, and ``signoff run --release`` on it followed: release 1.4. The grade, now with ECO 2's function,
failed setup at SS by 4.2 ps and is open.

1. The fault and the fix
========================

STATUS bit 0 and the ``COMMIT`` read came from the register ``armed``, which clears at the edge after
the cycle in which ``apply`` is high, and SWAPPED and bits 21:16 from registers written at the edge
after the cycle in which ``launch`` is high. SWAP_BUSY and LOAD_BUSY already include the strobes of
the current cycle. The read whose result register takes the word at the edge after a ``sector_start``
therefore showed two edges in one word. ECO 2's patch makes the register file show
``armed & ~apply``, ``swapped | launch`` and ``launch ? load_zone : swap_zone``.

The bench's new ``status_edge`` run (Girasol-DET Verification Plan, section 7) sweeps the
``sector_start`` edge across STATUS and ``COMMIT`` reads in three cases. On release 1.1's RTL it fails
six of 186 reads, each with ``sector_start`` at the read's own edge:

.. code-block:: text

   CHECK FAILED at 38939.644 ns: first swap of zone 5, STATUS read, sector_start at read edge +0: read 0x0000050b, expected 0x0005051a (ARMED, SWAPPED, 21:16)
   CHECK FAILED at 69029.627 ns: zone 21 in use, load of zone 42 one edge ahead, STATUS read, sector_start at read edge +0: read 0x00152a15, expected 0x00152a14 (ARMED)
   BENCH FAIL: 6 checks failed

On the patched RTL all twelve runs pass. The sign-off's faults check plants release 1.1's three fields
in ECO 2's RTL (``tests/cases/status_edge_release_1_1.patch``) and the bench catches it.

The shift constraints had held ``rst_n`` and ``presetn`` at 1, on the wrong reason that an asserted
reset would clear the chains, so the paths from both pins through the synchronizers' test bypass were
timed in no mode. They are now timed in ``shift`` against their own clocks, with the tester driving
them from the clock edge to 5 ns after it, and with exceptions only on the synchronizers' first stages
and on the slave's main reset synchronizer. ``scan_en`` gained a ``pclk``-relative minimum input
delay, so the APB crossing's clk-to-pclk hold exception no longer removes its hold into chain 7 and
the bridge's clock gate.

2. ECO 2 stage
==============

``eco/eco2.tcl`` finds the read pins of the three old fields on release 1.1's final database, builds
``apply`` and ``launch`` again from the registers, adds the new fields in each pin's polarity, moves the
pins and removes the inverters left without a load. The touched nets are routed by the routing loop of
ECO 1 with every other wire held, and the release's footprint-neutral ECO step follows on the result.
In run 17 the stage took 573 s:

.. code-block:: text

   ECO2 cells added 13, removed 5, nets to reroute 34
   ECO2 round 1: Lef58EolKeepOut on M2 at 13.8560 89.6760 between eco2_sector net9742
   ECO2 round 2: no marker between a touched net and another net
   ECO before: setup -5.5 ps, hold 13.2 ps
   ECO setup round 0: 1 endpoints, 8 cells swapped, worst -5.5 ps to 0.4 ps
   ECO after: setup 0.4 ps, hold 13.2 ps

Round 1 left six rule markers between touched and held nets (three corner spacings on M3, three
end-of-line keep-outs on M2); round 2 routed the four nets again with those areas blocked and left
none. The 19 markers that remain in the region are between held nets alone, as in release 1.1, and
the sign-off's routing and DRC checks pass. The new cells sit between x = 13.7 and 59.9 um, beside
``sector0`` and the bridge's read data registers. ECO 2's final netlist is the same file as that of
the development build's stage (MD5 ``666ff200dea31d05238540b19c1bd06a``).

Development on a build of releases 1.0 and 1.1 made at ``4c581b5`` (run 17d) found three faults before this
run, and the run was started twice before at earlier commits and stopped:

* The new wires couple into a neighbouring path of release 1.1. After the edit and routing, setup at
  SS was -5.5 ps on one endpoint, against +0.4 ps in release 1.1. The stage now runs the release's
  footprint-neutral ECO step on the routed result, which swapped 8 cells one flavour faster and gave
  +0.4 ps. A first start at ``adeaf96`` (01:37 UTC) was stopped for this.
* The new cells took the names of their output nets, which a written Verilog netlist cannot hold, so
  the sign-off's structure, crossings and frozen checks could not read it ("Cannot add cell
  `\eco2_apply_gate' because a signal with the same name was already created"). Cells now end in
  ``_cell``.
* With the reset pins timed in shift, ``rst_n`` reaches the slave's main reset synchronizer through the
  bypass, and the crossings check failed in shift on that path with no entry. Both configurations now
  list it. A second start at ``b644271`` (02:41 UTC) was stopped for this.

Both levels' stages ran side by side at 8 threads each, and the detailed routes took turns on the
Makefile's lock. Development runs shared the machine until about 03:35 UTC, and a CI dry run (04:56 to
05:21) and ECO 2's release check (04:55 to 05:22) ran beside the run's last hour.

=================  ===================  ===================
Stage              Release 1.0 (s)      Grade (s)
=================  ===================  ===================
Synthesis          59.9                 58.3
Global placement   750.6                677.2
Placement          43.5                 155.3
Clock tree         569.6                1,171.1
Global routing     713.1                1,850.9
Detailed routing   1,820.9              3,551.5
Vt stage           771.1                87.4
ECO                92.8                 184.4
To GDS             4,899 (from start)   7,857 (from start)
=================  ===================  ===================

ECO 1 took 435 s and ECO 2 573 s to their GDS. The grade's detailed route held 20.5 GB and the
release's 19.6 GB. Used memory of the whole machine, sampled every 30 s, peaked at 35.1 GB at 04:41
UTC, with the grade's route beside ECO 2's sign-off. Both released netlists matched their digests, and
the check failed, as it must, on a copy with one cell changed.

3. Sign-off
===========

The sign-off command's verdicts in ``make signoff``:

.. code-block:: text

   SIGNOFF PASS girasol_det_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL  slack        35 of 36 items passed, 156 s
           fail setup/func/SS: -0.004224 ns (at least 0), access_addr[4]$_DFF_P_/QN to u_zone_ctrl.g_ram[1].u_ram.u_macro/wd_in[230]; 1 of 9499 endpoints miss, by 0.004224 ns in all
   SIGNOFF FAIL girasol_det_1250 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

ECO 2 against release 1.1, whose figures under the corrected shift constraints come from the sign-off
command's slack and corners checks on the development build's release 1.1 database:

=====================================  ========================  ========================
Figure (sign-off command)              ECO 2, run 17             Release 1.1
=====================================  ========================  ========================
STATUS read at s + 1, first swap       0x0005051A                0x0000050B
Setup, func, SS / TT / FF (ps)         +0.4 / +167.3 / +252.6    +0.4 / +168.6 / +252.6
Hold, func, SS / TT / FF (ps)          +36.1 / +27.2 / +13.2     +35.1 / +26.3 / +15.6
Setup, shift, SS (ps)                  +477.7                    +477.7
Hold, shift, FF (ps)                   +13.2                     +15.4 (+15.6 with the
                                                                 resets held)
Clock-pin slew at TT, port offset      26.7 ps, 33.5 ps          26.7 ps, 33.5 ps
Cells, cell area                       54,285, 6,939.3 um2       54,277, 6,938.1 um2
RVT / LVT / SLVT                       95.3 / 3.2 / 1.6%         95.3 / 3.1 / 1.6%
Power at SS, IR drop                   44.8 mW, 1.65%            44.8 mW, 1.65%
=====================================  ========================  ========================

The frozen check passed on ports, pins, pin order, outline, placement and clock tree against release
1.1's final database, with the five removed inverters listed; the goals gave 13 cells added, 5
removed, none moved, 8 resized and 39 nets rerouted or removed. The equivalence proof against ECO 2's
synthesized RTL, the RTL comparison, the crossings (12 items, the new shift entry among them) and the
fault of ``tests/cases/status_edge_release_1_1.patch`` (caught by the bench) passed. ``record`` is not
applicable while it records.

The grade against release 1.3:

=====================================  ========================  ========================
Figure (sign-off command)              Grade, run 17             Grade, run 16
=====================================  ========================  ========================
Setup, func, SS / TT / FF (ps)         -4.2 / +135.8 / +199.2    +6.5 / +154.8 / +198.7
Hold, func, SS / TT / FF (ps)          +6.4 / +20.3 / +17.6      +22.7 / +14.4 / +12.0
Setup, shift, SS (ps)                  +410.9                    +410.2
Register clock skew at SS              49.5 ps                   36.0 ps
Mean register latency at SS            391.5 ps                  387.9 ps
Port-register offset, func, SS         8.3 ps                    13.3 ps
Clock-pin slew at TT                   20.9 ps                   21.8 ps
Cells, cell area                       60,772, 7,503.6 um2       59,593, 7,425.5 um2
RVT / LVT / SLVT                       61.9 / 18.1 / 20.0%       63.4 / 16.6 / 20.0%
Power at SS, of it memories (E)        50.0 mW, 36.0 mW          50.0 mW, 36.0 mW
IR drop                                2.88%                     1.73%
=====================================  ========================  ========================

The grade's one miss is the write data of zone memory ``u_zone_ctrl.g_ram[1]``. The tree stage hangs
each memory's clock on the nearest net of the register tree, and for this memory that was the root
net of ``clk``:

.. code-block:: text

   MEMORY CLOCK u_zone_ctrl.g_ram\[1\].u_ram.u_macro             by clkbuf_memory_4 on clknet_0_clk             beside clkbuf_1_1_0_clk, 51.4 um
   memory u_zone_ctrl.g_ram\[1\].u_ram.u_macro                 119.5 ps, -204.7 ps from the register mean

The other five memories sit 11.0 to 20.8 ps before the register mean in the hand-off views at SS.
With the capture clock 205 ps early, the APB write data path into the memory misses by 4.2 ps, and the
ECO stage could not swap it further, since every cell on it was already SLVT (``ECO setup round 1: 1
endpoints, 0 cells swapped``). The miss stands in ``signoff/pending`` with this figure and cause. In
release 1.3 every memory sat within 21.4 ps of the register mean; the ECO 2 patch changed the netlist,
and with it the placement.

With that row in ``signoff/pending``, ``signoff run signoff/girasol_det_1250.toml --only slack`` on run
17's build reads the item as open (``SIGNOFF PARTIAL ...; open: slack``).

4. Own checks and release
=========================

``make signoff`` ended at 05:48:19 UTC, 2 hours 50 minutes after its start, with ``signoff: 33 passed,
1 failed`` and ``failed: g1250_signoff``, and drew both layout pictures; the make's exit status was 2.
Every own check passed. On ECO 2 the script ran the scan shift of all eight chains against release
1.0's stitch report, the four-state run on ECO 2's RTL and final netlist, the Vt count (95.3% RVT, 3.2%
LVT, 1.6% SLVT), the floorplan and pin order check, and the hand-off views with their check, each with
its fault case. The
views' port figures equal those of the development build's views. On the grade the same checks ran,
with the scan-end and Vt budget fault cases; its register latency spread at SS is 39.6 ps in the
hand-off views and 33.6 ps after the ECO stage, both within 40 ps.

``signoff run signoff/girasol_det_eco2.toml --release --out build/signoff/release_eco2`` started at
04:55:51 UTC, when ECO 2's verdict line appeared, ran beside the rest of the run, and ended at
05:22:03:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS girasol_det_eco2: 31 passed; not applicable: antenna, rebuilt, levels

That is release 1.4. The lock check was judged, with the lock folder beside the clone. The grade was
not run with ``--release``.

5. Open
=======

* The speed grade with ECO 2's function misses setup at SS by 4.2 ps (one endpoint, the write data
  of ``u_zone_ctrl.g_ram[1]``), because the tree stage hung that memory's clock on the root net. The
  fix is to hang memory clocks on leaf nets of the register tree alone, then a new run of the grade;
  neither has been made. Release 1.3 stays the grade's signed-off release, with the ``STATUS`` fault.
* The grade's other margins fell against release 1.3: hold +6.4 ps at SS (the clock balance's fourth
  round took it from 13.2 ps), IR drop 2.88% of the 3% limit (1.73%), register latency spread 39.6 ps
  in the views. Their causes were not traced.
* ECO 2's worst hold at FF is +13.2 ps, against +15.6 ps in release 1.1.
* The ``status_edge`` run tests commits that end long before the ``sector_start``, so the 2-edge rule
  between a commit and the ``sector_start`` that applies it is not tested by it.
