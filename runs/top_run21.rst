Top run 21: the ECO's clock layers, ring pins and the DRC at the SRAMs
====================================================================

Run 21 is the top's two ECO rounds made again by ``make`` on the clean clone, from run 20's routed
database (the stages before the ECO did not change), with the ECO of commits 05023f0 and fe3416b.
This record first gives what run 20's results showed when read again, then run 21.

Run 20 read again
-----------------

The second round's full route put the trunk on M2 and M3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk's arrivals were read on run 20's first route and on its final database with the same
script (the flow's extraction, midway between early and late, SS)::

    net / pin           first route    after the second ECO round
    clock_west/A          103.8 ps       118.7 ps
    clock_quarter0/A      140.5 ps       179.2 ps
    clock_leaf0/A         176.3 ps       233.4 ps
    clock_leaf3/A         174.5 ps       213.0 ps
    u_slice0/clk          211.7 ps       292.0 ps  (the ECO added pin buffers in between)

The trunk's long nets kept their spacing rule, but the second round's full route had laid them
on M2 (``clock_west_clk``: 100.9 um of M2, against 102.7 um of M4 in the first route;
``clock_spine_clk`` 169.5 um of M3, against 149.6 um of M5) and their coupling grew
(``clock_west_clk`` 1.2 to 6.0 fF). ``top_eco.tcl`` set ``set_routing_layers -clock M2-M7``,
while the flow's own global route keeps clock nets to M4 and above (the platform's
``MIN_CLK_ROUTING_LAYER``), and the ECO estimates new clock nets on M5. The slices' clock pins
then came 40 to 57 ps later at SS than the repairs had assumed (306 to 316 ps late against 265
wanted), which is the FF hold miss of run 20 from the fill pads into the slices (-39.0 ps). The
ECO now routes clock nets on M4 to M7 (commit 05023f0).

Branch means at FF
~~~~~~~~~~~~~~~~~~

Read on run 20's final database, each branch's mean at FF against SS (midway between early and
late) ranges from 0.64 of it (fill pad 1, 305.5 ps at FF) to 0.78 (the adder tree's last gate
copies, 406 ps). The branches fed from the long trunk and spine wires keep more of their delay at
FF than the fill pads, whose delay is mostly cells. A branch balance at SS alone therefore spreads
the branches by about 100 ps at FF. The cell kinds at hand change that ratio little (0.48 to
0.68 over BUFx2, BUFx4f, BUFx12f, BUFx24 and HB4xp67 in the three Vt flavours, read from the
libraries' delay tables); only wire keeps it near 1. The ECO prints the FF means for the record; it still
balances at SS only.

DRC rule M4.W.3 lies on the slices' SRAM supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 3,429 markers of run 20 lie inside the slices, in clusters at slice-local x of about 10, 45,
145 and 185 um: the SRAMs' centres. At the first marker (431.43, 402.0) the window holds only the
M4 pad (0.216 x 0.096 um) of a via from the slice grid's M5 pair over the SRAM ``u_q`` down to
that SRAM's M4 supply pin. The kit's LEF draws those pins 96 nm tall, an even multiple of M4's
minimum width, and the kit's SRAM GDS cells are empty, so the pad stands alone in the GDS. At the
slice, sign-off's windows hold no M4 inside the SRAMs' outlines (window 12 of the slice: M4 from
58.46 to 137.388 um, between two SRAMs whose edges are at 58.472 and 137.376 um), and the slice
passes the deck. At the top the same SRAMs sit inside ``spu_slice``, and the windows keep them.

``checks/drc_nested_macros.py`` reads sign-off's markers, places every M4 supply pin shape of
every SRAM of the slice's DEF in each slice instance of the top's DEF, and fails on any marker
of the rule that lies off those shapes. On run 20::

    drc_nested_macros: 12488 SRAM supply pin shapes on M4 in 8 spu_slice instances
    drc_nested_macros: M4.W.3: 3429 markers
    drc_nested_macros: 3429 markers on the SRAMs' supply pins, over 57 SRAM instances
    drc_nested_macros: PASS

It fails on the planted marker of ``tests/cases/checks/drc_nested/bad.txt`` (``checks-bad``).
The item stays open in ``signoff/pending`` as a ``tool:`` row, with this check standing in.

VSS drop
~~~~~~~~

Sign-off's drop analysis hangs each slice's 77 mW on one node, at its supply pins' average
place (``u_slice2`` at (554.136, 118.144)). The eight slices read::

    slice        0     1     2     3     4     5     6     7
    VDD, mV   12.0  10.3  13.5   7.3  11.9  10.0  13.4   8.0
    VSS, mV   12.2  12.0  14.3   7.3  12.4  12.2  14.5   7.6

The same slice reads twice the drop in column 3 (slices 2 and 6) as in column 4 (slices 3 and
7), so the top's grid near each slice's centre decides it. Which feature of it does was not
found: the nearest regular VSS M7 strap lies 11 um from the centre pairs in column 3, but 2.3 um
in column 2, which still reads 12.0 mV, and 2.9 um in column 4.
Not changed in this run: the grid is laid in the top's floorplan stage.

Mutants
~~~~~~~

The six survivors of run 20 are the same as run 14's. Two of them (12 and 25) are of a class that
the check sets aside when its analysis of the design finishes, and that analysis has not finished
on the top; the proofs that would replace the others stop undecided after about a minute. A trial with
``patience = 4`` added, uncommitted, to the top's sign-off configuration (every tool's time-out
four times the default, a key that the command offers for large designs; ``signoff run ... --only
mutants``, 688 s) gave the same draw and the same six survivors, with 12 and 25 still not set
aside, so the configuration keeps the default.

Run 21
------

``make -f flow/flow.mk build-top`` on the clean clone at commit fe3416b redid the first ECO round
from run 20's first route (every earlier stage was up to date). The second round stopped on
DRT-0033 (below) and was run again at commit 5482ce3 with ``make -f flow/flow.mk flow-top-eco``,
so the first round's stamp holds fe3416b's script and a later ``make`` runs both rounds again.

First ECO round
~~~~~~~~~~~~~~~

From ``logs/.../eco1/6_0_eco.log`` (the flow's extraction, every corner)::

    top_eco: before SS setup -79.10 ps, hold -56.20 ps
    top_eco: before FF setup 122.07 ps, hold -44.92 ps
    top_eco: slices' clock pins before at 228.3 228.0 231.8 226.9 228.5 227.0 231.5 226.6 ps, after at 257.7 256.3 260.7 255.1 257.5 256.2 260.9 255.3 ps (late, SS)
    top_eco: slices' ring clock pins before at 227.8 231.2 240.7 244.1 227.6 231.0 240.8 244.1 ps, after at 363.0 367.0 362.4 373.8 363.0 367.0 362.4 373.7 ps (late, SS)
    top_eco: branches after pass 2, 36 branches, late means 502.9 to 560.5 ps at SS, wanted 550.0 ps
    top_eco: 9 delay cells taken out of the register branches, 164 buffers added
    top_eco: hold SS setup 25.26 ps, hold 27.29 ps
    top_eco: hold TT setup 138.85 ps, hold 24.73 ps
    top_eco: hold FF setup 183.75 ps, hold 20.00 ps
    top_eco: 7005 cells new, moved or resized; 41301 nets to route, 34411 wires taken out
    top_eco: 0 routing violations

The repairs buffered 313 long nets and inserted 436 buffers for slew and capacitance, 45 for
setup and 554 hold buffers. The partial route (41,301 nets) took 55 minutes at 8 threads (peak
26.4 GB) and ended with no violation.

Second ECO round
~~~~~~~~~~~~~~~~

Read on the first round's routed extraction, the figures held far better than on run 20, where
the first round's clock nets had gone onto M2 and M3 (FF hold -33.85 ps there)::

    top_eco: before SS setup 17.77 ps, hold 15.01 ps
    top_eco: before TT setup 151.18 ps, hold -0.62 ps
    top_eco: before FF setup 199.28 ps, hold -13.41 ps
    top_eco: before 74 slew or capacitance violations
    top_eco: slices' clock pins before at 264.1 259.8 280.2 258.7 264.3 259.5 280.2 258.8 ps (late, SS)
    top_eco: slices' ring clock pins before at 390.7 376.9 369.6 374.9 391.1 377.5 370.0 374.8 ps (late, SS)
    top_eco: branches after pass 1, 36 branches, late means 502.7 to 559.1 ps at SS, wanted 550.0 ps
    top_eco: hold SS setup 18.29 ps, hold 21.15 ps
    top_eco: hold TT setup 149.05 ps, hold 16.90 ps
    top_eco: hold FF setup 194.22 ps, hold 10.24 ps
    top_eco: 205 cells new, moved or resized; 2189 nets to route, 2021 wires taken out

Its first run (at fe3416b) stopped in legalization on DPL-0033: a delay cell taken out of a chain
had freed its name, a new buffer took it, and the legalization, which locks every cell that the
round found with the same name and master, left it on top of the clock gate
``u_reduce_tree/u_clock_gate/u_icg_band3``. Names are no longer reused (commit 5482ce3).

Its partial route stopped in the second pass on DRT-1231 (``Pin
u_red_station7/out_data\[30\]$_DFF_P_/SE does not have access point``). The routing script took
out the wires of 75 nets on that cell and its neighbours and wrote the database; the routing
session of its own that ``flow.mk`` then ran routed it to 0 violations in 34 minutes (25,228,
685, 340, 11 and 0 after its passes). The flow's final steps followed.

The flow's extraction of the result, read by the ECO script's first section alone (a scratch
copy, not kept)::

    top_eco: before SS setup 17.31 ps, hold 20.27 ps
    top_eco: before TT setup 154.20 ps, hold 16.58 ps
    top_eco: before FF setup 204.44 ps, hold 8.56 ps
    top_eco: before clock pin slew at TT 52.41 ps (u_red_station5/out_data[27]$_DFF_P_/CLK), 0 pins over 60 ps
    top_eco: before 8 slew or capacitance violations

The 8 slew misses are outputs of fill stations 1 (worst ``u_fill_station_south1/_387_/Y``,
363.99 ps against 320). The repairs judge the nets that the round routes again by placement
estimates; whether these eight are among them was not checked.

Sign-off
~~~~~~~~

``signoff run signoff/spu_top.toml --out build/signoff/spu_top`` on the clean clone, with the
pending rows as committed after run 20 less the one for hold (the flow's view above met hold), the
slice's sign-off being the one recorded in ``runs/slice_rebuild.rst``. It ended ``SIGNOFF OPEN
spu_top (not signed off): 24 passed; open: mutants, ir, drc, electrical, record``: everything that
failed is on the pending list. The rows' texts were brought to run 21's figures after the run,
under the same keys.

=================================  =================================================================
check                              run 21
=================================  =================================================================
slack, both modes, SS / TT / FF    30 of 30 items pass (setup +17.3 ps, hold +8.6 ps at worst)
slew                               8 pins over at SS in both modes, worst
                                   ``u_fill_station_south1/_387_/Y`` 0.364 ns against 0.32 (run 20: 22)
capacitance, clocks, sdc,          pass
constrained, exceptions
equiv, rtl, lvs, routing           pass
drc                                rule M4.W.3 alone: 3,401 markers in the 740 windows drawn
ir                                 VSS 2.0767% (at most 2%), the same as run 20; VDD 1.93%
record                             cell area 8210.1 um2 and setup +0.0173 ns differ from run 14's
                                   record; 16 of 18 figures within their bands
mutants                            24 of 30 (the same draw and survivors as run 20)
=================================  =================================================================

Own checks
~~~~~~~~~~

``make -k checks-clock checks-flat checks-shares checks-scan checks-xcheck checks-slew`` on the
clean clone, then ``make -f checks/checks.mk checks-drc`` after sign-off:

- Clock report, flat at SS: passes. Slice flops 492.5 to 560.2 ps, SRAM pins 470.6 to 539.6 ps,
  top flops 500.9 to 566.6 ps; skew of a slice instance with the top's registers 74.7 to 96.1 ps
  (run 20: 100.2 to 103.7). ``ring_clk``: the top's ring registers at 444.4 to 453.5 ps, the
  slices' at 478.4 to 500.7 ps, skew 36.8 to 56.4 ps (run 20: up to 127.6). Port registers: mean
  548.7 ps, 539.4 to 560.8 ps, none outside 550 +/- 30 ps (run 20: 309 outside).
- Clock report, flat at FF: fails. Top flops 308.0 to 426.6 ps, skew 118.7 ps (run 20: 151.0);
  ``ring_clk`` skew at most 23.8 ps; port registers mean 381.8 ps, all 1,445 outside 478 +/- 30 ps.
- Flat timing: func SS setup +17.3 ps and hold +20.3 ps; func FF hold +2.0 ps; shift SS and FF
  pass (hold +21.8 and +2.0 ps). It fails on the reduction budget alone: the ``done`` ports of
  slices 3 and 7 use 770.7 and 774.9 ps of their 640 ps.
- Cell shares: hold buffers 10.04% of cell area (824.1 um2; limit under 10%): fails. SLVT 19.01%
  of cells, utilization 82.46%.
- Scan shift: all 106 top chains and the slice's 13 shift their full length.
- Reset X check: passes on the synthesized and the routed netlists of both levels. Clock slew:
  the SDC sets no clock-path slew limit, so there is nothing to measure (8 sessions, all pass).
- ``make -k`` ended with status 2: the clock report, flat timing and cell shares fail, the
  others pass.
- DRC on the SRAM pins (``checks/drc_nested_macros.py``): all 3,401 markers of rule M4.W.3 lie on
  the supply pins of 59 SRAM instances; passes.

What these call for next: the fast corner's spread (branch chains whose delay keeps the trunk's
share at FF, or an agreed fast-corner figure that this tree can meet), a slew repair of the fill
stations' outputs on the routed result, the top grid near the slices' centres, a pipeline or
route for the ``done`` ports of the far slices, and fewer hold buffers.
