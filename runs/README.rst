.. ==========================================================================
.. README.rst
.. Table of implementation runs
.. ==========================================================================

=====================
Girasol-DET Run Table
=====================

Each run that decided something is listed below, with its stage, its timing at SS (0.63 V, 100 C,
5% OCV, 27 ps setup uncertainty, ideal clocks before the clock tree), and its record. Slacks are in ps.
Overflow comes from global routing and the DRC count from the detailed router and the sign-off deck.
The slacks of runs 07 to 08b are the sign-off command's, on extracted parasitics, with hold at FF.
Runs 08 and 08b reuse the placement, tree and routing of run 07, and run 08's DRC count is the
router rule markers that the sign-off check found after its patch wires were lost. Run 09's
routed stages are those of ``928b14b``. Run 10a took run 07's global placement through the tree and
global routing with the chains stitched again by clock group, and its hold is the flow's own at SS and
FF. Runs 10 and 11 are each one ``make signoff`` from a clean checkout with an empty build folder, and
their slacks are the sign-off command's. Run 12 is ECO 1 on release 1.0's final database, from an
empty build folder, with both levels signed off, and its row gives the ECO's database. Runs 13a to
13f are the speed grade's first runs at 800 ps, made stage by stage in scratch folders (13a on release
1.0's netlist), and 13f's slacks are the sign-off command's; 13i and 13j were made by make in the
working build folder, and their slacks are the flow's own. Run 14 is one ``make signoff`` of all three
levels from a clean checkout with an empty build folder, release 1.2, and its row gives the speed
grade's database with the sign-off command's slacks. Run 15 took a copy of run 14's build through
the grade's new ECO stage and everything after it, and its slacks are the sign-off command's. Run 16
is again one ``make signoff`` of all three levels from a clean checkout with an empty build folder,
release 1.3; its grade's final netlist is run 15's. Run 17d is ECO 2's stage on a development build
of releases 1.0 and 1.1 made at ``4c581b5``, with ECO 2's scripts of ``b644271``; its slacks are the
sign-off command's, whose crossings check failed on the entry that ``035b0bb`` added. Run 17 is one ``make signoff`` of ECO 2 and the speed
grade from a clean checkout with an empty build folder, release 1.4; its rows give ECO 2's database
and the grade's, with the sign-off command's slacks. Run 18d took run 17's placed grade database
through the tree stage and global routing with the memory clock fix of ``61658c3``, in a scratch
folder; its slacks are the flow's own at SS. Run 18 is one ``make signoff`` of ECO 2 and the speed
grade from a clean checkout with an empty build folder, release 1.5; its row gives the grade's
database with the sign-off command's slacks, and ECO 2's database is run 17's.

===  ==========================  =======  ======  =======  =====  ========  =====  ==========  ======  =====================  =============================
Run  Stage reached               Commit   WNS     TNS      Hold   Overflow  DRC    Area (um2)  Cells   Vt (RVT / LVT / SLVT)  Record
===  ==========================  =======  ======  =======  =====  ========  =====  ==========  ======  =====================  =============================
01   synthesis, F = 3, 4, 5      6a44c5f  --      --       --     --        --     11,309      48,750  100% RVT               ``01_fusion_width.rst``
02   detailed placement          3158465  -242.2  -98,039  --     --        --     --          51,719  --                     ``02_reset_in_datapath.rst``
03   detailed placement          fd3f169  -109.0  -12,962  --     --        --     --          --      --                     ``03_carry_save_rows.rst``
04   detailed placement, repair  de6d0ed  -9.6    -72.6    --     --        --     5,763       44,624  90.6% / 9.1% / 0.3%    ``03_carry_save_rows.rst``
05   detailed placement, F = 5   2f172b1  -13.8   -135.1   --     --        --     6,549       50,853  90.0% / 9.7% / 0.3%    ``05_fusion_width_five.rst``
06   global route (F = 4)        de6d0ed  -82.2   -8,377   +1.2   0         --     --          46,348  89.8% / 8.9% / 1.3%    ``06_clock_tree_groute.rst``
07   GDS, full sign-off          2cabfe2  -15.7   -161     -23.4  0         0      6,930       53,539  87.3% / 9.7% / 3.0%    ``07_first_full_signoff.rst``
08   GDS, full sign-off          beb371f  met     0        -23.4  0         3,889  6,930       53,539  94.4% / 3.8% / 1.8%    ``08_routed_stages.rst``
08b  GDS, full sign-off          928b14b  +0.4    0        -23.4  0         0      6,930       53,539  94.4% / 3.8% / 1.8%    ``08_routed_stages.rst``
09   GDS, full sign-off          beb371f  +2.2    0        +2.7   0         0      7,044       55,801  95.3% / 3.1% / 1.6%    ``09_hold_both_corners.rst``
10a  global route                c20805e  +6.7    0        +20.0  0         --     --          --      --                     ``10_clean_rebuild.rst``
10   GDS, full sign-off, clean   c20805e  +0.9    0        +13.7  0         0      6,945       54,345  95.2% / 3.2% / 1.6%    ``10_clean_rebuild.rst``
11   GDS, SIGNOFF PASS, clean    7c00e17  +0.4    0        +15.6  0         0      6,938       54,278  95.3% / 3.1% / 1.6%    ``11_signed_off.rst``
12   ECO 1, SIGNOFF PASS, both   cb7f205  +0.4    0        +15.6  0         0      6,938       54,277  95.3% / 3.1% / 1.6%    ``12_eco1.rst``
13a  placement at 800 ps         71c7e84  -18.5   -392     --     --        --     6,656       51,747  85.9% / 10.3% / 3.8%   ``13_speed_grade.rst``
13c  grade, placement            a64f207  -10.6   -306     --     --        --     6,985       55,738  80.5% / 16.5% / 3.0%   ``13_speed_grade.rst``
13d  grade, clock tree           a64f207  -25.0   -163     +15.8  --        --     7,335       58,782  69.5% / 16.1% / 14.4%  ``13_speed_grade.rst``
13e  grade, global route         a64f207  +3.5    0        +19.9  0         --     7,405       59,484  66.2% / 16.2% / 17.6%  ``13_speed_grade.rst``
13f  grade, GDS, sign-off        a64f207  +0.05   0        +6.1   0         0      7,405       59,484  66.1% / 16.3% / 17.6%  ``13_speed_grade.rst``
13i  grade, clock tree (make)    62d812e  -3.8    -52      +17.6  --        --     7,331       58,690  69.5% / 16.3% / 14.2%  ``13_speed_grade.rst``
13j  grade, global route (make)  13c43bc  -2.8    -4.9     +20.0  0         --     7,418       59,534  65.1% / 16.5% / 18.4%  ``13_speed_grade.rst``
14   3 levels, SIGNOFF PASS      59f8dd6  +1.4    0        +8.2   0         0      7,426       59,593  63.4% / 16.6% / 20.0%  ``14_release_1_2.rst``
15   grade ECO, SIGNOFF PASS     a134204  +6.5    0        +12.0  0         0      7,426       59,593  63.4% / 16.6% / 20.0%  ``15_clock_spread_eco.rst``
16   3 levels, SIGNOFF PASS      28e1512  +6.5    0        +12.0  0         0      7,426       59,593  63.4% / 16.6% / 20.0%  ``16_release_1_3.rst``
17d  ECO 2, development          b644271  +0.4    0        +13.2  0         0      6,939       54,285  95.3% / 3.2% / 1.6%    ``17_release_1_4.rst``
17   ECO 2, SIGNOFF PASS         035b0bb  +0.4    0        +13.2  0         0      6,939       54,285  95.3% / 3.2% / 1.6%    ``17_release_1_4.rst``
17   grade, sign-off FAIL        035b0bb  -4.2    -4.2     +6.4   0         0      7,504       60,772  61.9% / 18.1% / 20.0%  ``17_release_1_4.rst``
18d  grade, global route         61658c3  -7.3    -9.3     +19.8  0         --     7,445       60,072  --                     ``18_release_1_5.rst``
18   grade, SIGNOFF PASS         d4cd105  +1.5    0        +13.9  0         0      7,445       60,072  63.6% / 17.1% / 19.3%  ``18_release_1_5.rst``
===  ==========================  =======  ======  =======  =====  ========  =====  ==========  ======  =====================  =============================

Area is the standard-cell area without macros. Run 01's area is Yosys's, with macros, at F = 4.
Run 02 used the flow scripts as they stood before their first commit (``77cf55b``), and
run 03 used ``flow/place.tcl`` of ``77cf55b`` with the RTL of ``fd3f169``. Hold was not timed in any of
these runs, since the clock tree is not built.
