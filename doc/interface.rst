.. ==========================================================================
.. interface.rst
.. Ports, registers and zone memory map
.. ==========================================================================

===================================
Girasol-DET Interface Specification
===================================

Girasol-DET is seen from outside through four interfaces: the sample bus and the LLR bus on the south
edge, the zone strobes and the APB3 slave on the west edge, and the scan ports. This document gives what
is seen at each of them, cycle by cycle where it matters. The arithmetic and the internal pipeline are in
the Girasol-DET Design Specification.

1. Ports
========

The ports are listed below by interface. Every south-edge port and every strobe is timed to ``clk``,
and every APB port to ``pclk``. Budgets are for the ``func`` mode.

=================  ===  =====  =====  ============  ==========================================
Port               Dir  Width  Edge   Clock         Budget and use
=================  ===  =====  =====  ============  ==========================================
``clk``            in   1      west   --            main clock, 889 ps
``rst_n``          in   1      west   async         main reset, active low, synchronized
``smp_valid``      in   1      south  clk           input 400 ps; the six samples are valid
``smp_r0_l0``      in   6      south  clk           input 400 ps; reader 0, lane 0, signed
``smp_r0_l1``      in   6      south  clk           input 400 ps; reader 0, lane 1, signed
``smp_r1_l0``      in   6      south  clk           input 400 ps; reader 1, lane 0, signed
``smp_r1_l1``      in   6      south  clk           input 400 ps; reader 1, lane 1, signed
``smp_r2_l0``      in   6      south  clk           input 400 ps; reader 2, lane 0, signed
``smp_r2_l1``      in   6      south  clk           input 400 ps; reader 2, lane 1, signed
``llr_valid``      out  1      south  clk           output 355 ps
``llr_l0``         out  6      south  clk           output 355 ps; LLR of position 2t, signed
``llr_l1``         out  6      south  clk           output 355 ps; LLR of position 2t+1, signed
``sector_start``   in   1      west   clk           input 445 ps; first pair of a sector
``zone_load``      in   1      west   clk           input 445 ps; load ``zone_id`` into the shadow
``zone_id``        in   6      west   clk           input 445 ps
``pclk``           in   1      west   --            APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in   1      west   async         APB reset, active low, synchronized
``apb_psel``       in   1      west   pclk          input 5 ns
``apb_penable``    in   1      west   pclk          input 5 ns
``apb_pwrite``     in   1      west   pclk          input 5 ns
``apb_paddr``      in   14     west   pclk          input 5 ns; byte address
``apb_pwdata``     in   32     west   pclk          input 5 ns
``apb_prdata``     out  32     west   pclk          output 5 ns
``apb_pready``     out  1      west   pclk          output 5 ns
``apb_pslverr``    out  1      west   pclk          output 5 ns
``scan_en``        in   1      west   --            scan shift enable, 0 in ``func``
``test_mode``      in   1      west   --            test mode, 0 in ``func``
``scan_in``        in   8      west   --            scan chain inputs
``scan_out``       out  8      west   --            scan chain outputs
=================  ===  =====  =====  ============  ==========================================

Inputs are driven by a BUFx2_ASAP7_75t_R in the constraints, and every output carries 5 fF.

1.1 South-edge pin order
------------------------

The front end abuts the south edge, and its pin list fixes the order of the 48 bus pins. The valid pins
are not in that list, so ``smp_valid`` is placed at the west end and ``llr_valid`` at the east end of the
run. The full order, from west to east, is given in the table below. The file ``flow/south_pins.txt``
holds the same list for the pin script and the floorplan check.

=========  =============================================================
Positions  Pins, west to east
=========  =============================================================
1          ``smp_valid``
2 - 7      ``smp_r0_l0[0]`` to ``smp_r0_l0[5]``
8 - 13     ``smp_r0_l1[0]`` to ``smp_r0_l1[5]``
14 - 19    ``smp_r1_l0[0]`` to ``smp_r1_l0[5]``
20 - 25    ``smp_r1_l1[0]`` to ``smp_r1_l1[5]``
26 - 31    ``smp_r2_l0[0]`` to ``smp_r2_l0[5]``
32 - 37    ``smp_r2_l1[0]`` to ``smp_r2_l1[5]``
38 - 43    ``llr_l0[0]`` to ``llr_l0[5]``
44 - 49    ``llr_l1[0]`` to ``llr_l1[5]``
50         ``llr_valid``
=========  =============================================================

The other 113 pins are on the west edge, grouped as clocks and resets, APB, zone strobes and scan.

2. Sample and LLR buses
=======================

A pair of samples from each reader is taken at every rising edge of ``clk`` at which ``smp_valid`` is
high. There is no backpressure. Lane 0 carries the earlier sample of the pair (position 2t) and lane 1
the later one (position 2t+1), where t counts valid cycles since the main reset ended. Cycles with
``smp_valid`` low are gaps. They carry no data and change no result.

Every valid input pair gives one valid output pair exactly 13 ``clk`` cycles later: a pair sampled at
edge k is presented on ``llr_l0`` and ``llr_l1`` with ``llr_valid`` high after edge k+12, and is
sampled by the receiver at edge k+13. The output follows the input's gap pattern. While ``llr_valid`` is
low, ``llr_l0`` and ``llr_l1`` are zero.

``sector_start`` is read only at an edge where ``smp_valid`` is high. It marks the pair as the first
of a sector, so its lane-0 sample at position n0 = 2t is the first sample of the new sector in the
latest reader's stream. At that pair the block applies an armed set of reader offsets, if one is armed,
and swaps in the loaded zone, if the conditions of section 4 hold.

3. Zone strobes
===============

``zone_load`` is read at every rising edge of ``clk``, with or without ``smp_valid``. A pulse asks the
block to read zone ``zone_id`` from the three zone memories into the shadow register. A request that
cannot issue at once is kept, and a later request replaces a kept one that has not issued.

3.1 Load and swap rules
-----------------------

The rules below decide which zone a ``sector_start`` swaps in. Edges are those of ``clk``; a strobe
"at edge k" is sampled by the port register at edge k.

1. A load requested at edge z issues at edge z+1 unless the cycle between edges z and z+1 holds a
   launching ``sector_start``, a swap token that has not made its last copy, or an APB access of the
   zone memories. It is then kept, and issues at the edge that ends the first cycle free of these.
2. Issuing clears the loaded flag. The shadow and the flag are written one edge later. A load that
   issues at edge i therefore completes at edge i+1, and a load at edge z with nothing in the way
   completes at edge z+2.
3. A ``sector_start`` at edge s launches a swap token when, just after edge s, the loaded flag is set
   and no load requested before edge s is kept or in flight. A ``zone_load`` sampled at the same edge
   s does not stop the launch. A kept load requested before edge s stops the launch even when a
   ``zone_load`` at s replaces it. Otherwise the ``sector_start`` swaps nothing. The flag stays set
   after a swap, so a later ``sector_start`` swaps in the same zone again, which changes nothing.
4. A token launched at edge s makes its last copy from the shadow at edge s+10. A kept load issues at
   edge s+11 at the earliest and completes at edge s+12.

The outcome of a single ``zone_load`` at edge z around a launching ``sector_start`` at edge s, with zone A
loaded before and B requested, is given in the table below. No APB access of the zone memories is
assumed.

==================  =============================  =======================================
z - s               Zone swapped in at edge s      Zone B ready for a later sector_start
==================  =============================  =======================================
-2 or less          B                              already in use
-1                  none (B is in flight)          from edge s+1
0 to 10             A                              from edge s+12
11 and 12           A                              from edge z+2
==================  =============================  =======================================

The load time is therefore 2 cycles: a ``sector_start`` two or more edges after an undisturbed
``zone_load`` swaps in the new zone. An APB access of the zone memories can hold a load back by at most
two cycles.

After the main reset the loaded flag is clear and the active parameters are zero, so every LLR is zero
until the first swap. The shadow is not reset, because no swap can launch before a load has written it.

4. APB slave
============

The slave follows APB3 with 32-bit data and a 14-bit byte address. ``apb_paddr[1:0]`` is ignored. A
transfer starts at the first ``pclk`` edge at which ``apb_psel`` is high and the slave is idle, and ends
in the cycle in which ``apb_pready`` is high. ``apb_pready`` is high for exactly one cycle per transfer,
at most 6 ``pclk`` cycles after the setup phase when ``clk`` runs at 889 ps. ``apb_prdata`` carries read
data only in that cycle of a read without error and is zero otherwise. ``apb_pslverr`` is high only in the
``apb_pready`` cycle of a failed transfer, which has no effect apart from the reset cases of section 5.

4.1 Address map
---------------

The address map is given in the table below. Zone memory words are 32 bits wide.

===============  =======================================  ======  ================================
Address          Contents                                 Access  Error
===============  =======================================  ======  ================================
0x0000 - 0x1FFF  zone memory: zone x 0x80 + macro x 0x20   RW      macro 3 (offsets 0x60 - 0x7F)
                 + word x 4
0x2000           ``ID``                                   RO      write
0x2004           ``OFFSET0``                              RW      write whose 32-bit data is above 1,024
0x2008           ``OFFSET1``                              RW      write whose 32-bit data is above 1,024
0x200C           ``OFFSET2``                              RW      write whose 32-bit data is above 1,024
0x2010           ``COMMIT``                               RW      none
0x2014           ``STATUS``                               RO      write
0x2018           ``DELAY0``                               RO      write
0x201C           ``DELAY1``                               RO      write
0x2020           ``DELAY2``                               RO      write
0x2024 - 0x3FFF  unmapped                                 --      every access
===============  =======================================  ======  ================================

4.2 Registers
-------------

The registers are listed below. They live in the ``clk`` domain and are reset by ``rst_n``. They keep
their contents through ``presetn``.

===========  ========  =======  ===========================================================
Register     Bits      Reset    Function
===========  ========  =======  ===========================================================
ID           31:0      see      0x47440100 + FUSION_WIDTH
OFFSETn      10:0      0        reader n's down-track offset in samples, 0 to 1,024 (staged)
COMMIT       0         0        a write with bit 0 set arms the staged offsets, one with bit 0
                                clear has no effect; reads 1 while a set is armed
STATUS       0         0        ARMED, a set of offsets waits for a ``sector_start``
STATUS       1         0        LOADED, the shadow holds a complete zone
STATUS       2         0        LOAD_BUSY, a load is kept or in flight
STATUS       3         0        SWAP_BUSY, a token has not made its last copy
STATUS       4         0        SWAPPED, a swap has launched since reset
STATUS       13:8      0        zone of the last load that issued
STATUS       21:16     0        zone of the last swap that launched
DELAYn       10:0      0        reader n's delay in use, in samples
===========  ========  =======  ===========================================================

Unlisted bits read as zero and ignore writes. ``OFFSETn`` reads back the staged value. A write of 1 to
``COMMIT`` copies the three staged offsets into the armed set, normalized by subtracting the smallest of
them, and a later commit before the next ``sector_start`` replaces the armed set. Writing an ``OFFSETn``
after a commit changes only the staged value, so a ``sector_start`` never applies a mixed set.

The first ``sector_start`` that is sampled at least 2 ``clk`` edges after a commit is performed applies
the armed set as a whole and clears ``ARMED``. Because a commit reaches the ``clk`` domain at a time that
software cannot place against ``sector_start``, software reads ``STATUS.ARMED`` to learn that the set
was applied.

Every field of a ``STATUS`` word, and the ``COMMIT`` read, describes the state after one and the same
``clk`` edge. A set applied and a swap launched by a ``sector_start`` sampled at that edge show as
applied and launched, in the same word that shows the swap busy or a load issued at that edge.

4.3 Zone memory access
----------------------

A zone memory read takes one cycle of the memory's single port. A write is an atomic pair: the 256-bit
word is read, and in the next cycle it is written back with the addressed 32 bits replaced. No load or
other access can enter between the two. An APB access takes the port before a waiting load, so a write
waits for at most one load read, and a load waits for at most one pair.

The outcome where requests meet on one resource is given below.

==========================================  ============================================================
Requests that meet                          Outcome
==========================================  ============================================================
APB zone write and a load of the same zone  The load holds the word before or after the write, by the
                                            order in which the two reach the port. The order is free,
                                            because the two come from different clocks. Software must
                                            not write a zone while a load of it is kept or in flight.
APB zone access and a load in one cycle     The APB access goes first; the load waits.
``zone_load`` and a launching               The token launches with the zone loaded before; the load
``sector_start`` in one cycle               issues after the token's last copy.
Two ``zone_load`` before the first issues   The later ``zone_id`` is loaded; the earlier one is dropped.
Two commits before a ``sector_start``       The later commit's set is applied.
Commit and ``sector_start`` less than 2     The set is applied by the next ``sector_start``.
edges apart
``OFFSETn`` write and ``sector_start``      No effect on the offsets in use until a commit and a later
                                            ``sector_start``.
==========================================  ============================================================

4.4 Zone record
---------------

A zone is one 256-bit word at the same address in each of the three zone memories. APB word w of a
macro holds bits 32w+31 to 32w of its word. Weights are 8-bit two's complement, biases 16-bit two's
complement, and shifts 5-bit unsigned. F is FUSION_WIDTH. The field positions are given in the table
below, for F = 3, 4 and 5.

=====  ====================  ==========================  ===========================================
Macro  Field                 Bits                        Index
=====  ====================  ==========================  ===========================================
0      w1[r][c][k]           8i+7 : 8i                   i = 6r + 3c + k, bits 0 to 143
0      b1[r][c]              144+16i+15 : 144+16i        i = 2r + c, bits 144 to 239
1      w2[j][r][c]           8i+7 : 8i                   i = 6j + 2r + c, bits 0 to 48F-1
1      b2[j], F = 3 or 4     48F+16j+15 : 48F+16j        bits 144 to 191 (F = 3), 192 to 255 (F = 4)
2      w3[j][k]              8i+7 : 8i                   i = 2j + k, bits 0 to 16F-1
2      b3                    95 : 80
2      s1, s2, s3            100:96, 105:101, 110:106
2      b2[j], F = 5          112+16j+15 : 112+16j        bits 112 to 191
=====  ====================  ==========================  ===========================================

Bits outside these fields are stored and read back but not used.

5. Resets
=========

Each domain has its own reset, synchronized by two flip-flops in that domain. The effect of each reset
alone is given in the table below.

============  ===================================================  =========================================
Reset         Cleared                                              Kept, and what the ports do meanwhile
============  ===================================================  =========================================
``rst_n``     pipeline, tap history, sample counts, offsets and    zone memory. Samples and strobes are
              delays, loaded flag, kept load, active               ignored, ``llr_valid`` is low after the
              parameters, registers                                third ``clk`` edge at which ``rst_n`` is
                                                                   low, and every APB transfer ends with
                                                                   ``apb_pslverr``
``presetn``   APB slave state                                      every ``clk`` state. ``apb_pready`` is
                                                                   low. A transfer cut off by it may or may
                                                                   not take effect.
============  ===================================================  =========================================

The minimum lengths, and the first cycles at which a port accepts a transfer again, are given in the
table below. Their derivation is in the Girasol-DET Design Specification, section 6.

============  ===========================  ================================================================
Reset         Minimum low time             First transfer accepted after the reset pin rises
============  ===========================  ================================================================
``rst_n``     4 ``pclk`` + 4 ``clk``       samples and strobes at the third ``clk`` edge at which ``rst_n``
              periods (43.6 ns in func)    is high; APB transfers whose first ``pclk`` edge with
                                           ``apb_psel`` high is at least 3 ``pclk`` + 3 ``clk`` periods
                                           after ``rst_n`` rises
``presetn``   4 ``pclk`` periods (40 ns)   APB transfers whose first edge with ``apb_psel`` high is the
                                           third ``pclk`` edge at which ``presetn`` is high, or later
============  ===========================  ================================================================

A transfer in flight when ``rst_n`` takes effect ends in one of two ways. If the slave sees the
``clk`` side's acknowledge before it sees the reset, the transfer ends without error and has taken
effect. Otherwise it ends with ``apb_pslverr``, with ``apb_pready`` rising at the latest 4 ``pclk``
periods after the reset took effect. The reset clears the registers, so such a transfer leaves none
changed, but the ``clk`` side may have answered it just before the reset cleared the acknowledge, and a
zone write among these may already have written the memory. Software rewrites that word after the reset.

Both clocks must run while the resets are applied, and ``clk`` must run for at least 2 periods before
``presetn`` is released, so that the slave's copy of the main reset (section 5.1) is known.

5.1 Transfers at the end of the main reset
------------------------------------------

The slave learns the state of the main reset through a two-flop synchronizer of its own. From release
1.1 this synchronizer has no reset, so it follows the main reset while ``presetn`` is in effect as well,
and the slave acts at ``pclk`` edge k on the internal main reset as sampled at edge k - 2. The slave
raises the request of a transfer only while that sample shows the main reset ended, and ends the transfer
with ``apb_pslverr`` if it shows the reset before the request has risen. A transfer set up at P0 therefore
ends with ``apb_pslverr`` exactly when the sample taken at P0 - 1 shows the main reset.

The outcome of a transfer set up at ``pclk`` edge P0 is given in the table below by the time at which
``rst_n`` rises. It holds for either release order of the two resets, and P0 may be any edge at which
the slave accepts a transfer, which is from the third ``pclk`` edge at which ``presetn`` is high. P0 - 1 is
the ``pclk`` edge before P0, and P0 + n the n-th edge after it, at which the master samples ``apb_pready``
high. The table narrows the rule of section 5 for ``rst_n`` (3 ``pclk`` + 3 ``clk`` periods), which
remains the one to design software to.

======================================================  ================================================
``rst_n`` rose                                          Outcome
======================================================  ================================================
3 or more ``clk`` periods before P0 - 1                 Completes as any other transfer, without
                                                        ``apb_pslverr``, and has taken effect
Less than 1 ``clk`` period before P0 - 1, or later      Ends at P0 + 2 with ``apb_pslverr`` and no effect
Between these times                                     Either of the above
======================================================  ================================================

In every case a transfer that ends with ``apb_pslverr`` has had no effect on any register, zone memory
word or commit, and a transfer that ends without it has taken effect, so a read afterwards returns the
value written. The main reset ends at the second ``clk`` edge at which ``rst_n`` is high, which gives the
bounds of the first two rows.

5.2 Release 1.0 behaviour
-------------------------

Release 1.0 cleared the slave's main reset synchronizer with ``presetn`` to "not in reset", and its
outcome differs from section 5.1 when ``presetn`` is released before ``rst_n``. It is kept here for
systems that carry release 1.0.

After ``presetn`` the release 1.0 slave acts on a main reset that is
still in effect only from the fifth ``pclk`` edge at which ``presetn`` is high, and a transfer set up
at either of the first two edges that the reset table in section 5 allows can meet the end of ``rst_n`` before the
slave has seen the main reset. This happens when both resets are applied and ``presetn`` is
released first.

The outcome of a transfer set up at ``pclk`` edge P0, the third or the fourth edge at which ``presetn``
is high, is given in the table below by the time at which ``rst_n`` rises. P0 + n is the n-th ``pclk``
edge after P0, at which the master samples ``apb_pready`` high.

==================================  =================================  =================================
``rst_n``                           P0 is the third edge               P0 is the fourth edge
==================================  =================================  =================================
Rose 4 or more ``clk`` periods      Completes as any other transfer    Completes as any other transfer
before the third edge
Low at P0 and at the first          Ends at P0 + 3 with                Ends at P0 + 2 with
``clk`` edge after P0               ``apb_pslverr``, no effect         ``apb_pslverr``, no effect
Rises between these times           Either of the above, or ends with  Either of the above, or ends with
                                    ``apb_pslverr`` and has taken      ``apb_pslverr`` and has taken
                                    effect                             effect
==================================  =================================  =================================

In the second row the request reaches the ``clk`` side while it is in reset, or shows there high
first after the reset has ended, and is then ignored (Girasol-DET Design Specification, section 6.2).
The transfer has no effect, whenever ``rst_n`` rises after that ``clk`` edge. In the third row the ``clk`` side
can perform the transfer after its own reset has ended, while the slave, which has meanwhile seen the
reset, still ends it with ``apb_pslverr``. Software that releases ``presetn`` before ``rst_n`` should
therefore wait for the first transfer that the reset table in section 5 accepts after ``rst_n``, or treat a write
that failed in this window as unknown and repeat it.

6. Scan
=======

Scan is full. In ``shift`` mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. With
``test_mode`` high the reset synchronizers pass the reset pins straight through, and with ``scan_en`` high
every clock gate is open. Chains 0 to 6 hold the ``clk`` flip-flops and chain 7 the ``pclk`` ones, so no
chain mixes clocks. A chain enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and may invert.
In the RTL ``scan_out`` is tied low; the chains are stitched in the layout.

The tester changes ``scan_in``, ``rst_n`` and ``presetn`` between the clock edge at the registers and
5 ns after it, and ``scan_en`` within 400 ps after it, each against its own clock. Every reset is
synchronous, and a scan flip-flop takes its scan input while ``scan_en`` is high, so a reset asserted
while the chains shift clears nothing. In capture, with ``scan_en`` low, the reset pins act through the
bypass at the next edge of their clock, like any other input, and their paths are timed at the shift
period.
