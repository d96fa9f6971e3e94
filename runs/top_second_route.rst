Top: strip, station windows, hand-built trunk
=============================================

The first top run (``top_first_route.rst``) overflowed global routing on 11,342 edges. Its
congestion report put 9,300 of them over the slices with a capacity of zero, on nets whose
cells had been placed in the channels and margins far from where their buses run. The adder tree
alone (18,700 cells, 2,330 um2) had spread over both margins and the column channels, and the
second fill station of each branch sat next to the first, so that its outputs ran 620 um to the
far slice. We changed the floorplan and placement, built the trunk by hand and took the top to
global routing again.

Floorplan and placement
-----------------------

- The strip grew from 20.7 to 38.0 um, and the margins from 19.4 to 23.8 um to keep the die at
  2:1 (859.68 x 429.84 um). At 20 um the strip logic (4,250 um2 at synthesis) would fill over 60%
  of it before scan and repair.
- Global placement may use only the strip. Hard blockages cover the channels and the margins,
  and the stations are placed by hand in windows of 48 um and fixed (``top_stations.tcl``).
  Region constraints were tried first: this OpenROAD's global placer diverged on them
  (``GPL-0304``, a region utilization of -71%), so they were dropped.
- After global placement the margin blockages are removed and the stations released
  (``top_release.tcl``). A first try turned the channel blockages soft, and repair buffers over
  the slices were then legalized into the column channels and joined across the slices: the next
  global route's congestion report had 14,100 entries, 13,192 of them on such buffer nets. Every
  legalization now hardens the channel blockages for its own run and may move a cell up to 100 um
  (``top_legalize.tcl``).

Cells after placement, by where they stand:

========================  ==========  =============  =============  ==========
unit                      strip       south margin   north margin   channels
========================  ==========  =============  =============  ==========
adder tree                18,810      2              9              0
ingress, egress, control  10,660      16             5              39
fill stations             1           1,095          1,095          2
========================  ==========  =============  =============  ==========

Clock tree
----------

The trunk is built before the tree (``pre_cts_top.tcl``): a root buffer at the south pin, one
repeater up the central column channel, the centre, one repeater and a quarter buffer on each
side and four leaves, each driving the clock pins of the two slices beside it. All are BUFx24 in
SLVT, fixed in the channels. The tree builder then works only below four taps: the strip's
registers and its two clock gates from a feed off the west quarter, the south stations from the
root and the north stations from a branch up the central channel. One tap for all registers had
spread them over 314 ps (701 to 1,015 ps).

After the tree, each register group is delayed by a chain of delay cells and buffers until its
mean arrival meets that of the slices' registers, the slices' pin arrival plus the midpoint of
their clock tree path (240 to 331 ps in the slow view), or the latest group if that is later
(``post_cts_top.tcl``). The group behind the adder tree's clock gate, which spans the whole
strip, is the latest. Placement parasitics, M5 clock wires, SS:

::

    post_cts_top: slice tree 240.0 to 331.3 ps, midpoint 285.6 ps
    post_cts_top: round 4, clock_strip 1724 registers at 649.7 to 728.4 ps, mean 666.8
    post_cts_top: round 4, clock_north 672 registers at 656.8 to 703.9 ps, mean 676.4
    post_cts_top: round 4, clock_south 672 registers at 646.6 to 701.2 ps, mean 665.5
    post_cts_top: round 4, u_reduce_tree/u_clock_gate/u_icg 1757 registers at 606.1 to 744.6 ps, mean 668.9
    post_cts_top: round 4, u_sp_egress/u_clock_gate/u_icg 1124 registers at 656.9 to 663.0 ps, mean 660.0
    post_cts_top: 22 delay buffers in the register branches

The slice clock pins arrive at 303 to 328 ps. That trunk is slower than the plan's 250 ps, so
a slice's registers reach up to about 650 ps from the ``clk`` pin, over the 600 ps limit. The top's
registers spread over 139 ps (606 to 745 ps), over the 100 ps skew limit, and their mean (668 ps)
is 118 ps later than the agreed port arrival of 550 ps. All three are misses of this run.

=================================  ===================  ===================
after the tree, SS, estimated      first run            this run
=================================  ===================  ===================
top registers                      838 to 1,238 ps      606 to 745 ps
slice clock pins                   balanced by builder  303 to 328 ps
setup WNS after repair             -275 ps              -533 ps (2 endpoints)
hold WNS after repair              -455 ps (none)       -8.2 ps, 4,418 buffers
=================================  ===================  ===================

The two setup misses are the ``done`` outputs of slices 6 and 7 into the control block, whose
repair buffers were legalized up to 100 um from where repair put them, so that two of them drive
long wires (665 and 415 ps). Global routing repairs them again on routed parasitics.

Global route
------------

The first global route of this placement spent its overflow iterations turning off the tree's
double-spacing rules one net at a time, ten iterations for each net (``GRT-0273``), and was
stopped after 40 minutes. Those rules are now taken off before global routing
(``pre_grt_top.tcl``). With ``-allow_congestion`` and ten
iterations it ended so:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2368558        653055           27.57%             7 /  1 / 1081
    M3             2930557        464021           15.83%             0 /  6 / 36
    M4             2235437        645209           28.86%             4 /  0 / 1574
    M5             2155010        307988           14.29%             1 /  5 / 37
    M6             1401614        375912           26.82%             4 /  0 / 2890
    M7             1448837         38663            2.67%             0 /  2 /  3
    Total         12540013       2484848           19.82%            16 / 14 / 5621
    [WARNING GRT-0115] Global routing finished with congestion.

Nine tenths of the remaining report is horizontal congestion in the margins, at the windows of
fill station 0 (x 88 to 136 um, 494 entries in the south, 174 in the north) and of fill
station 1 (x 425 to 473 um). There the 271 wires in and out of the station, the reduction lanes of
three slices and the scan chains of four slices share 21.6 um of margin with the station's own
pins. The south margin is the worse one because the 230 scan, ring and reset pins entered it
beside those windows. Detailed routing was not started on this result.

Wider margins (tried and withdrawn)
-----------------------------------

To give the margins more horizontal tracks we grew the strip to 63.9 um and the margins to
30.24 um (die 885.6 x 442.8 um), moved the south pins under the strip and widened the station
windows to 64 um. The tree and repair came out as before (slice clock pins 311.8 to 317.0 ps, top
registers 628 to 748 ps, setup +0.65 ps and hold +4.80 ps after 2,182 hold buffers, placement
parasitics), but global routing became much worse:

::

    M2             2973592        920147           30.94%             7 /  0 / 12954
    M3             3704321        624520           16.86%             1 /  7 / 2780
    M4             2826629        836663           29.60%             5 /  0 / 5444
    M6             1764443        480486           27.23%             3 /  0 / 1595
    Total         15816989       3163282           20.00%            16 / 13 / 22852
    [INFO GRT-0018] Total wirelength: 1960611 um

Its report has 3,860 entries in the north margin at x 50 to 150 um and 4,290 over the north-west
corner of slice 4, where the strip meets the north margin, with 1.96 million um of wire
against 1.53 million in the run above. We did not find the cause in the time left, so the floorplan is back at the 38 um strip of
the run above, which is the state committed. Two findings bear on the next run:

- The global router does not route over the slices on M7, although the slice abstract blocks only
  M1 to M6 (its LEF names no M7). We routed one crossing net of the 30 um run alone, with every
  other net set aside, once as it stood and once with the top grid's M7 straps taken out. Both
  times the router ran 70 um east to the slice's edge, where the abstract leaves a 2.16 um rim
  free on every layer, and went north on M3 there, rather than straight over the slice on M7
  (533 um of wire against about 390). So every net between the margins must use a column channel
  or a slice's rim, and the router takes M7 over the slices as closed.
- The wider strip moved the worst congestion from the fill stations to the north-west corner and
  added 28% of wire, for a reason not yet found.

Detailed routing, GDS and the top's ``signoff run`` have not run in this record. Flat timing, the
clock report per slice instance, scan shift through the top's chains and the other own checks on
the top wait for a routed top.
