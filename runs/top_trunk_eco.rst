Top: scan gates in the RTL, a faster trunk, and the ECO after routing
=====================================================================

Runs 15 to 18 of the top take three changes from run 14's sign-off
(``runs/top_scan_links.rst``). All start from the RTL at commit 8108bc3 and the slice's ECO
views of the routed slice that run 14 used; the slice rebuild from the committed slice RTL, grid
and tree was running beside them. A fourth change, the ECO on the routed top, was tried on run
14's database. Figures from the tree stage are the flow's own, at SS with placement parasitics.
None of these runs was routed in detail: the slice rebuild's detailed routes took 20 to 27 GB,
and the top's as much, on a machine of 47 GB.

Scan gates in the RTL
---------------------

Run 14 gated every scan port with ``scan_en`` in the layout only, so sign-off's equiv and rtl
checks found the slices' 97 ``scan_in`` pins different from the RTL, and the rtl comparison then
lost 97 registers of the Jacobian ingress as well. ``spu_top.sv`` now gates the slices' scan
inputs itself, and ``top_scan_links.tcl`` moves each of these gates beside its port (as AND2x4,
on the enable buffers there) instead of adding one of its own. Run 15's tree step::

    top_scan_links: 219 links rebuilt, 887 buffers taken out, 1224 repeaters, 212 port gates (97 of the RTL) on 8 enable buffers, 0 unloaded enable buffers taken out

The bench, coverage and mutant runs on the new RTL gave 16 of 16, 100% / 100% and 24 of 30, as
before (``signoff run --only lock,design,bench,coverage,mutants``).

Trunk
-----

In run 14 the slice clock pins were clocked at 329.7 to 334.8 ps at the tree stage and 273 to
309 ps at sign-off, against 250 ps in the plan. Sign-off's path to ``u_slice7/clk`` at SS showed
seven BUFx24 stages of 26 to 34 ps each, 79 ps of wire in all, and a BUFx12f that the tree
builder's repair had put after the root, because the root also drove the south taps along the
margin.

- Inverters (run 15, first tree step, withdrawn). With every trunk stage an INVx13, the
  estimate before the tree gave 38 to 58 ps a stage, more than BUFx24's, since an inverter of
  that size drives less and loads its driver more. After the tree the script's own report put
  the slice clock pins at 754.6 to 2,318.8 ps, which was not explained before the run was
  stopped.
- South feed (run 15). The south taps and the fill pads 0 and 1 hang on a BUFx24 of their own
  beside the root, so the root's net stays short: slice clock pins 308.8 to 314.0 ps.
- Light stages (run 16, from run 15's placement). The stages that drive one buffer about 100 um
  away (root, column, and the two half-way stages, on both trunks) take BUFx12f, which run 14's
  sign-off timed at 17.5 ps on such a load against 26 to 32 ps for BUFx24: slice clock pins
  290.0 to 293.9 ps.
- Strip feed (run 17, from run 15's placement). The feed from the west quarter to the strip's
  taps, a BUFx12f with two repair buffers along 210 um (127 ps to the taps in run 16), is now a
  BUFx24 at the quarter and another half way: the strip's clock gates came 10 ps earlier.

The top's registers are then wanted at 635.9 ps (run 16) and 626.2 ps (run 17), not 686.2 ps
(run 14). That target is the latest register branch's own arrival: the adder tree's and the
egress queue's clock gates, whose branch leaves the west quarter at 214 ps, reaches the gates'
tap through the long feed, passes the tap's two-level tree and the gate, and ends after three
more levels. In run 17 the latest of them, the adder tree's gate copy for the strip's first band,
clocks its registers at 588.9 to 640.1 ps (mean 626.2 ps), and the other gates' registers come
at 571 to 592 ps. The slices' own registers are wanted at 573 ps (pins at 292 ps plus the slice
tree's midpoint, 281 ps, in the views of the routed slice). Neither is under the 600 ps limit
for every register yet.

Margins
-------

Run 14's hold margin of 20 ps took the hold buffers to 11.53% of the cell area at sign-off.

- Run 16 (from run 15's placement, whose repair already used them) kept 10 ps for hold, 30 ps
  for setup and 20% on slew and capacitance in the flow's repairs, for the misses that the global
  route's estimate had not shown in run 14. The global route left 2,028 edges overflowing (652 on
  M3, 1,374 on M6), against none in run 14, and the incremental route after the repair stopped on
  GRT-0116.
- Run 18 (from run 15's global placement, with the placement repair again) keeps only the 10 ps
  hold margin, and leaves setup, slew and capacitance to the ECO after routing. The global route
  had no overflow, and its repair ended with setup +0.12 ps and hold +10.0 ps (840 hold buffers
  there). At that point the hold buffers are 5.49% of the cell area (own check on
  ``5_1_grt.odb``), SLVT 20.93% of the cells, utilization 82.24%.

ECO after routing
-----------------

``flow/scripts/top_eco.tcl`` reads the routed top with the flow's own extraction at SS, TT and
FF, splits clock leaves whose pins see more than 55 ps at TT, repairs slew and capacitance with
a 15% margin, setup with 25 ps and hold with 6 ps, legalizes only the changed cells, and routes
the top again. The flow's extraction of run 14 agreed with sign-off's: setup -58.9 ps against
-62.8 ps, hold +4.62 ps against +4.3 ps, 297 slew and capacitance misses against 298. On run 14::

    top_eco: before SS setup -58.91 ps, hold 4.62 ps
    top_eco: before clock pin slew at TT 76.21 ps (u_red_station3/out_data[23]$_DFF_P_/CLK), 19 pins over 60 ps
    top_eco: before 297 slew or capacitance violations
    top_eco: repaired 0 slew or capacitance violations
    top_eco: hold SS setup 25.02 ps, hold 9.67 ps
    top_eco: hold TT setup 129.56 ps, hold 12.09 ps
    top_eco: hold FF setup 182.06 ps, hold 6.25 ps
    top_eco: hold clock pin slew at TT 53.29 ps (u_top_ctrl/ready_q[1]$_SDFF_PP0_/CLK), 0 pins over 60 ps

Eight leaves were split, and the repairs added or changed 670 cells. The routing part took
three tries:

- Inside the global router's incremental mode, as the slice's ECO runs, setup repair stopped
  on GRT-0703 while it updated a net's parasitics from the global route.
- With the repairs first and then only the changed nets and their neighbours routed again along
  an incremental global route (9,609 nets, 9,404 wires taken out), detailed routing took about
  an hour at 4 threads and 22 to 24 GB, came down to 7 violations, and then stopped on
  DRT-0206: three hold chains in the strip kept wire pieces of up to 65 um that reached none of
  their pins.
- With every signal wire taken out and a fresh global route of ten congestion iterations, 982
  M6 edges along the margins were left overflowing (the first route had none after its
  incremental repairs), and the global router stopped on GRT-0116.

The script now routes the whole top again from a fresh global route with 50 congestion
iterations, and leaves what overflow remains to the detailed router, whose violations stop it.
On run 14 that global route ended with no overflow, and detailed routing took 37 minutes at 8
threads (peak 25.4 GB) and ended with 0 violations::

    top_eco: 670 cells new, moved or resized; 56290 wires taken out
    [INFO DRT-0199]   Number of violations = 0.
    top_eco: 0 routing violations

Sign-off on the result (``signoff run --only parasitics,slack,clocks,electrical,routing,placement,antenna``,
``build/signoff/spu_top_r14eco``), against run 14's own:

==============================================  ======================  ======================
figure                                          run 14                  run 14 after the ECO
==============================================  ======================  ======================
setup, func SS                                  -62.8 ps (170)          -28.0 ps (60 endpoints,
                                                                        ``jac_tdata`` inputs)
hold, func FF                                   met (+4.3 ps at SS)     -24.6 ps (376 endpoints,
                                                                        reduction lanes)
slew, pins over at SS                           295 (worst 0.538 ns)    88 (worst 0.495 ns)
capacitance, pins over                          3 (worst 98.6 fF)       1 (95.1 fF)
clock-pin slew at TT                            76.2 ps, 19 pins        met
port-register skew, FF                          62.4 ps, 1 register     54.3 ps, 1 register
routing, placement                              pass                    pass
==============================================  ======================  ======================

Two causes, read from the reports and the database:

- Hold. Routing the whole top again moved hold at FF by up to 31 ps from the repaired estimate,
  on the same reduction lanes where run 13's first detailed route had taken 30 to 45 ps. With
  35 ps in hand, a run of the ECO's repairs alone (no routing) ended at hold +17.2 ps at FF and
  setup +1.4 ps at SS, since hold buffers went onto the input port paths whose setup binds; the
  ECO now keeps 20 ps.
- Slew. The remaining misses are the same long nets from fill stations 1 to the last two slices
  of their row, still driven by their INVx2 and INVx3 (``u_fill_station_north1/_404_`` drives
  88 fF of wire). repair_design had judged them by its placement estimate and left them. The ECO
  now buffers every net that misses the limit in the extraction half way from its driver to its
  far loads, before repair_design runs: 285 nets on run 14's database, after which the flow's
  view showed no slew or capacitance miss.

Neither change has been routed and signed off yet. Routing only the nets that the ECO changes
would keep the other nets' wires, and with them the hold that the repair saw; the DRT-0206 stop
of the second try above is what stands in its way.
