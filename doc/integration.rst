.. ==========================================================================
.. integration.rst
.. Notes for chip integration
.. ==========================================================================

=============================
Girasol-DET Integration Notes
=============================

Girasol-DET is one of two detectors of the read channel SoC, one per actuator. It is a hard block with
its own power grid up to M9, placed flat, with six SRAM macros inside. This document gives what the
integrator needs beyond the ports and registers of the Girasol-DET Interface Specification.

1. Placement and pins
=====================

The block's south edge abuts the analog front end. Its 50 south pins follow the front end's order, with
``smp_valid`` at the west end and ``llr_valid`` at the east end of the run, as listed in the interface,
section 1.1. The other 113 pins are on the west edge. Signal pins are on M1 to M7, and the block keeps
M8 and M9 for its own supply mesh, whose M9 straps are its supply pins. No signal may be routed over
the block on M8 or M9.

2. Clocks and resets
====================

The two clocks are asynchronous and have no phase requirement between them. ``clk`` must be running
whenever ``rst_n`` is released. Both resets are asynchronous at the pins and synchronized inside, so they
may be driven from any domain, but each must stay low for at least the minimum time given in the
interface, section 5: 4 ``pclk`` + 4 ``clk`` periods for ``rst_n`` and 4 ``pclk`` periods for ``presetn``.

3. Software sequence
====================

A typical start-up writes the zones that the drive uses into the zone memories, writes the three reader
offsets and sets ``COMMIT``, and then issues ``zone_load`` for the first zone. The first ``sector_start``
applies the offsets and, two or more cycles after the load, swaps in the zone. Until the first swap every
LLR is zero.

A zone must not be written while it is loaded. An APB zone write that was in flight when ``rst_n`` took
effect may have written the memory, so software rewrites that word after a main reset.

4. Hand-off views
=================

The hand-off views are the GDS, the LEF abstract, Liberty timing models at SS and FF (each written
in a session with one corner loaded), the final netlist, SPEF and the SDC of each mode. They are
written by the finishing stage of the flow, which does not exist yet, so no view is available at
present. The SRAM views are the kit's fakeram abstracts, whose timing is typical only, so every figure
that depends on them is an estimate.
