.. ==========================================================================
.. 05_fusion_width_five.rst
.. Fusion width set to 5 on the timed RTL
.. ==========================================================================

==============================================
Run 05: Fusion width set to 5 on the timed RTL
==============================================

Run 01 kept F = 4, whose 48,750 cells came nearest the estimate of 52,000 on the first RTL. The
timing work of runs 02 to 04 then shrank the netlist: at F = 4 synthesis gave 46,141 cells (40,561
logic cells), 5,900 below the estimate. By the count that sign-off uses for size, logic cells with
buffers and ties aside, F = 5 had been the nearer width in run 01 too (49,854 against 43,392).

The same RTL was therefore synthesized and placed again at F = 5, with the vectors regenerated for
that width. The bench, coverage and mutants passed at F = 5 before the change was made, with the same
single mutant survivor as at F = 4.

=====================================  ===================  ===================
Figure                                 F = 4 (run 04)       F = 5 (run 05)
=====================================  ===================  ===================
Synthesized cells                      46,141               52,073
Logic cells                            40,561               45,886
Placed cells                           44,624               50,853
Standard-cell area (um2)               5,763                6,549
Die (um)                               211.68 x 105.84      220.32 x 110.16
Utilization at the floorplan           53.4%                52.3%
WNS after global placement (ps)        -89.2                -136.8
WNS after repair (ps)                  -9.6                 -13.8
TNS after repair (ps)                  -72.6                -135.1
RVT / LVT / SLVT                       90.6 / 9.1 / 0.3%    90.0 / 9.7 / 0.3%
=====================================  ===================  ===================

F = 5 comes within 0.2% of the estimate and stays within 5% of the period at placement, so
``FUSION_WIDTH`` is set to 5. The fusion biases then move to zone memory 2, as the record layout
provides. The worst paths are still the output multiply stage and the offset normalization.

.. code-block:: text

   1   -13.8  h[60]$_SDFF_PP0_/QN  u_output.g_sum_lane[1].g_level[0].rows[67]$_DFF_P_/D
   5    -7.4  u_reg_file.g_offset[0].value[8]$_DFF_P_/QN  delay_next[18]$_DFF_P_/D
   [INFO RSZ-0051] Resized 148 instances: 11 up, 0 up match, 0 down, 137 VT
