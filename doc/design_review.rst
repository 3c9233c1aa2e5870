.. ==========================================================================
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ==========================================================================

=========================
Girasol-DET Design Review
=========================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in
it. Each finding gives a failing case, and the plan was fixed where the finding held. A second review
of the plan raised two further cases. The table below gives each finding, its severity, the fix or the
reason for none, and the bench run or flow run that covers it. Bench runs are named by their plusargs
(``+test=NAME``).

1. Findings
===========

The findings of both reviews are listed below.

====  ========  ==========================================  ==========================================  ==========================
Ref   Severity  Failing case                                Fix, or reason for none                     Covered by
====  ========  ==========================================  ==========================================  ==========================
R1    high      A layer's whole parameter set copied on     Each group is copied when the first pair    ``workload``,
                one edge gives four or five LLRs around a   of the sector enters the stage that uses    ``zone_sweep`` (zones
                switch the wrong bias or shift.             it (spec 5.2).                              differing only in b1, s2
                                                                                                        or b3)
R2    high      A ``zone_load`` with the launching          Loaded flag, kept loads, and loads held     ``zone_sweep`` (load at
                ``sector_start`` lands in the shadow        back until the token's last copy            every offset from -2 to
                between the layer copies, so one sector     (interface 3.1).                            +12)
                mixes two zones.
R3    medium    Offsets taken one by one let the latest     Offsets are normalized by subtracting the   ``offsets``
                reader pass through its buffer; latency     smallest, so the latest reader bypasses
                reaches 525 cycles at (1,024, 1,024,        (spec 4.1).
                1,024).
R4    medium    A model that runs the new zone over the     The rule is per layer and position; a tap   ``zone_sweep``
                whole sector expects 31 where the RTL       reads an earlier output as it was computed  (llr[n0] = 0,
                correctly gives 0 at the first LLR.         (spec 2.1).                                 llr[n0+1] = 31)
R5    medium    A load splits an APB read-merge-write;      The write is an atomic pair, the APB        ``apb``, ``reset_apb``
                a held ``zone_load`` stalls
                ``apb_pready`` without bound;               request takes the port first, and the
                ``presetn`` during a stall returns the      busy time is bounded (spec 5.4, 6.2, 6.3).
                old response.
R6    medium    ``cells = 104000`` allows three times the   Not adopted. Cell counts are estimates and  first synthesis record in
                planned 52,000 cells.                       the fusion width sets the size after        ``runs/``
                                                            trial synthesis.
R7    medium    Without a power mode, IR drop could use     The locked limits set ``mode = "func"``.    sign-off power and ir
                the 100 MHz shift activity.                                                             checks
R8    low       M6 and M8 both horizontal, so the line      Straps alternate direction on every layer   ``check_power_grid`` in
                buffers hang on thin M5 straps.             from M5 to M9 (spec 9).                     the pdn stage; sign-off
                                                                                                        grid and ir
R9    low       ``llr_valid`` between the sample and LLR    The 48 bus pins stay contiguous; the valid  floorplan check, shown
                pins shifts every LLR pin by one.           pins sit at the ends (interface 1.1).       failing on a swapped pair
R10   low       Counting throughput from the first sample   The window runs from the first to the last  ``workload`` (2.000),
                gives 1.9935 on a correct design.           ``llr_valid``; a drop inside it fails.      ``gaps`` (below 2.0)
S1    high      A ``sector_start`` between single offset    Staged offsets and a commit that arms the   ``apb`` (mixed commit
                writes applies a mixed set of offsets and   whole set; the next ``sector_start``        case)
                decodes a sector misaligned.                applies it (interface 4.2).
S2    medium    A zone write in flight when ``rst_n``       Stated: such a write may have taken         ``reset_main`` (``rst_n``
                takes effect can change the memory but      effect, and software rewrites the word      in each cycle of a zone
                end with ``apb_pslverr``.                   (interface 5).                              write)
====  ========  ==========================================  ==========================================  ==========================

S1 and S2 are the cases of the second review.

2. Review of ECO 1
==================

ECO 1 gives the APB slave's main reset synchronizer no reset, so that the slave's view of the main
reset stays current while ``presetn`` is in effect (Girasol-DET Interface Specification, section 5.1).
The change alters the bridge at a clock-domain crossing and a reset edge, so it was reviewed by a
reviewer who had no part in it and got only the requirements, the specification, the interface and the
change. The reviewer worked cases by hand and in a behavioural simulation of the bridge alone: each
reset alone and both in either release order at their minimum lengths, every phase of the handshake at
a reset edge, excursions to ``shift`` mode with random scan data and back, and a four-state power-up.
No case broke the change. The findings are given in the table below.

====  ========  ==========================================  ==========================================  ==========================
Ref   Severity  Failing case                                Fix, or reason for none                     Covered by
====  ========  ==========================================  ==========================================  ==========================
E1    medium    The ``clk`` side answers a zone write and   Stated by what the slave sees first         ``reset_main`` (``rst_n``
                ``rst_n`` takes effect less than about one  (interface 5, spec 6.4). The same in        in each cycle of a zone
                ``pclk`` period later. The reset clears     release 1.0; the ECO does not change the    write, either outcome
                the acknowledge before the slave samples    assertion of ``rst_n``, and the             allowed)
                it, so the transfer ends with               acknowledge is lost by design of the
                ``apb_pslverr`` with the memory written.    reset.
E2    low       ``clk`` starts 15 ns or more after          Stated: ``clk`` must run for at least 2     four-state run (clocks
                ``presetn`` is released. The free-running   periods before ``presetn`` is released      from time 0); a late
                copy of the main reset is unknown and the   (interface 5).                              ``clk`` start is not run
                four-state run holds the slave unknown.
E3    low       The reset table gives 3 ``pclk`` + 3        Stated that section 5.1 narrows the rule    ``reset_rise``
                ``clk`` periods to the first transfer       and that the table's rule is the one to
                after ``rst_n``, and section 5.1            design software to (interface 5.1).
                completes from 1 ``pclk`` + 3 ``clk``.
E4    low       "The view at edge k" was ambiguous, and     Reworded: the slave acts at edge k on the   ``reset_rise`` (end edge
                the 4-period end bound counted to a         sample of edge k - 2; ``apb_pready`` rises  P0 + 2 judged)
                different edge than section 5.1.            within the 4 periods (interface 5, 5.1).
E5    low       The RTL comment said the slave never        Comment reworded in the ECO's patch.        none needed
                starts a transfer; it accepts it and holds
                the request.
E6    low       The change was shown against the frozen     It is carried as a patch in ``eco/``        ECO 1 sign-off run
                release 1.0 RTL.                            applied to a copy, as the ECO's own level.
====  ========  ==========================================  ==========================================  ==========================

3. Review of the speed grade
============================

The plan for the 1.25 GHz speed grade and its locked limits were reviewed against the requirements and
the release's measured figures by a reviewer who had no part in them, which gave S1 to S5. The grade's
section of the specification (section 11) was then given, with the requirements and the interface, to a
second reviewer who had not written it, before any flow work on the grade. That review gave S6 to S17.
It found the port budget arithmetic, the targets against the locked limits, the Vt margins and the
bridge and reset bounds at 800 ps sound. The findings are given in the table below.

====  ========  ==========================================  ==========================================  ==========================
Ref   Severity  Failing case                                Fix, or reason for none                     Covered by
====  ========  ==========================================  ==========================================  ==========================
S1    medium    The east chain's ``scan_out`` arrives 461   Every ``clk`` chain runs out and back from  grade sign-off
                ps after the mean clock in release 1.1,     the west edge (spec 11.4), and the scan     (``scan_out`` setup in
                against 418 ps left at 800 ps.              ports keep the functional budgets.          ``func`` at SS); floorplan
                                                                                                        and scan check, failing on
                                                                                                        release 1.1's chains
S2    medium    Balancing the gated trees gives nothing to  Digit paths budgeted with no skew credit;   placement and tree timing
                the free Booth digit registers, which       digit registers placed at their loads or    reports, worst 20 paths by
                drive all five hidden channels.             duplicated (spec 11.5).                     start register kind
S3    medium    An outline of 221.00 x 109.82 um, or        Width and height goals and a frozen table   grade sign-off (goals,
                release 1.1's with a pin moved, passes the  of ports, pins, pin order and outline in    frozen)
                die area goal alone.                        the locked limits.
S4    low       Scaling the memory estimates to 1.25 GHz    Estimates kept at 4 mW and 1 mW; the        grade sign-off (power,
                would count the clock's rise twice, since   memories' share given to integration is     ir); integration notes
                Liberty power scales already.               the estimate alone (spec 11.1).
S5    low       Two detailed routes at once take about 39   The levels' detailed routes take turns by   clean ``make signoff``,
                GB of the machine's 48 GB.                  a lock in the Makefile; the other stages    runs 14, 16 and 17: routes
                                                            run side by side.                           in turn, the grade's 20.0,
                                                                                                        19.9 and 20.5 GB; machine
                                                                                                        peak 38.6, 42.7 and 35.1
                                                                                                        GB; run 18: 20.5 GB, peak
                                                                                                        45.6 GB with two release
                                                                                                        checks beside
S6    high      The ECO stage's swaps have no Vt bound and  Budget step after the ECO's swaps, and      Vt counts of every stage;
                could end near 28.5% SLVT; its clock swaps  every stage stops on a missed bound; clock  Vt count of the final
                contradict RVT clock buffers.               buffers are LVT by plan (spec 11.6).        netlist
S7    medium    The period is written as 889 in the SDC,    ``CLK_PERIOD`` with a default of 889 feeds  grade sign-off (sdc,
                settings and design file, and editing the   the SDC; the grade's settings, sign-off     bench); released netlist
                shared SDC would change the release.        modes and design file give 800; new steps   digests in ``make
                                                            are off in the release's settings.          signoff``
S8    medium    The 40 ps target had no defined measure or  Target defined as the register latency      clock group reports of the
                mechanism, and the reports stopped at       spread at SS; delay buffers ahead of early  tree, global route, ECO
                global routing.                             gates; reports after the tree, at global    stage and views; own
                                                            routing, after the ECO stage and on the     spread check: run 14 55.6
                                                            final views; clock cell Vt swaps in the     ps in its views (open),
                                                            routed ECO stage (spec 11.3).               runs 15 and 16 37.6 ps
                                                                                                        (33.5 ps after the ECO
                                                                                                        stage); run 18 31.9 ps
                                                                                                        (30.8 ps)
S9    medium    Synthesis merges a duplicated register      A duplicate must carry a keep attribute     not exercised: no RTL
                with its original, so a duplicate would do  that reaches the cell, and is counted in    patch was made for the
                nothing.                                    the netlist (spec 11.5).                    grade
S10   low       The memory clock pins were outside the      Memories hung after balancing, and each     clock group reports (run
                skew target, and one was clocked 44 ps      memory's latency against the register mean  14's views: -24.7 to -4.8
                after the register mean in an early run.    reported; in the grade, hung only beside    ps); sign-off setup and
                                                            leaves that drive no clock buffer (spec     hold at the memory pins;
                                                            11.3).                                      run 17: one memory -204.7
                                                                                                        ps, setup missed; run 18's
                                                                                                        views: -21.3 to -0.2 ps
S11   low       A chain end in the west half can lie about  Bands of equal flop count; the              grade sign-off
                177 um from its pin; bands by height were   ``scan_out`` budget judged by sign-off's    (``scan_out`` setup); scan
                ambiguous.                                  port timing (spec 11.4).                    shift of all eight chains
S12   low       Band chains raise the steps between clock   Steps between groups counted for each       stitching log (109 steps
                groups, each of which costs hold buffers.   chain at stitching.                         in run 13); hold-buffer
                                                                                                        census (143 across groups)
S13   low       The placement target cannot see the gating  Stated; gating slack read after the tree    tree stage timing report;
                checks, since clocks are ideal there.       (spec 11.5).                                sign-off slack (gating)
S14   low       The port margins left out the capture       Margins restated with both terms (spec      grade sign-off (setup on
                clock's derate and the allowed offset: the  11.2).                                      the port paths)
                strobes keep 38 ps, not over 90.
S15   low       The rule for the routed Vt stage pointed    Restated: the stage ends within both        Vt counts of the routed Vt
                the wrong way.                              bounds and recovers nothing beyond them     stage
                                                            (spec 11.6).
S16   low       The memories' share given as the estimate   Not changed: the share is the estimate      integration notes of the
                alone leaves out their Liberty power,       alone, as the plan's review fixed it (S4);  grade
                about 20 mW.                                the notes give sign-off's macro figure
                                                            beside it.
S17   low       A restage can move the zone copy points,    A restage keeps the stage at which each     not exercised: no RTL
                which the interface's load and swap rules   parameter group is used (spec 11.5).        patch was made for the
                depend on.                                                                              grade
====  ========  ==========================================  ==========================================  ==========================
