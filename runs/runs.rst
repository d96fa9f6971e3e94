Runs
====

One row a run that decided something. Slack is at the slow corner with 5% OCV and the
specification's uncertainty unless noted. Records of the runs are beside this file.

==================  =======  =============  =============  ========  =========  ======  ===  ==============  ===========================
run                 commit   stage reached  WNS (ps)       TNS (ps)  hold       ovfl    DRC  area (um2)      record
==================  =======  =============  =============  ========  =========  ======  ===  ==============  ===========================
slice synth M = 3   6759ca6  synthesis      not timed      n/a       n/a        n/a     n/a  20,396 (macros  ``slice_sizing.rst``
                                                                                             incl.)
slice synth M = 2   6759ca6  synthesis      not timed      n/a       n/a        n/a     n/a  19,469          ``slice_sizing.rst``
slice synth M = 2,  f134a2e  synthesis      not timed      n/a       n/a        n/a     n/a  17,663          ``slice_sizing.rst``
narrow select
slice place         f134a2e  placement      +105           0         not met    n/a     n/a  18,834 design   ``slice_first_tree.rst``
slice first tree    f134a2e  clock tree     -297           -9,419    5,626      n/a     n/a  stopped         ``slice_first_tree.rst``
                             (failed)                                endpoints
slice tree a4       6f10750  clock tree     +19.8          0         +4.8 FF    n/a     n/a  hold buffers    ``slice_tree_attempts.rst``
                             (repaired)                                                      6.15% of cells
top global place    48272cb  global place   -2,726         -2.35e6   -1,723     n/a     n/a  297,444 design  ``top_first_placement.rst``
                                            (into slices)                                    with slices
slice route         6f10750  routed, GDS,   +34.3          0         -2.4 FF    0       0    8,519 cells,    ``slice_first_route.rst``
                    (RTL)    sign-off                                                        57.1% util.
top tree and        f4c4d33  global route   -275           -9.9e4    -455       11,342  n/a  297,707 design  ``top_first_route.rst``
global route                 (failed)       (estimated)              (no                     with slices
                                                                     repair)
top strip 38 um,    55420c5  global route   -533           -1,058    -8.2       5,621   n/a  4,418 hold      ``top_second_route.rst``
stations, trunk              (overflow                                                       buffers
                             kept)
top margins 30 um   9e4254a  global route   +0.65          0         +4.8       22,852  n/a  withdrawn       ``top_second_route.rst``
                             (overflow
                             kept)
slice ECO round 1   c25b10b  rerouted,      +34.9          0         -10.6 FF   0       0    hold moved by   ``slice_eco.rst``
                             sign-off                                                        the new wires
top run 8, ring     n/a      global route   -115           n/a       +5.0       2,830   n/a  2,452 hold      ``top_third_route.rst``
trunk                        (overflow                                                       buffers
                             kept)
top run 10, pads,   22c9864  global route   -10.7          n/a       +4.9       5,641   n/a  3,173 hold      ``top_third_route.rst``
U chains, bands              (overflow                                                       buffers
                             kept)
top run 11, pad     n/a      global route   -10.7          n/a       +4.9       5,357   n/a  3,472 hold      ``top_third_route.rst``
taps                         (overflow                                                       buffers
                             kept)
top run 12, no      n/a      global route   -135.7         n/a       +4.4       2,453   n/a  3,482 hold      ``top_third_route.rst``
placer repair                (overflow                                                       buffers
                             kept)
top run 13, ring    n/a      global route   +3.0           n/a       -9.6       0       n/a  70 hold         ``top_detailed_route.rst``
reset stages, row            and repair     (+0.4 after                                      buffers
endpoints                                   repair)
top run 13, routed  n/a      sign-off       -1,740 (scan   n/a       -42.3      0       0    4.85% hold      ``top_detailed_route.rst``
                                            ports)                                           buffers
top run 14, scan    n/a      global route   -0.1 (+0.3     n/a       -37.2      0       n/a  after the       ``top_scan_links.rst``
links, port                                 after repair)            (+20.0                  tree,
gates, grid                                                          after                   estimated
                                                                     repair)
top run 14, routed  n/a      sign-off       -62.8 (port    -2,360    met        0       0    11.53% hold     ``top_scan_links.rst``
                                            budgets)                                         buffers
top run 16, RTL     n/a      global route   n/a            n/a       n/a        2,028   n/a  stopped         ``top_trunk_eco.rst``
scan gates, trunk,           (failed)                                                        (GRT-0116)
repair margins
top run 18, hold    n/a      global route   +0.12 (after   n/a       +10.0      0       n/a  5.49% hold      ``top_trunk_eco.rst``
margin 10 ps                 and repair     repair)                                          buffers
ECO on run 14       n/a      ECO repairs    +25.0          n/a       +6.25 FF   0       n/a  670 cells       ``top_trunk_eco.rst``
                             (flow's                                                         changed
                             extraction)
top run 18,         504c15b  detailed       -19.6 (flow,   n/a       -59.2 SS   0       0    5.49% hold      ``top_run18_eco.rst``
routed                       route          new slice                                        buffers at
                                            views)                                           global route
ECO on run 18,      3d33958  partial        -14.6          -410.7    -20.1 FF   0       0    7,376 cells     ``top_run18_eco.rst``
partial reroute              sign-off       (sp_tready)                                      changed
slice rebuild,      e2577bc  sign-off       +34.5          0         +3.0 FF    0       0    8,301 cells,    ``slice_rebuild.rst``
clean clone                  (PASS)                                                          56.5% util.
top run 21, two     5482ce3  sign-off       +17.3          0         +8.6 FF    0       M4.  10.04% hold     ``top_run21.rst``
ECO rounds again             (OPEN)                                                          buffers
top run 22, third   8dd34e0  routed, not    +17.3 (flow)   0         -6.75 FF   0       n/a  431 hold        ``top_run22.rst``
ECO round                    signed off                              (flow)                  buffers out
top run 23, third   d3e4d3a  sign-off       +16.5 (flow)   0         +7.9 FF    0       M4.  9.56% hold      ``top_run22.rst``
ECO round again              (OPEN)                                  (flow)                  buffers
top run 24, third   19cba75  sign-off       +15.7          0         +10.0 FF   0       M4.  9.71% hold      ``top_run24.rst``
ECO round, drivers           (OPEN)                                                          buffers
upsized
top run 25, slice   e02fd65  sign-off       +16.5          0         +8.3 FF    0       M4.  9.65% hold      ``top_run24.rst``
pins judged, ring            (OPEN)                                                          buffers
repeaters
top run 26, third   6d206d0  sign-off       +19.0          0         -13.0 SS   0       M4.  hold misses     ``top_run26.rst``
round, repeaters             (FAIL)                                                          at fill pad 0
along the margins
top run 26, fourth  1a1dda7  sign-off       +19.0          0         -3.9 FF    0       M4.  9.60% hold      ``top_run26.rst``
round, hold only             (FAIL)                                                          buffers
slice global route  fb1ed47  global route   +5.0 (flow)    0         +5.0       0       n/a  917 hold        ``slice_four_pair_build.rst``
(staging of four                                                     (flow)                    buffers
at three pairs)
slice build,        6a940a7  sign-off       +32.2          0         +2.7 FF    0       0    6.51% hold      ``slice_four_pair_build.rst``
four-pair tail               (PASS)                                                          buffers
shares
top global route    e720a09  global route   +0.5 (flow)    0         +10.0      0       n/a  108 hold        ``slice_four_pair_build.rst``
(routed slice's                                                      (flow)                    buffers
views)
slice build on      661c081  sign-off       +32.2          0         +2.7 FF    0       0    not read        ``slice_four_pair_build.rst``
another machine              (PASS)
top layout          661c081  detailed       +0.5 (flow,    0         +10.0      0       n/a  108 hold        ``slice_four_pair_build.rst``
(routed slice's              route          global route)            (flow)                    buffers
views)
top run 27, fourth  661c081  sign-off       +4.8           0         -8.8 FF    0       M4.  10.21% hold     ``top_run27.rst``
round (make                  (FAIL)                                                          buffers
signoff, clone)
top run 27, fifth   d4e4eb8  sign-off       +4.3           0         +8.2 FF    0       M4.  10.22% hold     ``top_run27.rst``
round, hold only             (OPEN)                                                          buffers
==================  =======  =============  =============  ========  =========  ======  ===  ==============  ===========================

Hold at placement is before the clock tree and is not judged there. The slice route's figures
are sign-off's on the routed slice at SS (hold at FF). The top's are the flow's own after the
tree, with placement parasitics, up to run 18; from run 21 they are sign-off's where the stage
reads sign-off and the flow's extraction where it reads "(flow)". DRC "M4." is rule M4.W.3
alone, whose markers all lie on the slices' SRAM supply pins (a ``tool:`` row).

RTL freeze
----------

The RTL is frozen at commit 81bf239. Its last change before the freeze was made for run 13,
whose global route showed the slices' ring-reset registers merged by synthesis. Later changes
need a reason from a report, a review or a failing test. Since the freeze:

- 4b2dc2e: the slice's assertions wait for the first reset (simulation only; the top's gatesim
  from random starts), and the sequencer's arrays are packed and the FP units register no bit
  twice (the slice's rtl comparison, 528 registers unproved).
- 8108bc3: the top gates the slices' scan inputs with ``scan_en`` (run 14's equiv and rtl
  checks, 97 slice ``scan_in`` pins different from the RTL).
- The four-pair schedule of the slice (the bench's workload and rate runs at MULTIPLIERS = 4,
  47.75 against 40.5); at MULTIPLIERS = 2 the same function and cycles, proved by Yosys
  equivalence of the sequencer and datapath, with a netlist that differs in names.
- fb1ed47: three pairs take the staging of four (the bench's workload run at MULTIPLIERS = 3,
  40.36 to 41.30 on its windows, and its rate run, 1.617 times the formula for points of one);
  two and four pairs unchanged (``slice_schedule.rst``).
- 6a940a7: with four pairs the t chains of the last 20 observations of a product go mostly to
  pairs 0 and 1 (the bench's workload run at MULTIPLIERS = 4, four of eight windows over 40.5,
  up to 40.61); at two and three pairs its conditions are constants that switch it off
  (``slice_schedule.rst``).
