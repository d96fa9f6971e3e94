Slice builds on the four-pair RTL
=================================

Build at commit 6dc3a58 (lost)
------------------------------

``make -f flow/flow.mk build-slice-views`` on a clean clone at commit 6dc3a58, the flow pinned to
eight cores and later widened to fifteen. Its logs and databases were lost when the machine was
replaced; the figures below were read from its logs while it ran.

- Global route 12 minutes; detailed route 1 h 58 at eight threads, peak 24.9 GB, 0 violations.
- First ECO round (variant ``eco1``, about 1 h 43): before it, setup +46.05 ps at SS, +137.80 at
  TT, +183.76 at FF, hold +18.84, +7.01 and -6.19 ps. Clock-pin slew at TT 120.17 ps with 37 pins
  over 60 ps; 16 leaves split, after which 47.65 ps and none over (hold then +6.49, -1.80, -8.11
  ps). repair_design added 5 buffers on 6 nets; 240 hold buffers on 239 endpoints gave hold
  +19.64 / +9.80 / +4.00 ps and setup +46.57 ps at SS. 7,710 nets changed, 7,449 wires taken out;
  the partial route went from 27,193 violations in its first pass to 0 after 7 iterations,
  without stopping on DRT-1231.
- The second round (hold margin 6 ps, then the Vt swap and GDS) was running when the build
  stopped. Nothing was signed off.

A top trial against views written from that slice's clock-tree database (variant ``trial``, not a
layout of record) placed the slices' clock pins at 275.1 to 280.9 ps and the top's registers'
target at 596.8 ps in its tree stage, and its global route had no overflow (M2 17.6%, M4 22.7%);
repair_timing brought setup from -42.5 to +0.24 ps and hold from -13.9 to +10.0 ps (271 hold
buffers), in 20 min 51 s and 4.8 GB. A trial against the placed slice's Liberty view gave
nonsense clock latencies (slice tree 397.7 to 12,018 ps) and was stopped: a slice view needs at
least the clock tree.

Build at commit fb1ed47
-----------------------

The same command on a new clean clone at commit fb1ed47 (three pairs with the staging of four),
started at 00:30 on 2026-12-29, the flow pinned to eight cores (the stage stamps give the times):

- synthesis done at 00:36, placement at 00:50, clock tree at 00:57;
- global route done at 01:13: no overflow (27.44% of the routing resource used), 666,636 um;
  its repair removed one buffer for setup (worst endpoint then +5.0 ps, margin 0) and inserted
  917 hold buffers (hold from -22.6 ps on 920 endpoints to +5.0 ps, margin 5 ps); 54,613 cells;
- detailed route started at about 01:20, at eight threads: its first pass ended with 27,090
  violations after 52 minutes (peak 22.5 GB), and its second pass stood at 40% with 20,814 at
  02:40, slower than the build at 6dc3a58 while the CI trial shared the machine. The session's
  time ran out before it finished, so it was stopped with the session; the stamps of synthesis,
  placement and clock tree remain, and the next ``make`` starts again at the route stage.

Beside it, on seven other cores, the slice's abstract was written from its placed database and
the top's synthesis (done 00:57) and placement (done 01:19; its detailed placement report counts 41,198 cells) ran as
the stages of ``build-top`` do; the top's clock tree waits for the routed slice's views.

Build at commit 457ec17 (stopped)
---------------------------------

The same command on a new machine, on a clean clone at commit 457ec17 (the slice's stages at 14
threads), started at 14:31 on 2026-12-29. Placement ended at 14:42 and the clock tree at 14:45.
Its detailed route was killed by the kernel's out-of-memory handler at about 15:02, while six
scratch Verilator builds of schedule variants ran beside it (about 5.4 GB each); it was started
again at 15:59 and stopped at 16:25, when the four-pair tail shares changed the slice's RTL
(commit 6a940a7). Nothing of it is kept. Since then no more than one Verilator build runs beside a
detailed route.

Build at commit 6a940a7
-----------------------

The same command on a clean clone at commit 6a940a7 (the four-pair tail shares, whose
conditions are constant at MULTIPLIERS = 2; no equivalence proof against fb1ed47 was run, and
the source lines in the netlist differ), started at
16:34 on 2026-12-29, at 14 threads (the stage stamps give the times):

- synthesis done at 16:37, placement at 16:45, clock tree at 16:48;
- global route: no overflow (26.94% of the routing resource used), 654,183 um; its repair
  resized 5 cells for setup (worst endpoint then +3.2 ps, margin 0) and inserted 1,206 hold
  buffers (hold +5.0 ps, margin 5 ps, from 951 endpoints);
- detailed route started at about 17:02: its first pass ended with 24,850 violations after
  about 14 minutes, its second with 4,367, and it ended with 0 violations at 17:53 (55 minutes,
  peak 27.5 GB); finish and GDS done at 17:56;
- first ECO round (variant ``eco1``, 17:56 to 19:12): before it, with the flow's extraction,
  setup +32.58 ps at SS, +139.96 at TT, +185.58 at FF, hold +15.23, +6.22 and -8.96 ps; clock-pin
  slew at TT 99.78 ps with 40 pins over 60 ps, after splitting 16 leaves 47.62 ps and none over;
  repair_design added 3 buffers on 2 nets and 340 hold buffers gave hold +19.39 / +9.91 / +4.00
  ps in its estimate. 9,376 nets changed and 9,019 wires were taken out; the partial route went
  from 26,949 violations in its first pass to 0 in its eighth, without stopping on DRT-1231;
- second ECO round (variant ``eco``, from 19:12): the first round's routed and extracted result
  reads setup +32.20 ps at SS, +141.73 at TT, +187.10 at FF, hold +18.05, +7.74 and -1.72 ps, and
  clock-pin slew 50.73 ps at TT; 394 hold buffers with the 6 ps margin gave hold +20.43 / +12.01 /
  +6.01 ps in its estimate, and 9,637 nets changed (8,849 wires taken out) for its partial route,
  whose first pass ended with 24,118 violations at about 19:50. That session ended before the
  round did. The machine was kept, and the next session ran ``make -f flow/flow.mk
  build-slice-views`` again on the same clone at 20:46: the stamps up to the first round held,
  and the second round ran again from its start; its partial route ended with 0 violations
  (24,118 in the first pass, then 1,793, 118, 14, 3 and 0) and the round was done at 22:20;
- views (one corner a session, written without a driving cell on the inputs): done at 22:24.
  Their LEF is byte for byte the abstract's from the placed slice, so the top's placement stood.

Sign-off of the slice
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/spu_slice.toml -j 6 --out build/signoff/spu_slice --record`` on the clean
clone (22:21 to about 23:09; ``runs/signoff.csv`` holds its record)::

    SIGNOFF PASS spu_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    goals, faults, record

``lock`` is not applicable there because the clone has no locked limits beside it. Its figures:

=====================================  ================================================
figure                                 sign-off of the slice at 6a940a7
=====================================  ================================================
setup, SS / TT / FF (func)             +32.2 / +140.9 / +186.6 ps
hold, SS / TT / FF (func and shift)    +20.8 / +11.2 / +2.7 ps
clock latency, skew, port skew (SS)    250.9 ps mean, 65.7 ps, 44.1 ps of 53.3
clock-pin slew at TT                   52.5 ps of 60
data slew, capacitance                 worst 300.2 ps of 320 (SS), 19.4 fF of 23.0 (FF)
IR drop, VDD / VSS                     0.69% / 0.69%
cells after synthesis                  46,945
cell area, wire length, power (TT)     8,382 um2, 555,398 um, 77.2 mW
mutants, all / control                 26 of 30 (86.7%), 19 of 20 (95%)
line / branch coverage                 99.56% / 99.70%
bench cycles an observation (M = 2)    20.05
drc                                    0 violations on 76 of 380 windows
=====================================  ================================================

Own checks on the slice (the slice's parts of ``checks/checks.mk``, run one by one at 3 threads
beside the top's stages, logs in ``build/checks``), all PASS:

- clock report: at SS flops 247.2 to 319.7 ps, SRAM clock pins 237.1 to 265.7 ps, skew 82.5 ps,
  ``ring_clk`` 124.7 to 126.5 ps; at FF 167.0 to 236.8 ps, skew 69.8 ps;
- cell shares: hold buffers 6.51% of the cell area, SLVT 17.09% of the cells, utilization
  56.70%;
- clock slew: the SDC sets no clock-path slew limit, so nothing is measured (both modes, SS
  and FF);
- scan shift: 13 chains (51 ring flops, 824 or 825 core) shift their full length;
- reset X check on the synthesized and the final netlist: controls known after reset.

Beside it the slice's abstract was written from its placed database, and the top's synthesis
(done 16:48) and placement (done 17:01; its detailed placement counts 41,279 cells) ran as the
stages of ``build-top`` do; the top's clock tree waits for the routed slice's views.

The top at 6a940a7
------------------

``make -f flow/flow.mk handoff`` on the same clone from 22:44: the top's clock tree was built
on the slice's WC view (done at 22:52), and its global route (``5_1_grt.log``) stopped at about 23:00 on
GRT-0116: the first route, with congestion allowed, left 1,453 overflowing edges (1,449 on M6,
after layer assignment) and the incremental route after repair_design (61 buffers) failed.
Reading the router's reports:

- Its fifth overflow iteration listed 652 cells of one 2-pin net, ``net34921``, a repeater hop
  of the ring's last ``ring_valid`` net (from slice 7's ``ring_out_valid`` along the north
  margin to the ring's end at the west edge). The placement's repair had put the hop's two
  buffers at (340.7, 407.2) and (280.4, 22.4) um, on opposite margins and over slice column 1,
  whose span has no vertical channel. By the tenth iteration the net had found a way, and no
  other net of the top has its pins on both sides of a slice with no channel between them
  (a scratch scan of all nets on the tree's database).
- The 2D grid then kept four margin cells under slice 0 (x = 137.4 um, y = 16 to 23 um) one
  track over, and layer assignment put the M6 overflow on top; the router warned that the
  adjustment of 15% should come down to 4%.

Two scratch global routes on the tree's database (6 threads each, the first route only):
85% kept on M4 and M5 with 95% on M6 and M7, and 90% on M4 to M7; both ended with no overflow
(the second: 14.05% of the resource used). Commit 7b2f3a8 keeps 90% on M4 to M7, and the top's
route stage ran again from the tree at 23:43.

The rerun at commit 7b2f3a8 (stage stamps give the times):

- global route (``5_1_grt.log``): no overflow (14.05% of the resource used), 1,209,586 um;
  repair_design then inserted 61 buffers, and repair_timing at global route mended 97 setup
  endpoints (90 buffers, 50 cells resized; worst then +0.005 ps) and 730 hold endpoints, most
  of them ``jac_ingress`` input registers, with 254 hold buffers (hold +10.0 ps, margin 10 ps);
  the incremental routes after both repairs had no overflow; done at 23:57;
- detailed route (``5_2_route.log``): 17,133 violations after the first pass, 2,239, 1,650,
  then 0; 37.6 minutes at 14 threads, peak 24.0 GB, done at 00:35; finish and GDS done at 00:42;
- first ECO round (variant ``eco1``, from 00:42), the routed top with the flow's
  extraction before its edits::

      top_eco: before SS setup -81.71 ps, hold -32.25 ps
      top_eco: before TT setup 32.27 ps, hold -36.58 ps
      top_eco: before FF setup 73.18 ps, hold -62.73 ps
      top_eco: before clock pin slew at TT 72.83 ps (u_red_station1/out_data[10]$_DFF_P_/CLK), 12 pins over 60 ps
      top_eco: before 393 slew or capacitance violations

  Four leaves split; the slices' clock pins moved from 232.2 to 253.5 ps to 260.7 to 268.3 ps
  (SS), their ring clock pins from 239.7 to 256.1 ps to 356.6 to 370.5 ps; the 36 register
  branches' means went from 502.7 to 607.6 ps to 487.6 to 586.0 ps at SS (8 delay cells out,
  147 buffers in); after the slew, setup and hold repairs its estimate read setup +3.37 ps
  at SS, hold +31.21 / +24.12 / +20.00 ps at SS / TT / FF and clock-pin slew 54.32 ps, with
  7,766 cells new, moved or resized, 43,538 nets to route and 36,133 wires taken out; its
  partial route's first pass ended with 40,232 violations at about 01:24. Its second pass
  (1,997) stopped on DRT-1231 (``u_reduce_tree/g_pair[0].u_add/near_diff_q[21]$_DFF_P_/D``);
  the route went on in a session of its own (``6_0_eco_route1.log``, 40,189 violations in its
  first pass) to 0, and the round was done at 02:20;
- second ECO round (variant ``eco2``, from 02:20), the first round's routed result with the
  flow's extraction before its edits::

      top_eco: before SS setup -33.55 ps, hold 7.54 ps
      top_eco: before TT setup 84.47 ps, hold 10.25 ps
      top_eco: before FF setup 122.11 ps, hold -13.40 ps
      top_eco: before clock pin slew at TT 75.28 ps (u_red_station3/out_data[21]$_DFF_P_/CLK), 4 pins over 60 ps
      top_eco: before 66 slew or capacitance violations

  The first round's estimate had read setup +3.37 ps at SS before its route; its new and
  rerouted nets lost 37 ps at SS once routed, as on run 18. The round's estimate after its
  repairs read setup +15.18 ps at SS, hold +23.31 / +14.88 / +10.05 ps and clock-pin slew
  53.94 ps; 252 cells new, moved or resized and 3,550 nets to route, which routed to 0
  violations without stopping; the round was done at 03:07;
- third ECO round (variant ``eco3``, from 03:07), the second round's routed result with the
  flow's extraction before its edits::

      top_eco: before SS setup 8.54 ps, hold 23.01 ps
      top_eco: before TT setup 94.87 ps, hold 9.92 ps
      top_eco: before FF setup 139.17 ps, hold -2.73 ps
      top_eco: before clock pin slew at TT 55.47 ps (u_red_station5/out_data[0]$_DFF_P_/CLK), 0 pins over 60 ps
      top_eco: before 6 slew or capacitance violations

  The session ended while this round ran; the third and fourth rounds, the top's views, the
  hand-off, the top's sign-off and the own checks that read the top have not been run on this
  slice. With the machine kept, the next ``make`` starts again at the third round.

Build on a new machine at e720a09
---------------------------------

The machine that held the build above was replaced, and with it every database. On a new clean
clone at commit e720a09 (the RTL of 6a940a7; the flow then lays the top out on the routed
slice's views before the slice's ECO rounds, so that the two run side by side), started at
21:42 on 2026-12-30, at the same thread counts. This machine's cores are slower: the slice's
detailed route took 1 h 54 (55 minutes before), with a CPU time of 23.5 h (1,255%) and a peak
of 28.1 GB. The stage stamps give the times:

- slice: synthesis done at 21:48, placement at 22:01, clock tree at 22:07; global route the
  same as before (no overflow, 654,183 um, 1,206 hold buffers); detailed route 24,850
  violations after the first pass and 4,367 after the second, as before, then 0 at 00:17;
  finish and GDS at 00:23; views of the routed slice (one corner a session) at 00:28;
- slice's first ECO round from 00:23: its estimate after repair read setup +32.58 ps at SS,
  hold +19.39 / +9.91 / +4.00 ps and clock-pin slew 47.62 ps, with 9,376 nets changed and
  9,019 wires taken out, the same figures as the build above; its partial route ended with 0
  violations and the round was done at 02:53 (2 h 30); routed and extracted it reads setup
  +32.20 / +141.73 / +187.10 ps and hold +18.05 / +7.74 / -1.72 ps at SS / TT / FF and clock-pin
  slew 50.73 ps, again the build above's figures;
- slice's second ECO round from 02:53: its estimate read hold +20.43 / +12.01 / +6.01 ps, as
  before; from 03:05, before its partial route, it was held stopped while the top's detailed
  route ran (below), and had not finished when these records were written;
- top, on the placed slice's abstract: synthesis done at 22:08, placement at 22:27 (its stamp
  held through the routed views, whose LEF is the abstract's byte for byte);
- top's clock tree on the routed slice's views, done at 00:51 (22 minutes);
- top's global route (``5_1_grt.log``, 34 minutes): no overflow (14.05% of the resource used),
  1,210,080 um; repair_design resized 363 cells and inserted 56 buffers on 258 nets (483 slew
  violations); repair_timing mended 124 setup endpoints (101 buffers, 51 cells resized, worst
  then +0.46 ps, margin 0) and 789 hold endpoints with 108 hold buffers (hold +10.0 ps, margin
  10 ps), all in the estimate with the routed slice's views;
- top's detailed route started at 01:36 and was held stopped from its first minute, since the
  slice's ECO route held 26.8 GB and two detailed routes at once do not fit in this machine's
  48 GB; it went on at 02:48, when the slice's first round had ended: 16,855 violations after
  its first pass, and still running when these records were written. A watch script outside the repository stopped the smaller
  of two large routing processes whenever less than 14 GB was left, until the other ended.

The end of the slice's second ECO round, its views, the end of the top's detailed route, its
finish and four ECO rounds, the top's views, the hand-off, both sign-off runs and the own checks had not run on this
machine when these records were written. The last finished layout of the top is still run 26.

Build at 661c081 on another new machine
---------------------------------------

The machine of the build above was replaced as well, with its databases. A clean clone of
commit 661c081 (the RTL of 6a940a7; the top's fourth ECO round now lists the slice's GDS among
its stage's inputs, so that ``make signoff`` reaches that round) was built from 02:53 on
2027-01-01 at the same thread counts: ``make -f flow/flow.mk build-slice-views``, beside it the
top's synthesis and placement on the placed slice's abstract once the slice was placed, then
``make -f flow/flow.mk build-top-layout``, and, when both had ended, ``make signoff``. This
machine's cores are faster than the last one's: the slice's detailed route took 49.5 minutes
(CPU 9.4 h, 1,136%, peak 27.5 GB). The stage stamps give the times:

- slice: synthesis 02:56, placement 03:09, clock tree 03:13; global route no overflow,
  654,183 um, 1,206 hold buffers; detailed route 24,850 violations after the first pass, 4,367
  after the second, then 0 at 04:14; finish and GDS 04:17; views of the routed slice 04:36;
- slice's first ECO round done at 05:15: estimate hold +19.39 / +9.91 / +4.00 ps after 340 hold
  buffers; routed and extracted setup +32.20 / +141.73 / +187.10 ps, hold +18.05 / +7.74 /
  -1.72 ps at SS / TT / FF, clock-pin slew 50.73 ps;
- slice's second ECO round done at 06:40 (held stopped from 05:21 to 05:40 while the top's
  detailed route ran): estimate hold +20.43 / +12.01 / +6.01 ps, 9,637 nets changed, 8,849
  wires taken out, 0 routing violations, no slew miss for the VT swap; the slice's views at
  06:43;
- top: synthesis 03:14, placement 03:28; clock tree on the routed slice's views 04:44; global
  route no overflow, 1,210,080 um; its repair to setup +0.46 ps and hold +10.0 ps in the
  estimate with 108 hold buffers; detailed route 16,855 violations after the first pass,
  then 2,319, 1,622, 46, 5, 5 and 0, in 39 minutes with a peak of 24.5 GB, done at 05:40;
  finish and GDS 05:46.

Every figure above is the one that the builds at 6a940a7 and e720a09 gave at the same stage.
A watch script outside the repository stopped the smaller of two large routing processes
whenever less than 14 GB was left, until the other ended.

``signoff run signoff/spu_slice.toml --out build/signoff/spu_slice_661c081`` on the clone
(06:43 to 07:09, without ``--record``, beside the top's first ECO round)::

    SIGNOFF PASS spu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    goals, faults

``lock`` is not applicable because the clone has no locked limits beside it. Setup +32.2 /
+140.9 / +186.6 ps and hold +20.8 / +11.2 / +2.7 ps at SS / TT / FF, clock-pin slew 52.5 ps,
port skew 44.1 ps of 53.3, data slew 300.2 ps of 320, IR drop 0.69% / 0.69%, 46,945 cells,
mutants 26 of 30 and 19 of 20, line and branch coverage 99.56% / 99.70%: the figures of the
sign-off at 6a940a7. The own checks were not run on this slice apart from ``make signoff``,
which runs them after the top's sign-off.

Before the top's views were first written by ``make signoff``, ``flow/scripts/write_views.tcl``
was run on the top's placed database (estimated parasitics, a scratch folder outside the
build's own) for the three corners and both modes, as ``flow-top-views`` runs it: it wrote the
Liberty files, the LEF, the netlist and the six SDC files without an error (3 minutes). This
shows that the script runs on the top, not what its views of the final database read.

``make signoff`` on the clone started at 06:44, found every stage above up to date, and began
the top's first ECO round on the slice's final views (its estimate after the hold repair: setup
+0.9 / +92.1 / +129.0 ps and hold +30.3 / +23.1 / +11.3 ps at SS / TT / FF, clock-pin slew
53.1 ps, no slew or capacitance miss; 7,779 cells new, moved or resized, 43,587 nets to route).
The round's partial route ended with 0 violations and the round was done at 07:44 (1 h). Its
routed and extracted result, as the second round reads it before its repairs: setup -51.0 /
+72.5 / +109.7 ps and hold +24.1 / +19.6 / -5.4 ps at SS / TT / FF, clock-pin slew 67.6 ps at
TT with 6 pins over 60 ps, 68 slew or capacitance misses; the slices' clock pins at 247.2 to
278.5 ps and the register branches' means at 473.5 to 573.8 ps at SS (targets 275, 560 and
585 ps). These are the misses that the later rounds are there to mend. When these records
were written the second round was running; the third and fourth rounds, the top's views, both
sign-off runs of ``make signoff`` and the own checks had not run, and the last finished layout
of the top is still run 26.

``make signoff`` was started again on the same clone after a stop and went on to its end; that
run, and the top's fifth ECO round that followed it, are in ``top_run27.rst``.
