.. ==========================================================================
.. spec.rst
.. Girasol-DET design specification
.. ==========================================================================

================================
Girasol-DET Design Specification
================================

Girasol-DET is a three-reader neural soft detector for a TDMR read channel. In every cycle of ``clk``
with ``smp_valid`` high it takes two 6-bit signed samples from each of three readers on adjacent
tracks, aligns the readers down-track, runs a three-layer integer network and emits two 6-bit signed
LLRs, whose signs are the hard decisions. It runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV,
and sustains two LLRs per cycle (2.25 Gb/s). The block is placed flat as the level ``girasol_det`` and
holds six SRAM macros. The ports, registers and zone record are given in the Girasol-DET Interface
Specification.

1. Data flow
============

Each reader's samples pass through its own alignment unit, which delays them by the reader's offset.
The aligned samples x_r[n], r = 0 to 2, feed a per-reader convolution layer. Its six outputs are fanned
out to the fusion layer, whose F hidden channels feed the output layer, which gives one LLR per
position n. F is ``FUSION_WIDTH`` in the package ``girasol_det_pkg``, within 3 to 5.

Parameters come from the zone record, read from three zone memories into a shadow register on a
``zone_load`` and copied into the active registers of each layer by a swap token that follows the first
pair of a sector down the pipeline.

2. Arithmetic
=============

Weights are 8-bit and biases 16-bit two's complement, and shifts are 5-bit unsigned (0 to 31). Every sum
is exact. The three layers compute the following.

=====  ============================================================================  =========
Layer  Output at position n                                                          Range
=====  ============================================================================  =========
1      a1[r][c][n] = Q8( sum over k = 0..2 of w1[r][c][k] x_r[n-k] + b1[r][c], s1 )  0 to 127
2      h[j][n] = Q8( sum over r, c of w2[j][r][c] a1[r][c][n] + b2[j], s2 )          0 to 127
3      llr[n] = Q6( sum over j, k = 0..1 of w3[j][k] h[j][n-k] + b3, s3 )            -32 to 31
=====  ============================================================================  =========

Here c = 0 to 1 and j = 0 to F-1. Taps look back only. A tap before the first position after the main
reset reads zero.

Q8(v, s) and Q6(v, s) first divide v by 2^s and round to the nearest integer, with ties away from zero.
Q8 then applies ReLU and saturates to 0..127. Q6 applies no ReLU and saturates to -32..31. With s = 0 the
value passes unrounded. For s > 0 the rounded value is (v + 2^(s-1)) >> s when v >= 0 and
-((-v + 2^(s-1)) >> s) when v < 0, with >> an arithmetic shift.

The exact sums need the widths in the table below, which the datapath uses.

=====================  ===============  ======================
Quantity               Layer 1          Layer 2     Layer 3
=====================  ===============  ======================
product                14 bits          15 bits     15 bits
sum with bias          17 bits          18 bits     19 bits (F = 5)
=====================  ===============  ======================

2.1 Parameters by position
--------------------------

Each layer's output at position n is computed with the parameters of the sector that contains n. A tap
reads an earlier output as it was computed. The first LLR of a sector, llr[n0], therefore combines the
new output-layer parameters with h[j][n0-1], which was formed with the previous zone.

3. Pipeline and latency
=======================

The pipeline has thirteen register stages on the path of the latest reader, given in the table below.
Every stage register moves in every cycle and carries a valid bit. Tap history registers advance only on
valid pairs, so a gap changes no result.

=====  =====================================================  ==============================
Stage  Work feeding the stage register                        Parameters used
=====  =====================================================  ==============================
0      sample and strobe port registers
1      bypass or delay-line select, tap history
2      layer 1 multiply                                       w1
3      layer 1 sum with bias                                  b1
4      layer 1 requantize                                     s1
5      transport of a1 to the fusion array
6      fusion multiply                                        w2
7      fusion sum with bias                                   b2
8      fusion requantize                                      s2
9      output multiply                                        w3
10     output sum with bias                                   b3
11     output requantize                                      s3
12     LLR port registers
=====  =====================================================  ==============================

A pair sampled at edge k reaches the stage 12 register at edge k+12 and is sampled at the output at edge
k+13, so the latency is 13 cycles against the limit of 14. The spare cycle is kept for a transport stage
that the floorplan may need. Products may be held in carry-save form within a stage. No stage is a
multicycle path.

4. Reader alignment
===================

4.1 Offsets and delays
----------------------

Each reader has a staged offset register of 0 to 1,024 samples. A commit arms the three staged offsets
as one set, normalized by subtracting the smallest, and the next ``sector_start`` applies that set as the
readers' delays d_r. The reader with delay 0 is the latest and bypasses its line buffer, so the latency
of section 3 holds for any offsets that are written. Offsets (10, 47, 610) and (0, 37, 600) give the same
delays.

The aligned sample of reader r at position n is given by the rules below, in order.

1. x_r[n] = 0 while n < d_r, where n counts valid samples since the main reset ended.
2. x_r[n] = 0 for 16 samples from a position n0 at which reader r's delay changed, n0 to n0+15. The
   window runs on across a later ``sector_start`` and starts again at a further change.
3. Otherwise x_r[n] = raw_r[n - d_r], the sample that reader r delivered d_r samples earlier.

A delay that does not change delivers no zeros, so a commit of the same offsets has no effect. The
catch-up window of 16 samples (8 valid pairs) covers the line buffer reads that were issued with the
old delay, which reach at most 11 samples past the change.

4.2 Line buffer
---------------

Each reader's line buffer is one fakeram7_256x32. A word holds four samples (24 of its 32 bits), which
are two valid pairs. The single port alternates by valid pair: the pair with even count issues a read,
and the pair with odd count writes the word of the last two pairs. With w the word index, word w is
written at valid pair 2w+1, read at the latest at pair 2w+510 for a delay of 1,024 samples, and
overwritten at pair 2w+513, so 256 words hold 1,024 samples. The port is used only on valid pairs, so
gaps need no care. Delays shorter than the buffer's round trip are served by a short register tail that
holds the latest samples, so every delay from 0 to 1,024 is exact.

5. Zone switch
==============

5.1 Zone record
---------------

A zone is a 768-bit record, one 256-bit word at the same address in each of the three zone memories,
read in one cycle. Macro 0 holds layer 1, macro 1 the fusion weights (and the fusion biases for F up to
4), and macro 2 the output layer, the three shifts, and the fusion biases at F = 5. The field layout is
in the Girasol-DET Interface Specification, section 4.4. The record needs 240, 48F + 16F and 16F + 31 bits
in the three macros, which fits 256 bits at F = 3 and 4 and, with the fusion biases moved, at F = 5.

5.2 Copy points
---------------

A ``sector_start`` that launches a swap token at edge s sends the token down the pipeline beside its
pair. The token copies each parameter group from the shadow at the edge at which the pair enters the
register ahead of the stage that uses the group, given in the table below. No cycle is lost, and no
sample meets the parameters of two zones.

=========  ===========  =====  ===========  =====  ===========  =====
Group      Layer 1      Edge   Fusion       Edge   Output       Edge
=========  ===========  =====  ===========  =====  ===========  =====
weights    w1           s+1    w2           s+5    w3           s+8
biases     b1           s+2    b2           s+6    b3           s+9
shifts     s1           s+3    s2           s+7    s3           s+10
=========  ===========  =====  ===========  =====  ===========  =====

The shadow is not written between edge s and the last copy at edge s+10.

5.3 Load and swap arbitration
-----------------------------

Loads and swaps are arbitrated at stage 0 with a loaded flag. A load clears the flag when it issues its
read and sets it when it writes the shadow one cycle later. A ``sector_start`` launches a token only
while the flag is set and no load is kept or in flight. A ``zone_load`` that arrives with a launching
``sector_start``, or while a token has not made its last copy, is kept and issues after that copy. The
cycle-level rules and the outcome for a ``zone_load`` from 2 cycles before a ``sector_start`` to 12
cycles after it are in the Girasol-DET Interface Specification, section 3.1. The load time is 2 cycles.

After the main reset the active parameters are zero, so every LLR is zero until the first swap. The shadow holds only the
fields of the record that the layers use (671 bits at F = 5) and has no reset.

5.4 Zone memory port
--------------------

The zone memories share one address and control bus and are used by three requests: a load read (one
cycle), an APB read (one cycle), and an APB write, which is an atomic read and write pair because the
macro has no bit mask. The APB request takes the port before a waiting load, so a load waits for at
most one pair (2 cycles) and a write waits for at most one load read (1 cycle). APB transfers are at
least 2 ``pclk`` cycles apart, which is over 20 ``clk`` cycles, so the bounds hold at any rate of
``zone_load``.

6. Clocks and resets
====================

6.1 Clocks
----------

``clk`` clocks the whole datapath, the line buffers, the zone memories, the registers and the
``clk`` side of the APB bridge. ``pclk`` clocks only the APB slave side of the bridge. The two are
asynchronous. The only crossing is the bridge, a four-phase request and acknowledge handshake through
two-flop synchronizers, with the address, write data and direction held stable in ``pclk`` registers
while the request is high, and the read data and error held in ``clk`` registers while the acknowledge is
high.

In ``func`` mode ``clk`` runs at 889 ps and ``pclk`` at 10 ns. In ``shift`` mode both run at 10 ns with
``scan_en`` and ``test_mode`` high. Clock gates are ICG cells behind the ``clock_gate`` wrapper, whose
test enable is ``scan_en``. They gate the shadow register, the active parameter registers, the offset
registers and the readers' delay registers, which change only on a load, a swap, an APB write or an
applied set of offsets.

6.2 Bridge timing
-----------------

The ``clk`` side of a transfer is busy for at most B = 8 ``clk`` cycles from the edge at which its
request synchronizer shows the request high: 1 cycle to decode, at most 1 waiting for a load read, 2 for
a read and write pair, 1 to register the result and raise the acknowledge, and 3 to see the request fall
and lower the acknowledge. The request reaches the ``clk`` side 2 to 3 ``clk`` cycles after it rises,
and the acknowledge reaches the ``pclk`` side 2 to 3 ``pclk`` cycles after it rises, so a transfer ends
at most 6 ``pclk`` cycles after its setup phase.

After the main reset the ``clk`` side ignores the request until it has seen it low, so a request left
high across a reset is never performed by the new state.

The slave's copy of the main reset passes a two-flop synchronizer that, from release 1.1, has no reset,
so it follows the main reset while ``presetn`` is in effect too. At each ``pclk`` edge the slave sees the
main reset as sampled at the edge before. It raises a transfer's request only while that copy shows the
reset ended, and ends the transfer with ``apb_pslverr`` while the copy shows the reset and the request
has not risen. A request therefore rises at least one ``pclk`` period (11 ``clk`` periods) after the
main reset has ended, when the ``clk`` side has seen the request low and is armed, so every request that
rises is performed and answered. Release 1.0 cleared this synchronizer with ``presetn`` to "not in
reset". After ``presetn`` its slave could then raise a request while the main reset was still in
effect, and end with ``apb_pslverr`` a transfer that the ``clk`` side performed once its own reset had
ended (Girasol-DET Interface Specification, section 5.2).

6.3 Reset minimum lengths
-------------------------

Both resets are synchronous in the design, because no ASAP7 scan flip-flop has an asynchronous reset.
Each pin passes a two-flop synchronizer in its own domain, so it takes effect at the second edge at which
it is seen low and ends at the second edge at which it is seen high. One cycle of the internal reset
clears every register of its domain, and the pipeline's valid bits clear the data path.

``rst_n`` must also bring the ``pclk`` side of the bridge to a known state. The ``clk`` side's reset
state crosses to ``pclk`` through a two-flop synchronizer (2 to 3 ``pclk`` cycles), the slave then ends
the pending transfer with ``apb_pslverr`` and drops the request (1 ``pclk`` cycle), and the ``clk`` side
sees the request low (2 to 3 ``clk`` cycles). With 2 ``clk`` cycles for the reset's own synchronizer, the
minimum low time of ``rst_n`` is 4 ``pclk`` + 4 ``clk`` periods, 43.6 ns in ``func``.

``presetn`` must leave the ``clk`` side idle with its acknowledge low before the slave samples the
acknowledge again. The reset takes effect within 2 ``pclk`` cycles, and the ``clk`` side needs at most
B = 8 ``clk`` cycles (7.1 ns) after the request falls. The minimum low time of ``presetn`` is therefore
4 ``pclk`` periods (40 ns), which leaves at least 2 ``pclk`` periods of internal reset.

The slave's copy of the main reset runs through ``presetn``, so at the slave's first edge out of reset it
has sampled the main reset at least twice within the 4 ``pclk`` periods of ``presetn``, and it is valid
from that edge. Both minimum lengths and the first transfers accepted after each reset are therefore
the same in release 1.1 as in release 1.0. At power-up the copy is known once ``pclk`` has sampled a
known main reset twice, which ``rst_n`` gives 2 ``clk`` cycles after it is seen low.

6.4 Reset outcomes
------------------

While ``rst_n`` is in effect, samples and strobes are ignored, ``llr_valid`` is low, and every APB
transfer whose acknowledge the slave has not seen ends with ``apb_pslverr`` and no effect on the
registers, with ``apb_pready`` rising within 4 ``pclk`` periods of the reset taking effect. The reset
clears the acknowledge, so one raised less than about 2 ``pclk`` periods before it may never be seen.
A transfer whose acknowledge the slave saw first ends without error, and a zone write that was in flight
may already have written the memory. While ``presetn`` is in effect the main
domain runs on, ``apb_pready`` is low, and a transfer cut off by the reset may or may not take effect.
Register contents and the zone memories survive ``presetn``.

6.5 Clock tree
--------------

Each clock gets one tree of BUFx4, BUFx8 and BUFx12 RVT buffers from OpenROAD's tree builder. Its
wires are estimated on M5 (19 ohm/um, against the platform's single value of 51 ohm/um) and routed on
M4 to M7. The tree's root nets carry the builder's own non-default rule of double spacing, and no
other rule is applied. The six memory clock pins are taken off the net before the tree is built and
hung on the register tree afterwards, each by a buffer of its own beside the pin, fed from the net one
level above the nearest register leaf, so that the memories see about the register insertion delay.
A register that the builder leaves more than 20 um from its leaf buffer is moved to the nearest leaf
of the same tree where that is less than half as far, since the clock wire alone would otherwise
break the clock-pin slew limit.

The clock arrival of each port register is measured against the mean register arrival by the flow's
own report (``scripts/port_skew.tcl``) after the tree and after global routing. The table gives the
signed-off figures of run 11.

================================  ===================  ================
Figure                            Value                Limit
================================  ===================  ================
Mean register latency, clk, SS    454 ps
Register clock skew, clk, SS      86 ps
Port-register offset, worst       33.5 ps              44.5 ps
Clock-pin slew, worst, TT         26.7 ps              60 ps
Registers moved to a nearer leaf  22
================================  ===================  ================

7. Memories
===========

Six macros are used, each behind a wrapper, as given in the table below. The kit ships no model of
fakeram7_64x256, so ``sim/fakeram7_64x256.v`` is the project's own simulation model. Its Liberty view is
typical only, so the SRAM figures are estimates and the constraints derate these macros by 10%.

===================  =====  ==============  ==================  =====================================
Macro                Count  Size (um)       Wrapper             Use
===================  =====  ==============  ==================  =====================================
fakeram7_256x32      3      8.36 x 42.0     ``linebuf_ram``     line buffer, one per reader
fakeram7_64x256      3      33.25 x 46.8    ``zone_ram``        zone memory, one word per zone each
===================  =====  ==============  ==================  =====================================

8. Timing constraints
=====================

The constraints are written per mode in ``constraints/``, in ps and fF. The port budgets count from
the mean clock arrival at the registers. The targets are given in the table below.

===================  ==================================================================
Item                 Target
===================  ==================================================================
``clk``              889 ps in ``func``, 10 ns in ``shift``; uncertainty 27 ps setup, 8 ps hold
``pclk``             10 ns, asynchronous to ``clk``
Sample inputs        400 ps input delay
Strobes              445 ps input delay
LLR outputs          355 ps output delay
APB                  5 ns input and output delay against ``pclk``
Corners              SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV
===================  ==================================================================

The bridge's crossings are bounded by a maximum delay of one ``clk`` period, 889 ps, with hold checks
removed, because the receiving synchronizer waits at least two ``clk`` cycles before the held data is
used. The reset pins are bounded likewise into their synchronizers.

In ``shift`` the reset pins pass the synchronizers' test bypass and are timed against their own clocks
at the shift period, with the tester's timing of the Girasol-DET Interface Specification, section 6.
Only the synchronizers' first stages and the slave's main reset synchronizer carry exceptions there.
``scan_en`` is timed against both clocks, so its hold into the ``pclk`` flip-flops is checked.

9. Floorplan and power grid
===========================

The outline is a 2:1 rectangle at 53% starting utilization of the synthesized area, macros included,
and is fixed at RTL freeze. The frozen RTL (FUSION_WIDTH = 5) synthesizes to 6,246.1 um2 of cells
beside 5,721.7 um2 of macros, which gives the following outline.

=====================  =======================  ====================
Item                   Value                    Note
=====================  =======================  ====================
Die                    220.32 x 110.16 um       fixed
Core                   216.00 x 105.84 um       2.16 um margin
Utilization at start   52.3%                    cells and macros
=====================  =======================  ====================

The height steps by 8 rows (2.16 um), so the core top lands on the track grid, and utilization may
differ from 53% by up to one point.

Data enters and leaves at the south edge. Placement is timing-driven with no region or bound, and the
datapath flows from west to east: the three readers' layer 1 fills the west half (x 18 to 85 um), the
fusion array lies east of it in the southern half (x 84 to 166 um), and the output layer sits above the
LLR pins (x 173 to 213 um). Within the west half the readers are not kept above their own pins. Each
reader's port registers and alignment logic sit beside its line buffer in the north-west, and the
three layer-1 arrays stack between those and the fusion array, reader 0's southmost, because each is
drawn more by its line buffer, its weights and the fusion array's west edge than by its sample pins,
which reach it through one input buffer and one register each. The weight and bias shadows form a band
along the fusion array's north edge, beside the zone memories that load them. No region bound is set,
because the worst setup paths lie inside the fusion array's own box, where a bound taken from the
placement would only hold the unit where it already is.

The six macros lie on the north edge, flush with the core, in R0 or MY so that their pins (all on one
side, on M4) face a routing channel of at least 12 um. The line buffers lie in the north-west, west to
east in reader order, and the zone memories north-centre and north-east. The macros and their channels
take 3 x 8.36 + 3 x 33.25 + 6 x 12 = 197 um of the north edge.

Signal routing uses M1 to M7. The grid has M1 and M2 rails and straps on every layer from M5 up,
alternating in direction (M5, M7 and M9 vertical, M6 and M8 horizontal), so each strap layer crosses the
one below. M7 straps are narrow and sparse, because M7 also carries signals. M8 and M9 carry the mesh,
whose M9 straps are the block's supply pins. The macros' M4 supply pins are strapped on M5.

The static drop must stay under 3% of 0.63 V, 18.9 mV, on each rail. Each line buffer draws 4 mW, or
6.35 mA, and each zone memory 1 mW, or 1.59 mA, both estimates.

10. Verification
================

The Python reference model in ``model/`` is bit-exact to sections 2 to 5 and to the interface's load and
swap rules. It writes the testbench's vectors into ``tests/cases/``. The self-checking testbench compares
every LLR with the model. Its sustained workload streams several sectors with zone switches and prints
``FIGURE llrs_per_cycle`` and ``FIGURE latency_cycles``. Throughput counts the LLRs from the first to the
last ``llr_valid``, inclusive, over the cycles of that window, and the run fails if ``llr_valid`` drops
inside it. Latency is the number of ``clk`` cycles from the edge at which the latest reader's sample is
sampled at its port to the edge at which its LLR is sampled at the output.

11. Speed grade of 1.25 GHz
===========================

The speed grade ``girasol_det_1250`` is ECO 2's function closed at a ``clk`` period of 800 ps, for a
drive whose data rate needs 2.5 Gb/s. It is the same detector: ECO 2's RTL (the frozen RTL with the
ECO 1 and ECO 2 patches, made as ``make eco2-src`` makes it), the same testbench with its twelve runs
and vectors, and the same latency of 13 cycles. It drops into the place of ``girasol_det`` in the SoC, so
its outline, ports, pin shapes and pin order are release 1.1's. It is built from the same flow scripts
as the release, with the settings of ``flow/levels/girasol_det_1250.tcl``, in ``build/girasol_det_1250``.
The constraints are shared too. They take the ``clk`` period from ``CLK_PERIOD`` (889 ps when unset),
which the grade's flow settings and sign-off configuration set to 800 ps, and every step that the grade
adds to a shared script is off in the release's settings.

11.1 Targets
------------

=======================================  ===========================  ===========================
Item                                     ``girasol_det`` (1.0, 1.1)   ``girasol_det_1250``
=======================================  ===========================  ===========================
``clk`` in ``func``                      889 ps                       800 ps
Uncertainty, setup and hold              27 ps, 8 ps                  27 ps, 8 ps
Corners, OCV                             setup SS; hold SS and FF;    same
                                         5% on cells and nets
``pclk``; ``shift`` mode                 10 ns; 10 ns                 same
Throughput                               2.0 LLRs a cycle, 2.25 Gb/s  2.0 LLRs a cycle, 2.5 Gb/s
Latency                                  13 cycles                    13 cycles
Outline                                  220.32 x 110.16 um           release 1.1's
Ports, pin shapes, pin order             section 9                    release 1.1's
Vt mix at sign-off                       SLVT <= 25%, RVT >= 35%      same
Vt mix in the flow, every stage          none                         SLVT <= 20%, RVT >= 40%
Register clock spread, ``clk``, SS       about 76 ps measured         40 ps at most
Port-register offset                     5% of the period (44.5 ps)   5% of the period (40 ps)
Clock-pin slew, TT                       60 ps                        60 ps
Static IR drop                           3% of 0.63 V per rail        same
Memory power estimate                    4 mW a line buffer, 1 mW     same, not scaled
                                         a zone memory
=======================================  ===========================  ===========================

The memory estimates are not scaled to the faster clock. The sign-off power check adds each macro's
estimate to its Liberty power, which already scales with the clock, so a scaled estimate would count
the rise twice. The memories' share given to integration is the estimate alone.

11.2 Port budgets
-----------------

The front end and the APB master are not built again, so the external delays stay in absolute time
and the room left inside the block shrinks by the 89 ps that the period loses. The room of an input
is the period less its input delay and the 27 ps setup uncertainty, for the input buffer, the wire and
the first register's setup. The room of an output is the period less its output delay and the
uncertainty, from the register's clock through the wire and the output buffer to the pin. Both count
from the mean register clock arrival, so a port register clocked early or late moves its room by its
offset. The scan ports are held to the functional budgets in ``func``, since the timer sees their paths
through the flops' scan inputs in that mode too.

=====================================  ==============  ==========  ==========  ====================
Ports                                  Delay outside   Room, 889   Room, 800   Release 1.1, SS
=====================================  ==============  ==========  ==========  ====================
``smp_*``                              400 ps in       462 ps      373 ps      235 ps
``sector_start``, ``zone_*``           445 ps in       417 ps      328 ps      227 ps
``llr_*``                              355 ps out      507 ps      418 ps      207 ps
``scan_in[0]`` to ``scan_in[6]``       445 ps in       417 ps      328 ps      not measured
``scan_out[0]`` to ``scan_out[6]``     355 ps out      507 ps      418 ps      461 ps, chain 6
``scan_en``, ``test_mode``             case analysis   none        none        constants in ``func``
``apb_*``, ``scan_*[7]``               5 ns, ``pclk``  4.97 ns     4.97 ns     unchanged
``rst_n``, ``presetn``                 max delay       889 ps      800 ps      to the first stage
=====================================  ==============  ==========  ==========  ====================

The last column gives the arrival after the mean register clock in release 1.1's hand-off views. At
those arrivals the functional ports keep 138, 101 and 211 ps. The 5% derate on the port register's
clock (about 23 ps at the release's mean latency) and the port-register offset that sign-off allows
(40 ps) come off that, which leaves the strobes 38 ps in the worst case. ``scan_out[6]``, whose chain in
the release ends near the east edge about 200 um from its pin, arrives 461 ps after the mean clock
against the 418 ps left. Each ``clk`` chain of the grade therefore starts and ends at the west edge
(section 11.4).

The bridge's crossings and the reset pins keep their bound of one ``clk`` period, now 800 ps, for the
reason given in section 8. The hold side of every budget is unchanged: inputs may change at the mean
clock and outputs are held 0 ps after it.

11.3 Clock plan
---------------

``clk`` has one tree of BUFx4, BUFx8 and BUFx12 from OpenROAD's tree builder, as in section 6.5, and
the memory clock pins are hung on the register tree after it is built. In the grade a memory's buffer
is fed only from above a leaf net that drives no clock buffer of the builder's: where the builder
leaves a register on an upper net, that net is no leaf for a memory, since a memory hung there would
be driven from near the root (205 ps before the register mean at SS in run 17). The grade's clock
buffers are LVT. The release's mean register latency at SS was about 450 ps, so the 5% derate on each
side of a path took up to 45 ps from it outside the common part of the tree, and the faster buffers
cut that share with the insertion delay. Twenty-eight clock gates sit on
``clk``: the weight, bias and shift gates of each layer (nine for the readers' layer 1, three each for
the fusion and output layers), the readers' three delay gates, the offset gates and the armed-set gate
of the register file, four gates of the zone controller (kept, load zone, swap zone, shadow) and the
bridge's capture and result gates. One gate, the bridge's held gate, sits on ``pclk``.

The register clock spread is the difference between the latest and the earliest register clock
latency, each taken midway between its early and late value, as the sign-off constraints take the
mean. In release 1.0 at global routing it was 75.6 ps at SS. The free tree alone spread over 40 ps, and
the gated groups' means lay from 47 ps before to 27 ps after the free tree's. The grade holds the
spread at SS to 40 ps, 5% of the period, by these steps:

1. After global placement each clock gate is moved to the centre of the registers that it clocks, so
   that its subtree starts where its loads are and its insertion delay is close to that of a free leaf.
2. The tree builder builds each gated subtree first and balances the free tree against the subtrees'
   insertion delays, with LVT buffers.
3. The builder balances only coarsely, so after the tree each gate whose registers are clocked earlier
   than the free tree's mean by more than half a delay buffer gets a delay buffer ahead of its clock
   pin, round by round, and the port budgets are taken again from the new mean.
4. The flow reports after the tree, after global routing, after the routed ECO stage and on the final
   database (at SS and FF in the hand-off views) the register latencies by group, their spread, each
   memory clock pin's latency against the register mean, and the port registers' offsets from the
   mean, scan ports included.
5. Detailed routing moves the branches of the tree against each other. In the routed ECO stage the
   spread is read again on extracted parasitics, and clock buffers and gates are swapped one Vt
   flavour faster above the latest registers and one slower above the earliest, from the top of the
   tree down and round by round, until the spread is 34 ps or less. A swap keeps the cell's footprint
   and wires. The cells on the clock port's net keep their flavour, since the top sets the port's
   slew. A round that widens the spread or takes hold below 5 ps is undone, and its cells are not
   tried again. An own check holds the spread on the final database, in the hand-off views and as the
   ECO stage reads it, to 40 ps.

Balancing gives nothing to a path from a free register to a free register. The Booth digit registers
of the fusion layer are free, and each drives the selects of all five hidden channels, so their paths
are budgeted with no skew credit (section 11.5).

11.4 Scan chains
----------------

The eight chains are kept: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``, with the scan ports on
the west edge, as in the release. The ``clk`` flops are sorted by height and cut into seven bands of
equal flop count. Each chain runs east along the lower half of its band and back west along the upper
half, so its first and last flops lie in the west. Within each half the flops are taken clock group by
clock group, so a scan input crosses between two trees only where the chain passes from one group to
the next. The stitching step records these steps for each chain, since each costs hold buffers. A
synchronizer's two stages stay together, and no chain ends on a first stage.

The floorplan and scan check fails a ``clk`` chain whose first or last flop lies in the east half of
the core. A chain end in the west half can still lie up to about 180 um from its pin, so the
``scan_out`` budget itself is judged by sign-off's setup of each ``scan_out`` port in ``func`` at SS.

11.5 Timing closure
-------------------

Setup is judged first at placement. The target before the tree is a worst setup slack at SS of -40 ps
or better (5% of the period), with scan flops, clock gates, OCV and uncertainty in, and the worst 20
paths reported by the kind of register that starts them: fusion weight, Booth digit, or other. The
release's worst paths start at two kinds of register. The fusion weight registers sit behind their own
clock gate and launch late. The Booth digit registers are on the free clock, and each digit drives the
selects of all five hidden channels, so much of that path is wire.

The causes are fixed in this order, each judged at placement or after the tree:

1. The gated subtrees are balanced and their clock gates placed at the centre of their registers
   (section 11.3). This helps the weight-launched paths only.
2. Each Booth digit register is placed at the centre of its loads, or duplicated once per hidden
   channel and placed beside that channel's multipliers.
3. Repair uses LVT freely and SLVT on the critical cone, and the flow holds the Vt budget of section
   11.6 instead of recovering toward RVT.
4. The fusion weight registers are kept beside the multipliers that they feed.

RTL changes for the grade are limited to duplicating a register for its fan-out and restaging within
the same 13 cycles. Each is made only for a path that the placed timing names, as a patch on a copy of
release 1.1's source with its reason, and the patched RTL gets the function sign-off (bench, coverage,
mutants, equivalence) as ECO 1's did. Synthesis merges equal registers, so each duplicate must carry a
keep attribute that reaches the cell, and its name is counted in the synthesized netlist. A restage
keeps the stage at which each parameter group is used, so the copy points of section 5.2 and the load
and swap rules of the interface stay as they are.

Clocks are ideal at placement, so the placement target does not see the gating checks, whose clock
pins the tree clocks earlier than the registers. The gating slack is read after the tree.

Hold is repaired at SS and FF before detailed routing, as in the release, with the hold-buffer count
recorded for each stage. Fixes after detailed routing are scripted stages on the routed database.

11.6 Vt budget
--------------

The grade's flow holds at most 20% SLVT and at least 40% RVT, by cell count, at every stage from the
first placement. That leaves five points of margin on each of sign-off's bounds (25% and 35%), since
the release lost points between stages. Flops are RVT and clock buffers LVT. Repair may swap any other
cell to LVT, and to SLVT on the critical cone. A budget step after each repair and after the ECO
stage's swaps moves the cells with the most slack, SLVT to LVT while SLVT is over its bound and LVT to
RVT while RVT is under its bound, and a swap that leaves a cell's outputs under the setup margin is
undone. A stage whose counts miss a bound after that step stops. Unlike the release's, the grade's Vt
stage on the routed database recovers nothing beyond the budget, so the slack that setup repair bought
is kept. The Vt counts are recorded at every stage.

11.7 Build order and release rebuild
------------------------------------

1. The grade's section of this specification, its targets, budgets, clock plan, scan plan and Vt
   budget, then a review of it by one reviewer who did not write it, with each finding a row in the
   design review.
2. Source: ECO 2's patched copy, and a patch on a further copy only for a register that the placed
   timing names.
3. Synthesis, the floorplan with release 1.1's outline and pins, and placement with the scan out and
   back, judged against the placement target. The mapping script has no delay target, so synthesis
   gives release 1.1's netlist, and repair from placement on makes up the period.
4. Clock tree, global routing, then detailed routing only with no overflow and setup nearly met. The
   detailed routes of the levels run one at a time, since one took 19.7 GB of the machine's 48 GB.
5. Vt stage, ECO stage and views, as in the release, then sign-off of ECO 2 and the grade from one
   clean checkout.

The flow scripts are shared by the levels and read their settings per level. Releases 1.0 and 1.1
must still rebuild to the same final netlists as their release runs: a digest of each released final
netlist is kept with the sign-off scripts, and ``make signoff`` fails when a rebuild differs.

12. ECO 2
=========

``girasol_det_eco2`` is release 1.1 with a ``STATUS`` word and a ``COMMIT`` read that describe one
``clk`` edge (Girasol-DET Interface Specification, section 4.2), at 889 ps, in release 1.1's outline,
ports and pins, and under the block's own limits. Releases 1.0 and 1.1 read ARMED, SWAPPED and the
swapped zone one edge behind the busy bits in the cycle after a ``sector_start``.

The register file shows ``armed & ~apply``, ``swapped | launch`` and ``launch ? load_zone : swap_zone``.
The change is a patch in ``eco/`` on ECO 1's patched copy of the RTL and testbench, and a scripted
stage on release 1.1's routed database: the new fields are built from the registers that already
exist, in the polarity that each read pin takes, the read pins move to them, and inverters left
without a load are removed. New cells are legalized with every other cell locked, and only the touched
nets are routed, with every other wire held. The new wires couple into neighbouring paths of release
1.1, so the release's footprint-neutral ECO step (faster flavours on failing setup paths) follows on
the routed result. The plan is 13 cells added, 5 removed, none moved and at
most 39 nets rerouted or removed, which the sign-off configuration holds as goals. Release 1.1's
final netlist must rebuild to its digest before the stage runs.

