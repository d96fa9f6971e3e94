Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in writing it. Each
finding below shows a failing case. The table keeps the fix, or the reason for none, and the test
or run that covers it. Bench runs are named by their ``+test`` plusarg in the top-level
testbench.

First review
------------

=====  ==============================================  ========  ==========================================  ==============================
id     failing case                                    severity  fix                                         covered by
=====  ==============================================  ========  ==========================================  ==============================
DR-1   Slices chosen by point[8:6]: 256 points of 8    serious   Points are dealt whole by running counts,   bench ``windows`` (256 x 8,
       observations put 512 observations into each               never past 256 observations or 64 points    200 x 5, 512 x 4, 512 x 2)
       of slices 0 to 3, which hold 256.                         a slice. The header gives the totals and
                                                                 each point record its observation count.
DR-1a  Some legal windows cannot be split at point     serious   The interface note states the condition.    bench ``rejects`` (409 x 5)
       boundaries at all (409 points of 5).                      The ingress refuses such a window with a
                                                                 sticky error before any product.
DR-2   A 40-camera window returned 64 S*p beats with   serious   N from the header; 6N sums read out and     bench ``cameras`` (N = 1, 40,
       ``sp_tlast`` on the wrong beat.                           cleared, ``sp_tlast`` on beat N-1. A p      64) and ``p_length``
                                                                 vector of other than N beats sets an
                                                                 error, and extra beats are dropped.
DR-3   Slices finishing at different times, and        serious   Commands travel on the fill bus and every   bench ``random_ready``; RTL
       stations of unequal depth, added float i of               slice sits behind the same number of fill   assertion that all eight
       one slice to float i-3 of another.                        registers. One read-out request a float,    ``red_valid`` agree
                                                                 with a credit counter over the whole loop.
DR-4   Pass one one point ahead left a 14-cycle        serious   Pass one runs up to two points ahead, with  bench ``workload``:
       bubble for points of 2 observations.                      w held for three points and u for two.      ``FIGURE cycles_per_observation``
                                                                                                             against the locked goal
DR-5   Both readies high in READY: p and a new         serious   Readies from flops, at most one high in a   bench ``both_valid`` (offsets
       window could transfer on one edge.                        cycle, p first, stated in the interface     0 to 3, both orders)
                                                                 note.
DR-6   A shut clock gate stopped the synchronous       serious   A gate opens while its domain's reset is    bench ``core_reset`` (mid-record,
       reset: a reset mid-record left a beat counter             asserted.                                   in REDUCE with ``sp_tready``
       at 1, and ``sp_tvalid`` stayed high.                                                                  low)
DR-7   SRAM clock pins on flop leaves after the tree   serious   SRAM pins stay in the tree, balanced with   clock report per slice instance,
       landed 57 ps late and used up the slice skew              the flops, each on a leaf driver of its     flops and SRAM pins apart
       budget.                                                   own.
DR-8   The latency table merged the register file      minor     Table corrected to 19 cycles. The egress    RTL assertion on the 20-cycle
       read and the slice output register.                       adds no register ahead of ``sp_tvalid``.    bound in every product
DR-9   Two reads of one camera are six cycles apart,   minor     Stated as six.                              bench ``repeats``; RTL assertion
       not about five.                                                                                       of at least six cycles between
                                                                                                             reads of one camera
DR-10  The q memory sees a pass-one write and a        minor     The arbitration covers the write.           RTL assertion of one access a
       pass-two read in one cycle.                                                                           cycle on each single-port memory
DR-11  Station spacing was given as 250 and 350 um,    minor     350 um throughout. Hold of far stations     flat timing across both levels
       and a far station shares only the trunk with              rests on the hop.                           at FF with OCV
       its slice.
DR-12  No tree for ``ring_clk``, whose far flops are   minor     ``ring_clk`` pin beside ``clk``, with its   clock report for ``ring_clk``
       900 um from a pin near the strip.                         own tree and the same limits.
DR-13  A start during the post-reset clear was lost.   minor     Slices report ready after the clear, and    bench ``core_reset`` (p offered
                                                                 the top holds every command until all are   in the first cycle after reset)
                                                                 ready.
DR-14  169 x 160 um is the core at 54% with no         minor     The outline adds its margin, and            floorplan check in CI
       margin.                                                   utilization is measured over the core.
DR-15  259 ``jac_`` pins do not fit on 20 um of the    minor     Spread over about 60 um on M5 and M7.       floorplan check in CI (pin sides
       north edge.                                                                                           and layers)
DR-16  The kit ships Liberty and LEF for               minor     Wording corrected.                          gate simulation and the macro
       fakeram7_64x256 and fakeregfile_64x64, and                                                            check of sign-off
       lacks only the simulation model.
=====  ==============================================  ========  ==========================================  ==============================

Second review
-------------

=====  ==============================================  ========  ==========================================  ==============================
id     failing case                                    severity  fix                                         covered by
=====  ==============================================  ========  ==========================================  ==============================
SR-1   In-order dealing refused 256 points of 5        serious   Dealing is least-loaded: each point goes    bench ``windows`` (256 x 5 then
       followed by 256 points of 3, although 32 of               to the slice with the fewest observations   256 x 3); bench ``rejects``
       each kind fill every slice exactly.                       that has room. 409 x 5 stays refused: no    (409 x 5)
                                                                 whole-point dealing can hold it, and
                                                                 accepting it needs points split across
                                                                 slices, which is not built. Listed as
                                                                 open.
SR-2   Port budgets count from our own mean arrival,   serious   Stream ports are timed against the          clock report: every port
       but nothing pins that arrival to the                      neighbours' clock, 600 ps at SS from the    register at 570 to 600 ps at
       neighbours' 600 ps figure. At 480 ps an S*p               specification's clock targets and 420 ps    SS and 390 to 450 ps at FF;
       bit changes 70 ps before the PCG engine's                 at FF (run 26's FF to SS ratio of 0.70).    sign-off setup at SS and hold
       hold window closes.                                       Each delay is offset by the neighbours'     at SS and FF of the stream
                                                                 arrival minus our mean register arrival,    ports, in both modes
                                                                 only ever making a check harder.
SR-3   A short p vector either hung the PCG engine or  serious   No product runs. The block answers with N   bench ``p_length``
       gave a product on stale p.                                beats of quiet NaN, sets ``P_SHORT`` and
                                                                 returns to READY with the window loaded.
=====  ==============================================  ========  ==========================================  ==============================

Changes from layout runs
------------------------

The changes below came from failing layout runs, not from a review. They have not yet had
a review of their own.

=====  ==============================================  ========  ==========================================  ==============================
id     failing case                                    severity  fix                                         covered by
=====  ==============================================  ========  ==========================================  ==============================
LR-1   The top has 35,845 cells (4,589 um2), not the   serious   Strip of 38 um and margins of 23.76 um      ``runs/top_second_route.rst``;
       planned 19,000. A 20 um strip would be over               (die 859.68 x 429.84 um). Placement uses    floorplan check in CI (die
       60% full before scan and repair, the adder                only the strip, with the stations placed    2:1, pin sides, channels)
       tree spread into the margins and channels,                in windows and the channels closed to
       and the top's first global route overflowed               every legalization. Run 13 routes globally
       on 11,342 edges.                                          with no overflow and in detail with no
                                                                 violation.
LR-2   The fill bus ran twice along part of each       serious   Pad registers for the first two slices      ``runs/top_third_route.rst``;
       margin (east to station 1 and back west to                of each branch behind station 0; station    sign-off bench and coverage
       the near slices), at about 90% of the                     1 feeds only the last two. Every slice      on this RTL
       margins' horizontal tracks.                               still sits behind two fill registers.
                                                                 Run 13 routes with no overflow.
LR-3   Synthesis merged the slices' eight equal        serious   The ring reset is built from one register   ``runs/top_detailed_route.rst``
       ring-reset registers into one, whose net ran              for each row and one for each slice, each   (run 13); bench ``ring_reset``
       from the south margin straight over two                   an instance of ``spu_reset_stage``, which   (a ring reset inside a held
       slices, where the global router has no track.             synthesis keeps apart. Every node still     core reset)
                                                                 leaves reset in the same cycle.
LR-4   The top's scan nets were buffered along the     serious   Each link is laid again along the strip     ``runs/top_scan_links.rst``
       straight line over the slices and left with               and the margin of its row, with a repeater  (run 14); ``make checks-scan``
       hops of up to 960 um (351 pins over the slew              every 100 um, and every scan port is gated  (106 chains) and the planted
       limit), and in functional mode the slices'                with ``scan_en`` beside its pad buffer, so  gate in ``make checks-bad``
       views timed ``scan_in`` and ``scan_out``                  that no path runs through a scan port
       (-1.740 ns).                                              while ``scan_en`` is low.
LR-5   Top drop of 6.88% on one rail row beside the    serious   The slice grid's halo is half the rows'     ``runs/top_scan_links.rst``
       north slices (no via to the M5 straps) and                halo; two M7 pairs run on each column's     (run 14, sign-off ir);
       3.65% at the slices, whose current the drop               centre line and M8 at 10 um. Runs 20 and    ``runs/top_run22.rst``
       analysis feeds in on their centre lines.                  21 read 2.08% where the nearest M9 strap    (run 23, sign-off ir:
                                                                 stood far from a column's centre line; a    VSS 1.83%, VDD 1.58%)
                                                                 VSS and a VDD M9 strap now stand beside
                                                                 each line.
LR-6   Slice drop of 1.35% at a register file whose    serious   One M5 pair over the centre of every        own drop run on the placed
       only M5 strap stood 1.16 um from its centre.              macro, in a grid for each macro master.     slice (0.39%); sign-off ir on
                                                                                                             the rebuilt slice (0.92%,
                                                                                                             ``runs/slice_rebuild.rst``)
LR-7   Gate-level runs of the top from random starts   minor     The slice's assertions wait for the first   sign-off gatesim at the top
       fired the accumulator's assertion before the              reset (simulation only).                    (``build/signoff/s7_top_fn``)
       slices' reset had acted.
LR-8   The slice's rtl comparison left 528 registers   serious   The sequencer's arrays are packed, and      sign-off rtl on a synthesized
       unproved: synthesis folded sequencer pointers             ``fp32_add`` and ``fp32_mul`` register no   slice (6 of 6 items); on the
       into array read ports and merged duplicate                bit twice.                                  rebuilt slice's layout (8 of 8,
       stage-two registers of the FP units.                                                                  ``runs/slice_rebuild.rst``)
LR-9   The slice's Liberty view sets no slew limit on  serious   Flat timing holds every pin inside the      ``checks/flat_timing.tcl``
       its pins, so nothing judged the nets between a            slices to its library's limit. The ECO's    (commit dced408): fails on
       slice pin and the top: flat, 509 pins inside              third round judges the slices' input pins   runs 23 to 26 (open; run 26:
       the slices were over their limit on run 24                and lays every long net over its figure     4 pins, 469 on run 25);
       (6.9 ns behind the ring from slice 3 to                   whose way along the margins is longer       ``runs/top_run26.rst``
       slice 4).                                                 than 150 um again with repeaters, from
                                                                 top cells and from slices (run 26: 4 pins
                                                                 left). The view itself is not changed.
=====  ==============================================  ========  ==========================================  ==============================
