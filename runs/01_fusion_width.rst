.. ==========================================================================
.. 01_fusion_width.rst
.. First synthesis at three fusion widths
.. ==========================================================================

=======================================
Run 01: Fusion width at first synthesis
=======================================

The fusion width F sets the size of the block, and the plan accepts 3 to 5. The full RTL of commit
``6a44c5f`` was synthesized three times with ``flow/synth.tcl`` (RVT cells, flat), changing only
``FUSION_WIDTH`` in a copy of the package, and the cell counts were read from Yosys's ``stat``.
Buffers and tie cells are counted apart as in the sign-off figure ``logic_cells``. The synthesis
script was not yet committed at that point, so these counts carry that caveat.

The counts are given in the table below. The six macros are included in the cell count.

=====  ======  =================  ===========  =====  ==============  ======================
F      Cells   Buffers and ties   Logic cells  Flops  Area (um2)      Distance from 52,000
=====  ======  =================  ===========  =====  ==============  ======================
3      42,204  4,735              37,469       3,270  10,566          -9,796
4      48,750  5,358              43,392       3,612  11,309          -3,250
5      55,785  5,931              49,854       3,944  12,141          +3,785
=====  ======  =================  ===========  =====  ==============  ======================

F = 4 comes nearest the estimate of 52,000 cells and is kept, as planned. Each step of F adds 16
multipliers (12 in the fusion layer, 4 in the output layer) and about 6,800 cells. The sign-off
ceiling of 104,000 cells (the specification's ``cells`` limit, which allows 1.5 times that in the
synthesized netlist) is far from all three. Finding R6 of the design review asked for this record.
