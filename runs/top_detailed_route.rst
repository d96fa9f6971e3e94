Top: first detailed route
=========================

Run 13 is the first top layout that routes globally without overflow. It starts from run 12
(``runs/top_third_route.rst``) and takes three fixes together, each from a report of run 12.

Causes and fixes
----------------

- Ring reset. Synthesis merged the eight equal ring-reset registers of the slices into one, whose
  buffer in the south margin drove slices 0, 4, 5, 6 and 7, and the global router ran that net
  straight over slices 0 and 4, where it has no track (652 of the report's 687 entries). A ``keep``
  on the vector did not stop the merge. The RTL now builds the ring reset from ``spu_reset_stage``
  instances, one for each row after the synchronizer and one for each slice after that, and
  synthesis keeps every module as a level of hierarchy, so the eleven registers stay apart. The
  reset still leaves every node in the same cycle, two registers after the synchronizer.
- Row endpoints. The worst setup path of run 12 (-135.7 ps) was ``u_slice3/ready`` to
  ``u_top_ctrl/ready_q[3]``. The register stood 270 um up the strip, the repair after global
  placement put the net's eight buffers on the straight line from the slice's pin to it, over
  slices 0 to 3, and legalization moved each to the nearest free row, three into the strip and
  five into the south margin, leaving one unbuffered hop of 440 um (570 ps). The registers of
  every slice's ``ready`` and ``done`` and the cell on each one's D input now stand in the strip's
  corner on the slice's row (``TOP_ROW_ENDPOINTS``, ``top_stations.tcl``), so the line from the
  pin runs along the margin.
- Layer adjustment. The platform takes a quarter of every layer from the global router. In the
  strip and margins M4 to M7 carry buses past the stations and reach no cell pin, so they now keep
  85% of their tracks (``pre_grt_top.tcl``); M2 and M3 keep the quarter.

::

    u_top_ctrl/wire35686   BUFx12f_ASAP7_75t_R    280.96    22.41     (run 12, south margin)
    u_top_ctrl/wire35685   BUFx12f_ASAP7_75t_R     36.94   218.43     (run 12, strip)
    u_top_ctrl/wire34527   BUFx16f_ASAP7_75t_R    124.42     6.75     (run 13, last of 8, margin)
    u_top_ctrl/ready_q[3]  SDFHx1_ASAP7_75t_L      31.91     4.32     (run 13, strip corner)

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2361953        383974           16.26%             0 /  0 /  0
    M4             2494737        562581           22.55%             0 /  0 /  0
    M6             1589657        334286           21.03%             0 /  0 /  0
    Total         13441773       1928403           14.35%             0 /  0 /  0

======================================  ===============  ===============
figure (flow's own, SS)                 run 12           run 13
======================================  ===============  ===============
global route overflow                   2,453            0
setup after the tree                    -135.7 ps        +3.0 ps
hold after the tree                     +4.4 ps          -9.6 ps
setup / hold after global route repair  not reached      +0.4 / +5.0 ps
slice clock pins                        329.7-334.9 ps   329.7-334.8 ps
top registers (post_cts_top)            671-674 ps       664-715 ps
======================================  ===============  ===============

The repair at global route took 19 minutes (GRT-0232 had stopped run 12 in its incremental
route after the design repair). Hold after the tree read -9.6 ps because the tree step's hold
repair stopped with RSZ-0064 after 10 buffers; the repair at global route added 60 more and met
its 5 ps margin. The figures are the flow's estimates from placement and global-route
parasitics, not sign-off's.

Clock trunk
-----------

The trunk from the ``clk`` pin to the slice pins has six BUFx24 stages and reaches the pins at
about 330 to 350 ps, against the plan's 250. With placement parasitics at SS, each stage takes 28
to 40 ps and each 100 um of M5 between stages 17 to 40 ps (root to column, 95 um, is the slowest
wire at 40 ps)::

    clock_root/A   12.8    clock_root/Y   40.7     clock_column/A  80.3   clock_column/Y  113.1
    clock_centre/A 130.1   clock_centre/Y 169.1    clock_east/A   191.5   clock_east/Y    227.7
    clock_quarter_east/A 246.7   /Y 283.4          clock_leaf3/A  304.2   clock_leaf3/Y   344.3
    u_slice3/clk   350.4   u_slice7/clk   350.2    u_slice0/clk   354.5

With the slice's own tree at 240 to 322 ps, the slices' registers reach about 570 to 660 ps, over
the 600 ps limit at the far end, and the top's registers are delayed to match them. The buffers' own delay is
two thirds of the trunk, so fewer or stronger stages, or M6 and M7 (12 ohm/um against M5's 19),
are what can shorten it. This is not yet done.

Detailed route
--------------

The detailed router ran from the global route of run 13 on 8 threads, in 53 minutes with a peak
of 21.9 GB, and ended clean in its seventh pass::

    [INFO DRT-0199]   Number of violations = 16181.
    [INFO DRT-0199]   Number of violations = 2166.
    [INFO DRT-0199]   Number of violations = 1615.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1106056 um.

M4 carries 328 mm of it, M2 212, M6 191, M3 189, M5 148 and M7 38. Fill and the GDS followed
(``do-finish do-gds``), with the slice's GDS from its ECO merged in. The first start of this
route was stopped after six minutes, at 15.5 GB, because the slice's second ECO round held 28 GB
of the machine's 47 at the time; it was started again once that round had ended.

Sign-off
--------

Sign-off's whole run on the routed top (``build/signoff/spu_top``, figures recorded in
``runs/signoff.csv``) is the first on a top layout. It took 47 minutes, 42 of them in the DRC deck:

::

    PASS  drc          3 of 3 items passed, 2512 s
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    FAIL  slack        18 of 30 items passed
            fail setup/func/SS: -1.7395 ns (at least 0), scan_in[98] to u_slice7/scan_in[5]; 253 of 16161 endpoints miss
            fail output_setup/func/SS: -1.8702 ns (at least 0), u_slice6/scan_out[11] to scan_out[92]; 85 of 311 endpoints miss
            fail hold/func/SS: -0.042331 ns (at least 0), u_slice1/red_data[26] to u_red_station1/out_data[26]$_DFF_P_/D; 34 of 16159 endpoints miss
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 351 pins over; worst wire39623/A 2.209 ns (at most 0.32)
            fail capacitance/func/SS: 29 pins over; worst output902/Y 121.6 fF (at most 92.16)
    FAIL  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.099692 ns (at most 0.053334); 9 of 1457 port registers over
            fail slew/func/TT: 152.02 ps (at most 60); 36 of 7097 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.6533 % (at most 2)
            fail drop/VSS: 6.8847 % (at most 2)
    FAIL  gatesim      0 of 24 items passed
    FAIL  crossings    1 of 2 items passed
    OPEN  mutants, levels
    SIGNOFF FAIL spu_top (not signed off): 21 passed; failed: gatesim, crossings, ir, slack, clocks, electrical; open: mutants, levels

Each miss has its row in ``signoff/pending``. The causes, as far as they were read:

- Crossings. The top's configuration had no ``[[crossing]]`` entries. The two reset synchronizers
  and the clear and status handshakes are now listed, and ``--only crossings`` passes 7 of 7
  (``build/signoff/top_crossings``).
- Setup and slew. The worst paths are the scan nets between the ports on the south edge and the
  slices' scan pins. The flow's SDC does not constrain those ports, and their repair buffers were
  placed on the straight line over the slices and legalized to both ends of it, as the ready net
  was in run 12: ``wire39623`` in the north margin sees a 2.2 ns edge from its driver. The output
  buffers of the north slices' ``scan_out`` stand beside the slices and drive the 400 um to the
  south edge (121.6 fF against 92.2). In the flow's own routed timing, where the scan ports are
  free, setup misses by 32.8 ps on 141 endpoints, all from the adder tree's valid pipe and
  ``sp_tready`` into the egress.
- Hold. The flow's repair at global route met its 5 ps margin, and the routed wires took about
  30 ps off it, on the reduction lanes into the stations and on scan shift paths in the strip.
- Gatesim. At the top the slices run as their RTL, and the accumulator's camera-reuse assertion
  fires in the first cycle from a random start, before the slice's reset has come through the
  synchronizer and the fill stations. It needs to wait for the first reset.
- IR drop. The top grid is fed over its 43 M9 pin shapes; the worst VSS drop, 48 mV, is in the
  north margin at x = 385 um.

A hold and slew ECO on the routed top, with the long nets buffered along the margins, and the
assertion fix are the next steps. None of them was run here.

Own checks
----------

Run by ``make checks`` on the routed levels:

=========================================  ==============================================  ========
check                                      result                                          verdict
=========================================  ==============================================  ========
clock report, slice alone, SS              flops 295.6-363.1 ps, SRAM pins 314.0-370.5     pass
                                           ps, skew 74.9 ps
clock report, flat, SS                     slice flops 587.7-680.0 ps, SRAM pins           fail
                                           606.2-686.9 ps, top flops 605.1-788.3 ps,
                                           skew 183-201 ps; slice clock pins 286.4-308.3
                                           ps; ring_clk 411.7-506.7 ps, skew up to 95 ps
cell shares, top                           hold buffers 4.85% of cell area, SLVT 22.41%    pass
                                           of cells, utilization 82.2%
cell shares, slice                         hold buffers 7.76%, SLVT 13.86%,                pass
                                           utilization 57.25%
scan shift                                 13 slice chains, 106 top chains, full length    pass
reset X-check                              both levels, synthesized and final netlists     pass
clock-path slew                            the SDC sets no clock-path slew limit           nothing
                                                                                           measured
clock report, flat, FF                     top port registers 457.1-570.6 ps, mean 478.1   fail
                                           ps; no agreed fast-corner arrival is given
=========================================  ==============================================  ========

Flat timing across both levels (``checks/flat_timing.tcl``, both routed netlists, the top's SPEF
and the slice's SPEF on each of the eight instances by ``-path``, one session a mode and corner):

=============  ==================  ================  ==============================================
mode, corner   setup               hold              slice port budgets, flat
=============  ==================  ================  ==============================================
func, SS       -2,285.8 ps         -70.2 ps          fill over on slice 3 (-102.3 ps) and slice 7
                                                     (-7.5 ps), reduction over on slice 7 (-97.1 ps)
func, FF       not timed at FF     -31.0 ps          within
shift, SS      +1,288.0 ps         -66.1 ps          18 scan groups over, worst slice 6 scan_out[11]
                                                     (-2,203.1 ps against a budget of 6,000 ps)
shift, FF      not timed at FF     -34.1 ps          within
=============  ==================  ================  ==============================================

Flat hold at SS is 28 ps worse than sign-off's on the slice views (-70.2 against -42.3 ps), on
the same reduction lanes. The budgets of the far slices (3 and 7) are used up by the distance to
their fill and reduction stations; the scan groups by the badly buffered scan nets above.

The routed slice clock pins arrive 286 to 308 ps after ``clk``, 20 to 45 ps earlier than the
estimate after the tree, but the slice's own tree adds up to 372 ps and the top's registers were
delayed to 605 to 788 ps, so insertion is over 600 ps at every slice instance and at the top.

The first runs of the flat clock report and flat timing took 32 cells for the eight slices: the
top holds tie cells named after the slice they feed (``u_slice0_14``), which ``u_slice*``
matched. The flat timing stopped on its own count check, and the clock report also read a slice's
parasitics onto each of the 24 tie cells, with 4.96 million warnings. Both now take the instances by their exact
names.
