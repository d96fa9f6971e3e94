Top run 27: make signoff to its end on the signed-off slice
============================================================

Run 27 is the top's layout that ``make signoff`` built on a clean clone of commit 661c081
(the RTL of 6a940a7) on the slice that signs off there, with the stream ports timed against
the neighbours' clock (``constraints/spu_top.sdc``, Neighbours' clock) and the ECO's arrival
targets: the register branches at 560 ps, the stream port registers' branches at 585 ps and the
slices' clock pins at 275 ps at SS. Its stages up to the top's finish and first ECO round are
in ``slice_four_pair_build.rst`` (Build at 661c081 on another new machine). ``make signoff``
was started there at 06:44 on 2027-01-01; a stop ended it in the second ECO round, and it was
started again at 12:22 on the same clone and machine, where it found every stage up to the
first round up to date and went on from the second round's beginning.

The ECO rounds
--------------

Each round's log (``logs/asap7/spu_top/VARIANT/6_0_eco.log``) gives its input, as the round
reads it with the flow's extraction before its repairs ("before"), and its estimate after the
hold repair. Slack is setup / hold in ps at SS, TT and FF.

==========  ==========================  ==========================  ===========================
round       before (routed input)       estimate after repair       changes, route
==========  ==========================  ==========================  ===========================
first       SS -80.3 / -59.8,           SS +0.9 / +30.3,            7,779 cells new, moved or
(eco1)      TT +38.3 / -55.5,           TT +92.1 / +23.1,           resized; 43,587 nets
            FF +84.7 / -58.5;           FF +129.0 / +11.3           routed, 0 violations;
            435 slew or capacitance                                 done 07:43
            misses, clock-pin slew
            73.3 ps (16 pins over 60)
second      SS -51.0 / +24.1,           SS +15.3 / +29.5,           286 cells; 4,837 nets,
(eco2)      TT +72.5 / +19.6,           TT +92.1 / +17.5,           0 violations; done 13:08
            FF +109.7 / -5.4; 68        FF +126.7 / +10.3
            misses, clock-pin slew
            67.6 ps (6 pins over 60)
third       SS -18.0 / +26.8,           SS +15.0 / +23.5,           1,090 cells; 439 long nets
(eco3)      TT +91.0 / +15.3,           TT +91.8 / +18.0,           laid with 1,031 repeaters,
            FF +124.5 / +3.5; 14        FF +125.4 / +9.0            215 hold buffers out, 3
            misses, clock-pin slew                                  tie cells moved; 5,713
            48.1 ps                                                 nets, 0 violations; done
                                                                    13:43
fourth      SS +7.7 / +8.7,             SS +7.7 / +18.9,            66 cells; 1,264 nets, 0
(eco)       TT +79.6 / +3.9,            TT +79.6 / +15.8,           violations; done 14:17
            FF +113.3 / -9.4; no        FF +113.3 / +8.2
            miss, clock-pin slew
            50.0 ps
==========  ==========================  ==========================  ===========================

The clock, as the rounds read it at SS: the slices' clock pins at 271.5 to 278.0 ps after the
second round (targets 275 ps; 247.2 to 278.5 ps before it), their ring clock pins at 354.3 to
374.2 ps; the 36 register branches' means at 500.7 to 590.9 ps before the fourth round (560
and 585 ps wanted). At FF, the fourth round's log gives, on its input, the branches' means at 292.3 ps (fill
pad 1) to 391.8 ps (north margin), and those of the 16 branches that hold the 1,445 stream port
registers (the strip's bands 1 to 10 and the stream egress's six) at 359.4 to 382.4 ps, below
the 390 to 450 ps window that the clock report holds them to (see below): the ECO balances the branches at SS only.

The top's views (``make -f flow/flow.mk build-top-views``, a stage of ``make signoff``) were
written at 14:17 from the fourth round's database, one corner a session, for both modes.

``make signoff`` on the clone to its end
----------------------------------------

After the views, ``make signoff`` on the clone (the clone was at commit 1db6543 by then, which
adds the stream-port figures to ``checks/flat_timing.tcl`` and changes nothing that the build
reads) ran ``signoff run`` on both levels and the own checks, and ended at 16:00 with::

    SIGNOFF PASS spu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    goals, faults
    SIGNOFF FAIL spu_top (not signed off): 25 passed; failed: slack, electrical; open: mutants,
    drc; not applicable: lock, frozen, antenna, rebuilt, faults
    checks-clock: failed: flat_SS flat_FF
    checks-flat: failed: func_SS func_FF shift_SS shift_FF
    signoff: failed: spu_top checks
    make: *** [Makefile:105: signoff] Error 1

so make's own exit status was 2, after both sign-off runs and every own check had run. Of the
top's failures, ``electrical`` was only the six pending rows for run 26's slew miss, under which
nothing failed any more (slew and capacitance pass at every pin). ``slack`` was hold: -8.8 ps at
FF and -1.9 ps at TT, from ``u_red_station1/out_data[2]`` into ``u_reduce_tree/operand[34]`` (2
endpoints at FF, 1 at TT); hold at SS +2.6 ps, setup +4.8 / +169.8 / +146.6 ps at SS / TT / FF.
``drc`` was rule M4.W.3 alone (3,336 markers, all on SRAM supply pins of 57 SRAM instances
in the slices, as ``checks/drc_nested_macros.py`` read them); ``mutants`` 24 of 30.

The own checks on that result: the clock report failed at SS (the top's registers at 492.1 to
592.4 ps, skew 100.3 ps among them and 105.8 to 112.2 ps with each slice instance, whose clock
pins read 242.6 to 247.3 ps flat; 179 of the 1,445 port registers outside 570 to 630 ps, at 563.5
to 592.4 ps, mean 579.5 ps) and at FF (skew 133.3 ps; 193 port registers outside 390 to 450 ps);
flat timing failed on hold at SS in func (-6.8 ps from ``jac_tlast`` into
``u_jac_ingress/in_last``, a stream port), with setup +7.9 ps, and on slew at 6 pins inside the
slices; the hold-buffer share of the top was 10.21% of cell area (limit under 10%); SLVT 18.97%,
utilization 82.50%, every scan chain of both levels shifted, the reset X check passed on both
levels' synthesized and final netlists, and the nested-macro DRC check passed. The stage
timings: the second round done at 13:08, the third at 13:43, the fourth at 14:17, the views
at 14:17, the slice's sign-off 14:17 to 14:31, the top's 14:31 to 15:12 (drc 2,437 s).

The hold miss
-------------

A timing session of the fourth round's result with the flow's extraction (FF alone, and SS, TT
and FF together) read the same -8.80 ps as sign-off. The same path on the third round's routed
result read +10.4 ps: the net from the station's inverter ``u_red_station1/_65_`` to the tree's
register took 42.8 ps there and 17.8 ps after the fourth round, whose edits did not touch it
(no cell on the path changed). The round's route lays again the nets of cells within 2 um of an
edit, for pin access, and the router moves others; its estimate before the route keeps their
old parasitics. Commit d4e4eb8 adds a fifth round that repeats the fourth (hold alone, the
same settings) on the fourth's routed and extracted result (variant ``eco5``), and points the
views, the hand-off, sign-off and the own checks at it.

The fifth round (``logs/asap7/spu_top/eco5/6_0_eco.log``), run by the new stage's command from
the main checkout (``make -f flow/flow.mk flow-top-eco5`` under ``stage.py``, 15:01 to 15:38)
while the clone's sign-off still read the fourth round::

    top_eco: before SS setup 6.88 ps, hold 2.60 ps
    top_eco: before TT setup 88.00 ps, hold -1.94 ps
    top_eco: before FF setup 122.47 ps, hold -8.80 ps
    top_eco: hold SS setup 6.88 ps, hold 18.47 ps
    top_eco: hold TT setup 88.00 ps, hold 15.41 ps
    top_eco: hold FF setup 122.47 ps, hold 9.50 ps
    top_eco: 14 cells new, moved or resized; 420 nets to route, 406 wires taken out
    top_eco: 0 routing violations

A timing session of its routed and extracted result read hold +20.48 / +17.14 / +8.70 ps and
setup +7.38 / +94.95 / +131.24 ps at SS / TT / FF.

Hand-off
--------

``make -f flow/flow.mk handoff`` on the main checkout at commit 0f4ed43 (16:49, after the views of
the fifth round had been written at 16:02 to 16:06 by ``make signoff``) found its 20 stages up to
date and wrote ``build/handoff/``, exit status 0::

    build/handoff/spu_slice: slice_budget.tcl spu_slice.gds spu_slice.lef spu_slice.sdc
      spu_slice.spef spu_slice.v spu_slice_BC.lib spu_slice_TC.lib spu_slice_WC.lib
    build/handoff/spu_top: spu_top.gds (208,722,970 bytes) spu_top.lef spu_top.spef spu_top.v
      spu_top_BC.lib spu_top_TC.lib spu_top_WC.lib spu_top_func_BC.sdc spu_top_func_TC.sdc
      spu_top_func_WC.sdc spu_top_shift_BC.sdc spu_top_shift_TC.sdc spu_top_shift_WC.sdc

The views were written from the fifth round's database and extraction, one corner a session;
what the top's Liberty views read against flat timing was not compared.

Own checks of the fifth round
-----------------------------

Run from the main checkout at commit 0f4ed43 as ``make -k -f checks/checks.mk checks-clock
checks-flat checks-shares checks-scan checks-xcheck checks-slew CHECKS_OUT=build/checks_eco5``
(15:42 to 17:01, beside the sign-off runs; ``checks-drc`` needs the top's sign-off drc and was
run after it, see below). Clock report, flat at SS::

    clk       top       all       7030     490.8     591.9     555.0     101.1
    FAIL: clk top skew 101.1 ps exceeds 100 ps
    clk       u_slice0  all      16934     482.6     591.9     532.1     109.4
    ... u_slice1 to u_slice7: 106.3, 106.9, 109.4, 109.4, 105.6, 106.6, 109.2 ps
    clk       u_slice0  clock pin arrival 243.8 ps   (all eight: 243.8 to 246.9 ps)
    port registers: 1445 on clk, arrival min 563.1 max 591.9 mean 579.1 ps
    port registers: target 600.0 ps, window 30 ps, 200 outside

and at FF::

    clk       top       all       7030     309.8     443.2     386.6     133.5
    port registers: 1445 on clk, arrival min 382.8 max 411.7 mean 396.5 ps
    port registers: target 420.0 ps, window 30 ps, 197 outside

The slices' SRAM clock pins read 482.5 to 515.4 ps at SS, ring_clk skew 62.1 to 84.5 ps. Flat
timing (both netlists, both extractions, one mode and corner a session)::

    setup func SS: worst slack 7.1 ps        hold func SS: worst slack -6.7 ps
    hold func FF: worst slack 2.6 ps
    setup shift SS: worst slack 4029.1 ps    hold shift SS: worst slack -9.4 ps
    hold shift FF: worst slack -0.1 ps, total negative slack -0.3 ps
    stream ports setup from func SS: worst slack 7.1 ps, sp_tready -> u_sp_egress/sp_tdata[65]
    stream ports setup to func SS: worst slack 105.1 ps, u_top_ctrl/jac_tready -> jac_tready
    stream ports hold from func SS: worst slack -6.7 ps, jac_tlast -> u_jac_ingress/in_last
    stream ports hold to func SS: worst slack 125.4 ps
    stream ports hold from func FF: worst slack 3.7 ps, jac_tdata[108] -> u_jac_ingress/in_data[108]
    stream ports hold to func FF: worst slack 36.9 ps
    stream ports hold from shift SS: worst slack -9.4 ps, jac_tlast -> u_jac_ingress/in_last
    stream ports hold from shift FF: worst slack -0.1 ps, jac_tdata[108] -> u_jac_ingress/in_data[108]
    slew func SS: 6 pins over their limit inside the slices, worst u_slice7/hold8959/A 400.1 ps
    slew func FF: 2 pins, worst u_slice7/hold8959/A 370.1 ps

Every slice port group kept within its budget (in func at SS the least margin is 53.7 ps, slice
3's ``ready``).
Sign-off reads +23.5 ps at SS on the ``jac_tlast`` path and +8.2 ps at FF on the
``jac_tdata[108]`` path: its SDC sets the stream inputs' delays from the clock pin of a register
at the mean arrival of the registers it sees (``u_reduce_tree/g_pair[2].u_add/a_q[24]`` in
sign-off), and flat timing sees the slices' registers too. Cell shares: the slice 6.51% hold
buffers, 17.09% SLVT, 56.70% utilization (pass); the top 10.22% hold buffers (11,739 cells,
856.0 um2: FAIL, limit under 10%), 18.97% SLVT, 82.50% utilization. Scan: 13 slice chains and
106 top chains shift their full length. The reset X check passes on both levels' synthesized
and final netlists. Clock-path slew: the SDC sets no limit, so nothing is measured (pass).

Sign-off of the fifth round
---------------------------

``make signoff`` on the main checkout at commit 0f4ed43 (started 16:01, once the clone's run and
the fifth round had ended; the build directory is the clone's) found every stage up to date
through the fifth round, wrote the top's views from it (16:02 to 16:06), and ran::

    SIGNOFF PASS spu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults
    SIGNOFF OPEN spu_top (not signed off): 28 passed; open: mutants, drc; not applicable:
    frozen, antenna, rebuilt, faults

(the slice 16:06 to 16:29, the top 16:29 to 17:13, its drc 2,654 s), then the own checks, and
ended at 18:03 with ``signoff: failed: checks`` (make's status 2). Its own checks gave the figures of
the section on the fifth round's own checks above, and its nested-macro DRC check passed on its
drc (3,336 markers on 57 SRAM instances). The top's figures from its
report: setup +4.3 / +176.5 / +156.1 ps in func and +4,024.7 / +4,193.7 / +4,173.3 ps in shift,
hold +20.5 / +17.1 / +8.2 ps in both modes, at SS / TT / FF; clock-pin slew 45.6 ps; port skew
52.6 ps; IR drop 1.83% (12.8 mV, VSS); 0 router violations; 1,139,587 um of wire; 82.50%
utilization; power 641.6 mW. The worst setup at SS is from the stream input ``sp_tready`` into
the stream egress (+4.3 ps), the worst hold at FF from ``jac_tdata[108]`` into the jacobian
ingress (+8.2 ps), and at SS the ``jac_tlast`` path reads +23.5 ps. DRC: rule M4.W.3 alone,
3,336 markers, all on SRAM supply pins of 57 SRAM instances in the slices
(``checks/drc_nested_macros.py`` on this run's drc, PASS). Mutants: 24 of 30, control 18 of 20,
the same six survivors.

A run of ``signoff run signoff/spu_top.toml --record`` beside it (from 15:41, ``-j 6``) was
stopped by the kernel's out-of-memory killer at 16:46, in its drc, while both top sign-offs and
the own checks ran; its items up to the mutants had passed or been open as above. It was
started again at 17:18 (``-j 10``) and ended at 18:09 with ``SIGNOFF OPEN spu_top (not signed
off): 27 passed; open: mutants, drc`` and the figures of the run above, which it wrote to
``runs/signoff.csv``.
