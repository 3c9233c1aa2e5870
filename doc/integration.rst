.. ==========================================================================
.. integration.rst
.. Notes for chip integration
.. ==========================================================================

=============================
Girasol-DET Integration Notes
=============================

Girasol-DET is one of two detectors of the read channel SoC, one per actuator. It is a hard block with
its own power grid up to M9, placed flat, with six SRAM macros inside. This document gives what the
integrator needs beyond the ports and registers of the Girasol-DET Interface Specification. Figures
measured on a routed database are collected in section 6, each with the run that gave it.

1. Placement and pins
=====================

The block's south edge abuts the analog front end. Its 50 south pins follow the front end's order, with
``smp_valid`` at the west end and ``llr_valid`` at the east end of the run, as listed in the interface,
section 1.1. The other 113 pins are on the west edge. Signal pins are on M1 to M7, and the block keeps
M8 and M9 for its own supply mesh, whose M9 straps are its supply pins. No signal may be routed over
the block on M8 or M9.

1.1 Outline and pins
--------------------

The die is 220.32 x 110.16 um with its origin at the lower left corner, and the core is 216.00 x
105.84 um inside a margin of 2.16 um. Every signal pin is a minimum-width rectangle on the die edge and
is reached on its own layer from outside the outline. The pins are given in the table below.

=============  =====  =====  ================  ================================================
Pins           Count  Layer  Shape (um)        Position
=============  =====  =====  ================  ================================================
South, bus     50     M5     0.024 x 0.240     x = 6.144 to 110.160 (samples), 179.472 to
                                               214.128 (LLRs), at a pitch of 2.88 to 2.928 um
West           113    M4     0.240 x 0.024     y = 6.144 to 101.736, from south to north: strobes,
                                               scan, ``clk`` ``rst_n`` ``pclk`` ``presetn``, APB
``VDD``        10     M9     1.60 wide         straps at x = 11.86 + 21.6 k um, y = 2.151 to 108.009
``VSS``        10     M9     1.60 wide         straps at x = 9.46 + 21.6 k um, y = 2.151 to 108.009
=============  =====  =====  ================  ================================================

Here k = 0 to 9 and x is the left edge of a strap. The top's supply must land on these straps.

1.2 Keep-outs
-------------

The LEF abstract obstructs M1 to M9 over the whole die, except a hole of one minimum spacing around each
pin on the pin's own layer (0.024 um on M4 and M5, 0.040 um on M9). The top therefore routes nothing over the
block on any of M1 to M9, and reaches each signal pin from outside the outline on M4 or M5. The block
itself uses M1 to M7 for signals and M5 to M9 for its grid.

2. Clocks and resets
====================

The two clocks are asynchronous and have no phase requirement between them. ``clk`` must be running
whenever ``rst_n`` is released. From release 1.1, ``clk`` must also run for at least 2 periods before
``presetn`` is released, so that the slave's copy of the main reset is known (interface, section 5).
Both resets are asynchronous at the pins and synchronized inside, so they may be driven from any domain.

2.1 Clock insertion delay
-------------------------

The block has its own clock tree behind each clock pin, and the port registers are clocked one
insertion delay after the edge at the pin. The timing models carry that delay in their port figures
and as clock tree path arcs, and the integrator balances the top's tree against it. Section 6 gives the
mean register arrival and the offset of each port register from it at SS and FF. The port-register
report reads each register at its early arrival with the constraints' 5% derate, and there every
register of a functional ``clk`` port is clocked 15 to 42 ps ahead of the mean at SS in run 17. The
derate alone moves these registers about 19 ps earlier, so without it they lie between 24 ps ahead of
the mean and 4 ps after it.

Because the input registers are clocked late, the block's inputs carry a large hold requirement at the
pin (up to 279 ps at SS for the samples in run 17) and a negative setup requirement. A top register
that launches into the block from the same clock edge meets hold only if its own clock arrives about
one block insertion delay after the block's clock pin, or if its path is delayed by as much.

The ``clk`` pin loads the top's clock net with about 16 fF, mostly the wire from the pin to the first
buffer of the tree. The constraints drive every input with a BUFx2, which on this pin adds 75 ps at SS
to every register arrival in run 17 (sign-off's mean arrival of 454.3 ps, which includes it, against
379.1 ps without it). Both means lie midway between the early and the late arrival of each register,
so the derates do not enter the difference. The top should drive ``clk`` from a strong buffer close to
the pin.

2.2 Resets
----------

Each reset must stay low for at least the time given in the table below, from the interface, section 5.

============  ===========================  ============================================
Reset         Minimum low time             First transfer after the pin rises
============  ===========================  ============================================
``rst_n``     4 ``pclk`` + 4 ``clk``       samples and strobes at the third ``clk``
              periods (43.6 ns in func)    edge with ``rst_n`` high
``presetn``   4 ``pclk`` periods (40 ns)   APB at the third ``pclk`` edge with
                                           ``presetn`` high
============  ===========================  ============================================

In test, with ``test_mode`` high, both pins bypass their synchronizers and act at the next edge of their
clock. The tester may drive them in capture, between the clock edge at the registers and 5 ns after it,
and the ``shift`` constraints time them so (interface, section 6).

3. Software sequence
====================

A typical start-up writes the zones that the drive uses into the zone memories, writes the three reader
offsets and sets ``COMMIT``, and then issues ``zone_load`` for the first zone. The first ``sector_start``
applies the offsets and, two or more cycles after the load, swaps in the zone. Until the first swap every
LLR is zero.

A zone must not be written while a load of it is kept or in flight. An APB zone write that was in
flight when ``rst_n`` took effect may have written the memory, so software rewrites that word after a
main reset.

4. Hand-off views
=================

The hand-off views are written from the final database of the flow (stage ``final``) into the folder
``views`` beside it. They are listed in the table below.

=========================  ==============================================================
File                       Contents
=========================  ==============================================================
``girasol_det.gds``        layout, copy of the final GDS; the six SRAMs are empty cells
``girasol_det.odb``        routed database, copy of the final one
``girasol_det.lef``        abstract: size, pins, M9 supply straps, obstructions of 1.2
``girasol_det_SS.lib``     timing model at SS (0.63 V, 100 C), mode ``func``
``girasol_det_FF.lib``     timing model at FF, mode ``func``
``girasol_det.v``          final netlist, without taps and filler
``girasol_det.spef``       parasitics of the routing, for every corner
``girasol_det_func.sdc``   constraints of ``func``, written whole
``girasol_det_shift.sdc``  constraints of ``shift``, written whole
``girasol_det_vt.txt``     Vt counts of the netlist by flavour and by unit
``reports/``               port-register clock arrival at SS and FF, each clock
``views.txt``              size of each view
=========================  ==============================================================

4.1 Building the views
----------------------

``make views`` builds them after the GDS. Four kinds of session are run, each on the final database:
the abstract and the extraction (``flow/views.tcl``), one session per mode for the SDC
(``flow/views_sdc.tcl``), one per corner for the timing model (``flow/views_model.tcl``), and the Vt count
(``scripts/vt_count.py --units``). A copy of another run's final files can be given as ``RESULTS`` if the
final database and GDS are marked old (``make views RESULTS=DIR -o DIR/6_final.odb -o DIR/6_final.gds``),
so that no stage is made again.

The flow extracts with one rules file, the kit's ``rcx_patterns.rules``, at one process corner, as
``flow/extract.tcl`` does for the routed stages. ASAP7 has one set of extraction rules, so the one SPEF
serves SS, TT and FF. For run 12 it equals the SPEF of the sign-off run line for line, apart from its date.

The SDC of each mode is read after the routed database and its parasitics and written out whole. Its
port delays then name the register clock pin nearest the mean clock arrival as their reference pin, so
the file reads without the sign-off helper that the mode SDCs source to find that register.

4.2 Timing models
-----------------

Each model is written by ``write_timing_model`` in a session with one corner loaded, because with
several corners loaded every model takes the slow corner's clock-to-output and hides hold misses at the
top. The models are of the ``func`` mode. Their constraints come from ``constraints/views.sdc``, which
reads the functional SDC with ``set_driving_cell`` held off. The model generator counts the driving cell
of the clock port into every arc, and OpenSTA has no command that removes a driving cell once set.

The model session reads the SDC before the SPEF. A load set after the SPEF is read is not seen until the
SPEF is read again, and the outputs' 5 fF load then stays inside every clock-to-output. The size of that
error was not measured on run 12.

The models carry the block's own wires and nothing else. ``write_timing_model`` sets aside the port
delays, the output loads and the derates, so the arcs hold no on-chip variation, and the top applies its
own. The 5% derates of the block's constraints move its port figures by about 5% of the insertion delay
plus the port path, an estimated 26 ps at SS, which the top's margin must cover. Each model gives one
clock-to-output per pin, the latest. For hold at the top on the block's outputs, the earliest
clock-to-output of section 6 applies.

The models must be timed with propagated clocks, as a top is after its tree. With ideal clocks OpenSTA
takes the insertion delay out of the clock-to-output arcs and moves the checks by the clock tree path.
The figures of a model timed with ideal clocks were not measured on run 12.

5. View check
=============

``make check-views`` checks the abstract and both models, and ``make check-views-fault`` shows the check
failing on two bad views. Both are the project's own checks (``scripts/check_views.py`` and
``scripts/check_views.tcl``), because the sign-off command does not judge a block's abstract or Liberty
against its layout.

5.1 Abstract
------------

The LEF's size must equal the DEF's die. Its signal pins must be those of the DEF and of the interface's
port table, with the same directions, and each pin's shapes must lie where the DEF has them, on M1 to M7
and on the edge that the interface gives. The south pins must run west to east in the order of the
interface, section 1.1. ``VDD`` and ``VSS`` must be the DEF's M9 straps. On each of M1 to M9 the
obstructions must cover the die except within 0.1 um of a pin on that layer, and must not cover a pin.

5.2 Timing models
-----------------

Each model is read into a generated wrapper whose only logic is one register at each port of the block,
clocked by the clock of the port's arcs. The wrapper is timed in ``sta`` with propagated clocks, and the
setup and hold of each input and the clock-to-output of each output are read at the block's pins. The
same figures are taken from the flat block at the same corner, from the final database and the SPEF in
``openroad``, under the conditions in which the model was written: no derate, the clock pins undriven,
port delays counted out, and the wrapper register's data pin as the output load. Every figure that
either side has must be present on both, on the same clock, and agree within the tolerance of 5.3.

The fault run checks a copy of the LEF in which one south pin is moved 1.536 um east
(``tests/cases/views_lef_pin_moved.py``), and must fail on that pin's place. It then checks the SS model
against the flat figures at FF, and must fail on the clock-to-output.

5.3 Tolerance
-------------

The model and the flat figures are taken under the same conditions, so only two effects separate them.
The model's values are printed to 0.00001 ps. Its clock-to-output tables start at 1.44 fF, and the
wrapper's load of about 0.6 fF is reached by linear extrapolation. In run 12 the tables' slope changes
by 0.17 to 0.81 ps/fF between their first two intervals (3.67 and 3.36 ps/fF on the rise of
``llr_valid`` at SS), so extrapolating over 0.84 fF is within 0.7 ps. The tolerance is therefore 1 ps
for setup, hold and clock-to-output alike.

The faults that the check is there to find are far larger. The clock port's driving cell delays every
register of ``clk`` by 75 ps at SS in run 12 (section 2.1), and so every clock-to-output of ``clk`` by
about as much. Its effect on the models themselves was not measured on run 12. In run 12 a model of the
other corner differs from the flat block by 131 ps or more in every clock-to-output, and the largest
difference seen between a model and the flat block was 0.08 ps.

6. Figures of the final database
================================

The figures below are from run 17, the ECO 2 database of release 1.4, with the hand-off views written
from it by ``make eco2-views`` and checked by ``make eco2-check-views``. Run 18 rebuilt the same final
netlist and byte-identical timing models. Port figures count from the
clock edge at the block's pin, in ps, as the models give them. A positive setup is needed before the
edge and a positive hold after it.

6.1 Timing, power and cells
---------------------------

The main figures are given in the table below. Figures marked E rest on the SRAMs' typical-only views
or on the specification's per-macro power, and are estimates.

=================================================  ====================  =================  ===========================  ======
Figure                                             SS                    FF                 Source                       Run
=================================================  ====================  =================  ===========================  ======
``clk`` mean register arrival                      379.1 ps              216.1 ps           port-register report, views  run 17
``clk`` port registers against the mean, derated   -42.0 to -15.4 ps     -24.4 to -7.6 ps   port-register report, views  run 17
``pclk`` mean register arrival                     142.4 ps              77.9 ps            port-register report, views  run 17
``pclk`` port registers against the mean, derated  -21.4 to -0.4 ps      -11.5 to -0.5 ps   port-register report, views  run 17
``clk`` clock tree path, earliest / latest         327.2 / 471.7 ps      185.2 / 254.7 ps   timing models                run 17
``pclk`` clock tree path, earliest / latest        122.1 / 179.1 ps      67.0 / 88.4 ps     timing models                run 17
``clk`` and ``pclk`` pin capacitance               15.8, 5.3 fF          16.3, 5.8 fF       timing models                run 17
``clk`` mean arrival, BUFx2 driver and 5% OCV      454.3 ps              239.2 ps           sign-off, timing             run 17
``clk`` register skew, port-register offset        85.8, 33.5 ps                            sign-off, clocks             run 17
Samples, setup                                     -216 to -144 ps       -132 to -105 ps    flat figures, check-views    run 17
Samples, hold                                      201 to 279 ps         134 to 161 ps      flat figures, check-views    run 17
Strobes, setup                                     -192 to -152 ps       -123 to -107 ps    flat figures, check-views    run 17
Strobes, hold                                      203 to 258 ps         132 to 153 ps      flat figures, check-views    run 17
LLRs, clock-to-output, earliest to latest          488 to 586 ps         266 to 310 ps      flat figures, check-views    run 17
APB inputs, setup                                  -8 to 93 ps           -11 to 36 ps       flat figures, check-views    run 17
APB inputs, hold                                   13 to 47 ps           16 to 33 ps        flat figures, check-views    run 17
APB outputs, clock-to-output, earliest to latest   253 to 349 ps         129 to 166 ps      flat figures, check-views    run 17
Scan inputs, setup                                 -213 to 21 ps         -131 to 0 ps       flat figures, check-views    run 17
Scan inputs, hold                                  19 to 270 ps          24 to 159 ps       flat figures, check-views    run 17
Scan outputs, clock-to-output, earliest to latest  343 to 840 ps         175 to 456 ps      flat figures, check-views    run 17
``rst_n`` and ``presetn``, setup                   -309, -82 ps          -179, -48 ps       flat figures, check-views    run 17
Power, total (E)                                   44.85 mW                                 sign-off, power              run 17
Power, clock tree                                  3.19 mW                                  sign-off, power              run 17
Power, registers                                   3.38 mW                                  sign-off, power              run 17
Power, logic                                       4.32 mW                                  sign-off, power              run 17
Power, memories (E)                                33.95 mW                                 sign-off, power              run 17
Power, memories by their Liberty (E)               18.95 mW                                 sign-off, each instance      run 17
Power, leakage                                     0.96 mW                                  sign-off, power              run 17
Cells of 54,285, RVT / LVT / SLVT                  51,728 / 1,710 / 847                     ``vt_count.py``, netlist     run 17
Shares, RVT / LVT / SLVT                           95.3 / 3.2 / 1.6%                        ``vt_count.py``, netlist     run 17
=================================================  ====================  =================  ===========================  ======

Arrivals from the port-register report and the models have no clock-port driver. The models carry no
derate either, because ``write_timing_model`` sets the derates aside. The port-register report, however,
is written in the model session, which reads the functional constraints with their 5% derates. Its mean
arrival lies midway between the early and the late arrival of each register, so the derate cancels
there, but each port register is read at its early arrival, derated by 0.95. The offsets in the table
are therefore earlier than the registers' own by about 5% of the insertion delay. Timed at SS without
the derates, the same views give means within 0.3 ps of those in the table, and offsets 18.0 to 19.5 ps
later on ``clk`` and 6.5 to 7.7 ps later on ``pclk``.

Power is that of the sign-off workload (``test=workload``, mode ``func``, SS), whose activity comes from
a simulation without cell delays, so glitches are left out. The groups add up to the total before
rounding. Scan ports are timed here in ``func`` mode, in which the chains do not shift.

The port-register offset is the sign-off item of mode ``func`` at SS, which also counts the registers
behind the scan ports that the port-register report leaves out. In run 17 its largest offset is that
of ``u_output.g_requant_lane[0].u_requant.shift[1]``, which is clocked 33.5 ps after the mean. The
sign-off figure ``port_skew_ns`` (48.7 ps in run 17) is that of mode ``shift``, in which ``scan_en``
is timed, so every register of ``clk`` counts as a port register under a bound of 500 ps.

6.2 Vt counts by unit
---------------------

The counts of the final netlist by unit are given in the table below. Only registers keep their RTL
names in the flat netlist, so a register is counted in the unit that its name or the signal it drives
belongs to, and every other cell in the unit of the nearest register or memory that it feeds. The
clock tree (with the tree builder's dummy loads) and the buffers on port nets are counted apart.

============  ======  ======  =====  ====  ==========  ======
Unit          Cells   RVT     LVT    SLVT  SLVT share  Run
============  ======  ======  =====  ====  ==========  ======
reader_align  3,428   3,413   12     3     0.1%        run 17
conv_layer    12,206  12,093  89     24    0.2%        run 17
fusion_layer  23,170  22,383  603    184   0.8%        run 17
output_layer  10,064  8,840   750    474   4.7%        run 17
zone_ctrl     2,045   1,948   72     25    1.2%        run 17
reg_file      972     810     97     65    6.7%        run 17
apb_bridge    1,050   1,003   39     8     0.8%        run 17
reset_sync    8       8       0      0     0.0%        run 17
top level     103     103     0      0     0.0%        run 17
clock tree    1,081   970     47     64    5.9%        run 17
port buffers  158     157     1      0     0.0%        run 17
Total         54,285  51,728  1,710  847   1.6%        run 17
============  ======  ======  =====  ====  ==========  ======

7. Memory power
===============

The specification's estimates for the memories add to 15 mW (4 mW for each line buffer and 1 mW for
each zone memory), but run 17 gives 34.0 mW of its 44.8 mW to them. The sign-off power check adds the
specification's estimate to each instance on top of what the macro's Liberty states, so the memories
are counted twice.

The Liberty part is 3.16 mW per macro, 18.95 mW for the six. Both kit views (fakeram7_256x32 and
fakeram7_64x256) state an internal energy of 1.345 pJ on each rise and each fall of the clock pin, with
no condition on the chip enable, and a leakage of 128.9 uW. At 1.125 GHz the clock pin alone draws 2 x
1.345 pJ x 1.125 GHz = 3.03 mW in every macro, whether it is read, written or idle. The values are the
same for both sizes and are given at 0.7 V and 25 C, so they do not describe these macros at SS. The
zone memories are enabled only for loads and APB accesses, yet they are charged as much as the line
buffers, which are enabled on every valid pair.

Neither part is a measured figure. Until the memories have characterized views, the memory power of the
block is taken as the specification's 15 mW, an estimate, and the block's total as about 26 mW
(44.8 - 19.0 mW), also an estimate. The sign-off IR-drop check of run 17 works from the same 44.8 mW,
which is the safe side.

8. Estimates and unchecked items
================================

The following figures and views rest on estimates or were not checked.

* The SRAMs have typical-only timing views, read at every corner and derated by 10%, so every figure
  with a memory path or the memory clock is an estimate. The memories have no layout in the GDS.
* Memory power is the specification's per-macro estimate plus the kit's Liberty figure (section 7).
* Power comes from a zero-delay simulation of the workload, so glitch power is left out.
* The models are of ``func`` mode at SS and FF. No TT or ``shift`` model is written.
* The view check compares the models with the flat block under the models' own conditions. It does not
  check the abstract against the GDS, the models' clock tree path arcs, or the effect of the top's input
  slew, which the models' scalar setup and hold ignore.
* The abstract has not yet been read by a top-level router.

9. Speed grade girasol_det_1250
===============================

The speed grade runs ``clk`` at 800 ps and drops into release 1.1's place: its outline, pins, pin
shapes and pin order are release 1.1's, its cell is ``girasol_det`` with the same ports, and its
hand-off views are built by ``make g1250-views`` into ``build/girasol_det_1250/views/`` under the same
names. Release 1.5 is the grade's signed-off release, with ECO 2's function, so its ``STATUS`` word
and ``COMMIT`` read show one ``clk`` edge (interface, section 4.2); release 1.3 carries the fault.
The figures below are from run 18, the release run of the grade at ``d4cd105`` (release 1.5), with the
views written by ``make g1250-views`` and checked by ``make g1250-check-views`` with both fault cases,
within that run's ``make signoff``. Run 16's figures (release 1.3) are in its record. Port figures
count from the clock edge at the block's pin, in ps, as in section 6, and come from the flat timing of
the view check.

=================================================  ====================  =================  ======
Figure                                             SS                    FF                 Run
=================================================  ====================  =================  ======
``clk`` mean register arrival                      331.9 ps              202.4 ps           run 18
``clk`` register latency spread                    31.9 ps               51.1 ps            run 18
``clk`` port registers against the mean, derated   -29.1 ps worst        -20.3 ps worst     run 18
Memory clock pins against the register mean        -21.3 to -0.2 ps      -15.3 to +4.6 ps   run 18
Samples, setup / hold                              -182 to -145 / 189    -124 to -108 /     run 18
                                                   to 236 ps             132 to 153 ps
Strobes, setup / hold                              -191 to -161 / 202    -127 to -114 /     run 18
                                                   to 253 ps             138 to 153 ps
LLRs, clock-to-output, earliest to latest          443 to 518 ps         252 to 286 ps      run 18
APB inputs, setup / hold                           9 to 112 / -15 to     -7 to 41 / 5 to    run 18
                                                   30 ps                 29 ps
APB outputs, clock-to-output                       217 to 307 ps         119 to 156 ps      run 18
Scan inputs, setup / hold                          -185 to 20 / 20 to    -125 to -3 / 26    run 18
                                                   225 ps                to 150 ps
Scan outputs, clock-to-output                      287 to 529 ps         153 to 295 ps      run 18
``rst_n`` and ``presetn``, setup                   -241, -48 ps          -152, -36 ps       run 18
Power, total, sign-off workload (E)                49.9 mW                                  run 18
Memories, specification's estimate (E)             15.0 mW                                  run 18
Memories in the sign-off total (E)                 36.0 mW                                  run 18
Cells                                              60,072                                   run 18
Shares, RVT / LVT / SLVT                           63.6 / 17.1 / 19.3%                      run 18
=================================================  ====================  =================  ======

The memories' share of the grade is the specification's estimate alone, 4 mW for each line buffer and
1 mW for each zone memory, unscaled. The sign-off total adds these estimates to the kit's Liberty power
of each macro, which scales with the clock (21.0 mW of the 36.0 mW at 1.25 GHz), so the total counts the
memories twice as in section 7, and the block without that double count is about 28.9 mW, an
estimate.

The scan outputs meet their functional budget at 800 ps. The latest, 529 ps after the clock edge at the
pin at SS, is 197 ps after the mean register arrival, against the 418 ps that the 355 ps output delay
leaves, because every ``clk`` chain of the grade ends in the west half. The memory clock pins are up to
21 ps before the register mean at SS; in run 17, a build of the same function that was not released,
the tree stage had hung ``u_zone_ctrl.g_ram[1]`` from the root net of ``clk``, 205 ps before the mean,
and the grade's tree stage now hangs a memory only beside a leaf that drives no clock buffer
(specification, section 11.3). The register latency spread at SS, 31.9 ps, is within the
specification's 40 ps (section 11.3). At FF it is 51.1 ps, against 36.6 ps in run 16; the
specification bounds the spread at SS alone, and a top that times this block at FF should take its
register arrivals from the FF model rather than from the SS spread.
