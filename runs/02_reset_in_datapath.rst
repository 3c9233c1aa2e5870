.. ==========================================================================
.. 02_reset_in_datapath.rst
.. First placement: the main reset on every multiply path
.. ==========================================================================

=============================================
Run 02: The main reset on every multiply path
=============================================

The first full placement (RTL of ``3158465``, design repair only, no setup repair) missed 889 ps by
242 ps, with 98 ns of total negative slack spread over the multiply stages of all three layers.

.. code-block:: text

   1   -242.2  clk  u_output.g_sum_lane[0].g_level[0].rows[7]$_DFF_P_/D
   worst slack max -242.2
   tns max -98039.2

Every worst path started at ``u_rst_sync.sync_n``, the synchronized main reset. The reset reached the
multiply stage through the bias look-ahead, ``rst ? '0 : (copy_b ? shadow : bias)``, which puts the
next bias into the carry-save tree one stage early. The reset net drives some 3,600 flip-flops, so
it arrived at about 440 ps after buffering, and the carry-save tree behind the mux took the rest.

Two changes followed in ``fd3f169``. The reset term was taken out of the look-ahead, because the bias
register is cleared by the reset anyway and no pair in flight during a reset reaches the outputs. The
datapath units now take registered copies of the reset, one per reader and one each for the fusion
and output layers, so no datapath path starts at the synchronizer. The copies are one cycle behind,
which the pipeline absorbs: the first accepted pair reaches stage 1 after its unit's copy is released.
The bench passed unchanged. The next placement (run 03) improved to -109.0 ps and -13 ns.
