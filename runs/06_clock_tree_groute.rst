.. ==========================================================================
.. 06_clock_tree_groute.rst
.. First clock tree and global route, on the F = 4 placement
.. ==========================================================================

===========================================================
Run 06: First clock tree and global route (F = 4 placement)
===========================================================

The new ``cts`` and ``groute`` stages were first run on the placed database of run 04 (F = 4, commit
``de6d0ed``), with 4 threads, while the change to F = 5 was being placed. The figures below are
therefore those of F = 4 and are to be repeated on the F = 5 placement.

The six memory clock pins are taken off the clock net before the tree and hung on the register tree
after it. Each memory gets its own buffer beside its clock pin, of the type of the nearest register
leaf buffer and fed from the net one level above that leaf, so the memory sees the leaf's insertion
delay. Two simpler hangings were tried first, in the same run.

==================================  ====================  ===================  ==================
Memory clock hanging                nearest leaf, gates   nearest register     own buffer
                                    allowed               leaf                 (kept)
==================================  ====================  ===================  ==================
``g_ram[1]`` clock latency (ps)     337                   547 (194 ps slew)    502
Setup WNS after the tree (ps)       -3.1                  -2.0                 +0.1
Global route WNS / TNS (ps)         -106.0 / -17,145      -107.5 / -7,828      -82.2 / -8,377
Global route hold WNS (ps)          -17.7                 +4.8                 +1.2
Hold buffers                        844                   658                  600
==================================  ====================  ===================  ==================

After the tree, with setup and hold repair (hold margin 20 ps over the 8 ps uncertainty, SS only
loaded), setup met at +0.1 ps and hold at +17.4 ps. The registers' clock latencies at SS spread from
420.0 to 486.6 ps (mean 458.0 ps). Vt after the tree: RVT 89.8%, LVT 8.9%, SLVT 1.3% of 46,348 cells.
Global routing (M2 to M7, adjustments 0.5 on M2, 0.3 on M3, 0.2 above) ended with no overflow, but
setup on global-route parasitics fell to -82.2 ps (424 endpoints).

.. code-block:: text

   [INFO RSZ-0094] Found 273 endpoints with setup violations.   (after the tree, before repair)
   [INFO RSZ-0032] Inserted 600 hold buffers.
   report_clock_skew, clk: 286.9 ps (u_zone_ctrl.inflight against u_gate_shadow.u_icg/CLK)

Three causes are open for the next run. The tree builder makes a gate-level tree apart from the
register tree, so the clock gates are clocked about 250 ps early, which costs gating setup and gives
the 287 ps skew figure. ``scan_en`` drives 3,924 pins unbuffered, because case analysis holds it in
``func``, and will break slew and capacitance in ``shift``. The worst global-route paths run from
``access_addr`` to the APB bridge's result registers behind ``u_gate_result``, on that early gated
branch. The FF corner, detailed routing and sign-off were not run.
