.. ==========================================================================
.. 03_carry_save_rows.rst
.. Carry-save rows kept at the multiply stages, and setup repair
.. ==========================================================================

==============================================================
Runs 03 and 04: Carry-save rows at the multiply stages, repair
==============================================================

With the reset off the datapath, run 03 (RTL of ``fd3f169``) still missed by 109 ps. The failing
endpoints were the registered carry-save rows of the three multiply stages, and the sum stages behind
them had slack.

==================================  =========  ==================
Endpoints (run 03)                  Failing    Worst slack (ps)
==================================  =========  ==================
output layer, multiply (stage 9)    65         -109.1
conv layers, multiply (stage 2)     ~220       -75.6
fusion layer, multiply (stage 6)    ~150       -51.4
``delay_next`` (offset commit)      22         -46.3
==================================  =========  ==================

Each multiply stage reduced its partial products to 2 (conv) or 4 (fusion, output) rows before its
register. In ``7d85236`` the stages keep 3, 6 and 6 rows, which moves one 3:2 level of the conv
layer and one of the fusion and output layers into the sum stages, for 96 more flip-flops. In
``de6d0ed`` the placement stage gained setup repair (``repair_timing -setup``) after design repair,
with LVT and SLVT allowed.

Run 04 then reached -89.2 ps after global placement and -9.6 ps after repair and legalization, with
73 ps of total negative slack, within the 5% of the period (-45 ps) that placed timing must reach
before the clock tree. Repair changed 130 cells, 127 of them by Vt, and inserted 34 buffers.

.. code-block:: text

   [INFO RSZ-0051] Resized 130 instances: 3 up, 0 up match, 0 down, 127 VT
   1   -9.6  u_output.g_mul_lane[0].g_digit[1].g_product[0].negate$_SDFF_PP0_/QN
             u_output.g_sum_lane[0].g_level[0].rows[68]$_DFF_P_/D
   4   -4.8  u_reg_file.g_offset[1].value[4]$_DFF_P_/QN  delay_next[21]$_DFF_P_/D

The placed Vt counts are 40,447 RVT (90.6%), 4,051 LVT (9.1%) and 126 SLVT (0.3%) of 44,624 cells,
far inside the sign-off mix. The remaining misses are on the output multiply stage and on the offset
normalization (minimum of three and a subtraction in one cycle). Neither was reworked in this run.
Hold, the clock tree and routing were not run.
