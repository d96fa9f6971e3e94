Slice: first route, GDS and sign-off
====================================

The slice of commit 6f10750 (RTL) was taken from clock tree attempt a4 (scripts of commit
e9d7f47, see ``slice_tree_attempts.rst``) through global routing, detailed routing to M6,
fill, the final report and the GDS merge, with the stock ORFS steps at 8 threads. The tree
and placement are those of attempt a4, unchanged.

Global route
------------

No overflow on any layer, so detailed routing was started.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640606        206511           32.24%             0 /  0 /  0
    M3              865842        301346           34.80%             0 /  0 /  0
    M4              665907        189259           28.42%             0 /  0 /  0
    M5              758927        141426           18.63%             0 /  0 /  0
    M6              591713        118511           20.03%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 658278 um
    [INFO RSZ-0046] Found 907 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 931 hold buffers.
    worst slack max 0.11

The repair after global routing met setup (+0.11 ps, TNS 0) and hold with a 5 ps margin,
at the cost of 931 more hold buffers. The step took 11 minutes.

Detailed route
--------------

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 557197 um.
    Took 6132 seconds: detailed_route ... -droute_end_iter 64

Nine iterations, 1 h 42 min at 8 threads and a peak of 25.6 GB. Fill, extraction
(57,908 nets) and the GDS merge took 8 minutes more. The picture is ``spu_slice_routed.png``.

Sign-off
--------

``signoff run signoff/spu_slice.toml`` on the routed slice, whole, both modes, SS, TT and FF
(build/signoff/spu_slice). Passed: lock, design, bench, coverage (100% lines and branches),
mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing (0
violations), power, drc, lvs (metal traced to the pins, the kit has no LVS deck), corners,
parasitics, sdc, constrained, exceptions. Failed, each listed in ``signoff/pending``:

===============================  =====================  ==========================================
item                             figure                 limit
===============================  =====================  ==========================================
slack hold/func/FF, shift/FF     -2.4 ps, 4 endpoints   0 (fill_data inputs into u_fill)
clocks slew/func/TT, shift/TT    101 ps on 41 pins      60 ps
electrical slew, SS              366 ps on 10 pins      320 ps
ir drop/VDD, VSS                 1.35%                  1% (the slice's share)
rtl registers, macros            528 and 125 points     all proved (see below)
record                           no row yet             a committed runs/signoff.csv
===============================  =====================  ==========================================

The first whole run also failed gatesim, structure and crossings. Gatesim failed from random
starts at the first clock edge in the top's egress latency assertion, whose own registers
power up at random before the synchronized reset comes through. The check now waits for a
reset (commit f4c4d33). Structure named the 50 fill_data bits that no record uses, and
crossings the status handshake and the static slice_id. These are now listed with reasons, and
all three checks passed in the second whole run.

The rtl check fails because synthesis folded four sequencer pointers into the read ports of
small register arrays and rebuilt them as unnamed flops. The comparison takes those as free,
so p1_pointer[3:0], p1_index_pending and u_index's ce_in differ. A 24-cycle bounded model
check of the sequencer against its synthesized module found no output difference. It is a
bounded check, not a proof, and the other unproved points (registers merged or renamed) were
not studied one by one.

Figures
-------

=====================================  =====================================================
figure                                 value
=====================================  =====================================================
setup slack, func SS / TT / FF         +34.3 / +131.5 / +183.6 ps
hold slack, func SS / TT / FF          +18.3 / +5.3 / -2.4 ps
clk mean arrival at SS (signoff)       304 ps
port register skew at SS               30.6 ps (limit 53.3)
cells, placed                          56,499 (8,519 um2), utilization 57.1%
power, workload at TT                  76.4 mW, of which the macros 63.5 mW
wire length                            557,198 um, 688,225 vias
=====================================  =====================================================

Own checks on the routed slice (``checks/``, 3 threads each, extracted SPEF):

=====================================  =====================================================
check                                  result
=====================================  =====================================================
clock report, SS                       clk flops 295.4 to 377.8 ps, SRAM pins 314.4 to
                                       371.1 ps, skew 82.3 ps; ring_clk 140.6 to 142.1 ps
cell shares                            hold buffers 7.25% of cell area, SLVT 14.0% of cells,
                                       utilization 57.1%, all PASS
scan shift                             13 chains shift their full length (51, 826, 825 x 11)
reset X-check                          PASS on the synthesized and the final netlist
clock slew                             the SDC sets no clock-path slew limit, nothing measured
=====================================  =====================================================

The slice misses its own plan budgets (300 ps insertion, 60 ps skew). The 600 ps and 100 ps
limits over both levels can only be judged with the top's tree, which is not built yet.
