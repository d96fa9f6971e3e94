Slice rebuild from a clean checkout
===================================

The slice was built again with ``make`` on a clean clone, first of commit 4750388 and, from its
second ECO round on, of commit e2577bc. It carries the RTL with the packed sequencer arrays and
single FP registers, the grid with an M5 pair over the centre of every macro, and the SLVT clock
tree with a leaf driver for each SRAM clock pin. It is the first slice to sign off.

Stages
------

======================  ===============================================  =========================
stage                   result                                           time
======================  ===============================================  =========================
synthesis               46,377 cells                                     minutes
placement, tree         as committed                                     12 min
detailed route          0 violations                                     2 h 04 min at 8 threads,
                                                                         25.0 GB peak
ECO round 1             11 leaves split, 191 hold buffers, full reroute  about 3 h at 7 threads
                        with 0 violations
ECO round 2             662 hold buffers, full reroute with 0            2 h 10 min at 7 threads
                        violations (13 passes after the first)
Vt swap                 0 pins over the slew limit, 0 drivers swapped    under a minute
views                   WC, TC and BC, one corner a session              under a minute each
======================  ===============================================  =========================

The first session stopped while round 2 was routing, and round 1's three hours would have been
lost, since the ECO was one stage with one stamp. Each round is now a stage of its own. Round 1's
stamp was written afterwards by ``flow/scripts/stage.py`` over the outputs that the same commands
had made, with the same inputs. The change to ``rtl/spu_top.sv`` in between ran slice synthesis
again, and its netlist was byte for byte the one before, so no later stage ran again.

The ECO repairs against the flow's own extraction at every corner, and each full reroute moves
fast-corner hold away from what the repair judged:

=====================  ==================  ==================  ==================
hold, flow's view      SS                  TT                  FF
=====================  ==================  ==================  ==================
first route            +20.8 ps            +9.3 ps             -4.75 ps
round 1 repaired       +19.6 ps            +10.3 ps            +4.0 ps
after its reroute      +3.7 ps             -9.7 ps             -18.9 ps
round 2 repaired       +21.5 ps            +12.4 ps            +6.0 ps
sign-off, final        +21.8 ps            +11.0 ps            +3.0 ps
=====================  ==================  ==================  ==================

Sign-off
--------

``signoff run signoff/spu_slice.toml`` on the result first ended FAIL on three items only: the
pending rows for the rtl comparison and for IR drop no longer had anything failing under them,
and the record's cell area had moved from 8,572 to 8,301 um2 with the new RTL. With the rows taken
out, the run with ``--record`` (``build/signoff/spu_slice``) ended::

    SIGNOFF PASS spu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  =======================  =============================
figure                              limit                    rebuilt slice
==================================  =======================  =============================
setup, func, SS / TT / FF           0                        +34.5 / +130.0 / +177.7 ps
hold, func, SS / TT / FF            0                        +21.8 / +11.0 / +3.0 ps
IR drop, VDD / VSS                  1%                       0.92% / 0.67% (was 1.35%)
rtl registers / macro inputs        all proved               9,984 / 1,711 (was 528 and 125
                                                             unproved)
clock-pin slew at TT                60 ps                    49.9 ps
data slew, worst at FF              0.32 ns                  0.3199 ns
port-register skew, FF              53.3 ps                  18.5 ps
routing, DRC, LVS                   clean                    pass (DRC on 76 of 380 windows)
mutants, all / control              85% / 70%                pass
==================================  =======================  =============================

The worst hold, +3.0 ps at FF, is from ``fill_data[169]`` into its input register, and the
worst data slew is 0.1 ps under its limit. Both pass with little room.

Own checks on the same database (``build/checks_s9``, the slice's part of ``make checks``):

- Clock report at SS: flops 262.4 to 308.4 ps, SRAM clock pins 241.5 to 287.9 ps, skew 66.9 ps;
  at FF 170.6 to 221.4 ps, skew 50.7 ps. The last slice read 295.6 to 370.5 ps at SS.
- Cell shares: hold buffers 6.30% of cell area, SLVT 16.62% of cells, utilization 56.47%.
- Scan shift: all 13 chains shift their full length. Reset X check: pass on the synthesized and
  final netlists. Clock slew: pass in both modes at SS and FF.

Not done here: the top has not been laid out against this slice. Its LEF differs from the one
the top's runs used: the 19 ring pins on the south edge (``ring_in_data``, ``ring_out_data``, their
valid bits and ``ring_rst``) sit about 6 um further east, and two short M6 supply pin segments are
new. The top must be placed again before its sign-off can read this slice.
