Top run 18: detailed route and the ECO with a partial reroute
=============================================================

Run 18 (``runs/top_trunk_eco.rst``) was routed in detail and given the ECO stage, which now
routes again only the nets whose pins it changed and those of their neighbours. Before the ECO,
the rebuilt slice (``runs/slice_rebuild.rst``) replaced the old one in the timing views. The top
itself was placed, and its tree balanced, against the old slice's abstract and views, so this is
a trial of the ECO and not a candidate for sign-off. Its figures before the ECO are not those of
a top built against the rebuilt slice.

Detailed route
--------------

The first try, at 8 threads, was killed for memory at its third pass while the slice's whole
sign-off ran beside it. Alone at 12 threads it took 28 minutes (peak 23.3 GB) and ended with 0
violations (15,686 after the first pass, 2,282 after the second).

ECO
---

The flow's own extraction of the routed run, read with the rebuilt slice's views::

    top_eco: before SS setup -19.61 ps, hold -59.23 ps
    top_eco: before TT setup 107.54 ps, hold -44.14 ps
    top_eco: before FF setup 157.89 ps, hold -38.34 ps
    top_eco: before clock pin slew at TT 114.50 ps (u_reduce_tree/u_add_final/sum[16]$_SDFF_PP0_/CLK), 30 pins over 60 ps
    top_eco: before 377 slew or capacitance violations

The ECO split 8 clock leaves, buffered 322 long nets, and repaired slew and capacitance, setup
(58 endpoints, to +25.8 ps at SS) and hold (6,346 endpoints within the 20 ps margin, 4,876 hold
buffers). Hold repair took setup at SS back to +4.0 ps. In all 7,376 cells were new, moved or
resized, and 42,312 of the nets were routed again (35,023 wires taken out). Detailed routing took 30 minutes at 12 threads (peak 27.5 GB): 44,071 violations
after the first pass, 5 after the fifth and 0 after the seventh. The DRT-0206 stop of the first partial try did not recur.

One split left a gated leaf in the strip at 89.4 ps. The committed ECO splits leaves again, up to
three rounds: on run 18's routed database, before any other edit, the same leaf went to 66.9 and
then 54.0 ps, with no clock pin over 60 ps. That version has not been routed.

Sign-off
--------

``signoff run --only parasitics,slack,clocks,electrical`` (``build/signoff/spu_top_r18eco``),
against run 14 after the first ECO, which routed the whole top again:

====================================  ========================  ==============================
figure                                run 14, full reroute      run 18, partial reroute
====================================  ========================  ==============================
setup, func SS                        -28.0 ps (60 endpoints)   -14.6 ps (56, ``sp_tready``
                                                                inputs); TT and FF pass
hold, func SS / TT / FF               met / met / -24.6 ps      -1.9 ps (1) / +12.3 ps /
                                                                -20.1 ps (74)
slew at SS, pins over                 88                        57
capacitance, pins over                1                         2
clock-pin slew at TT                  met                       73.6 ps, 14 pins
port-register skew, FF                54.3 ps, 1 register       55.5 ps, 4 registers
====================================  ========================  ==============================

What the reports show:

- Setup and slew moved from the repaired figures by about 19 ps and 57 pins. The nets that the
  ECO made or changed were judged by placement estimates and then routed. The worst slew pins
  are again outputs of fill stations 1 (``u_fill_station_north1/_431_/Y``, 0.468 ns).
- The worst hold miss at FF is inside the adder tree
  (``g_pair[0].u_add/exp_big_q[2]`` to ``sum[25]``). Its capture register hangs on a leaf of the
  clock gate copy for band 1, whose driver ``clkbuf_leaf_9`` shows a 118 ps delay at FF, so the
  two registers are 131 ps apart in clock arrival. The same band's leaves carry the clock-pin
  slew misses. The band's first buffer feeds two branches 68 um apart, where the other bands'
  branches lie within 27 um.

Two things follow. The ECO needs a second round on its own routed result, as the slice's has,
so that what it added is judged by extraction; the flow now runs one, and it has not been routed
yet. And the strip's gate copies need bands cut by place as well as by count, which is not done.
The own checks were not run on this database.

The flow's extraction of the ECO's result read the same misses as sign-off: setup -8.5 ps at SS
(sign-off -14.6 ps), hold -1.9 ps at SS and -20.1 ps at FF, clock-pin slew 73.6 ps with 14 pins
over, and 59 slew or capacitance misses (sign-off 57 and 2). A trial of the second round on it
first stopped in its long-net buffering on EST-0104, because the leaf splits had made nets after
the estimator was set up; the estimator is now set up again after the splits. The trial of the
committed second round (10 ps hold and 15 ps setup margins), stopped before routing, then read::

    top_eco: hold SS setup 15.66 ps, hold 16.94 ps
    top_eco: hold TT setup 126.96 ps, hold 18.47 ps
    top_eco: hold FF setup 170.80 ps, hold 10.12 ps
    top_eco: hold clock pin slew at TT 53.31 ps (u_reduce_tree/u_add_final/sum[31]$_SDFF_PP0_/CLK), 0 pins over 60 ps
    top_eco: hold 0 slew or capacitance violations
    top_eco: 499 cells new, moved or resized; 7516 nets to route, 7074 wires taken out

It changes 499 cells against the first round's 7,376. Its make target (``flow-top-eco``) then
ran on run 18 in full: the global route of its 7,516 nets took 27 seconds, and detailed routing
stopped at the start of its first pass::

    [ERROR DRT-1231] Pin u_reduce_tree/g_quad\[1\].u_add/mant_big_q\[1\]$_DFF_P_/SE does not have access point

This is the stop that the slice's partial reroutes met, on a pin of a kept cell. The ECO now
routes the whole top again when a partial route stops; that fallback has not been run.
