Top runs 24 and 25: the third ECO round mends long nets at their drivers
========================================================================

Runs 24 and 25 take run 21's result (the variant ``eco2``) through the third ECO round again on
the clean clone, by ``make -f flow/flow.mk flow-top-eco``: run 24 at commit 19cba75, run 25 at
commit e02fd65 with ``TOP_ECO_VARIANT=eco25`` (so that run 24's layout stayed in place for
its sign-off while run 25 ran), its folders renamed to the variant ``eco`` afterwards. The stamps
of the first two rounds still hold older scripts (``runs/top_run21.rst``), so a later ``make``
runs all three rounds again.

What run 23 called for
----------------------

Run 23 (``runs/top_run22.rst``) read 14 slew misses in sign-off, missed the SS clock report by
1.4 ps, flat hold at FF by 0.2 ps and slice 7's ``ready`` budget. Commit 19cba75 changes the
round (``flow/scripts/top_eco.tcl``):

- Long nets: with ``ECO_LONG_NET_UPSIZE=1`` a net over the 280 ps figure is mended where it
  starts. An inverter, buffer or flip-flop that drives it takes the smallest size of its kind
  with at least twice its drive; nets from tie cells, from the slices' pins and nets with a port
  are left unless they miss the libraries' own limits. No buffer goes half way along a net over
  the slices. The design-wide transition figure that the test sets is lifted to 1e6 ps
  afterwards; run 23 set it back to 320 ps, which gave the slices' pins and the ports a limit
  that no library sets, and the repairs then buffered nets over the slices.
- The ``ready`` lines go to SLVT as the ``done`` lines do (79 cells in all).
- A register branch takes a 22 ps buffer only when it is at least 17 ps early (run 23 gave one
  each to two branches 12.1 and 14.5 ps early, which then set the SS skew).
- The reduction stations' registers are repaired with 8 ps more hold margin
  (``ECO_STATION_HOLD_EXTRA_PS``), as a clock uncertainty on their clock pins that is taken off
  before the constraints are written.
- Resized cells come ahead of the estimator's set-up. Three tries of the round stopped before
  routing: the first judged the slices' pins and the ports against 320 ps and was stopped when it
  began to buffer nine ring nets half way; the second resized drivers after the set-up and
  stopped on EST-0104 in ``insert_buffer``, the third on EST-0104 in ``repair_design``.

Run 24
------

The round at commit 19cba75 (``logs/.../eco/6_0_eco.log``, the flow's extraction)::

    top_eco: before SS setup 17.31 ps, hold 20.27 ps
    top_eco: before FF setup 204.44 ps, hold 8.56 ps
    top_eco: before 8 slew or capacitance violations
    top_eco: 0 delay cells taken out of the register branches, 0 buffers added
    top_eco: 424 hold buffers taken out (30.9 um2), 0 put back
    top_eco: 764 pins over 280 ps: 46 nets at pins of top cells, 709 slice pins
             (worst u_slice4/ring_in_data[6], 6703.0 ps), 9 ports
    top_eco: 46 long nets: 42 drivers upsized, 0 to be buffered beside their driver, 0 half way, 4 left
    top_eco: 79 cells on the slices' done and ready lines in SLVT
    top_eco: split 0 slew or capacitance violations
    top_eco: 257 reduction station registers repaired with 18 ps of hold margin
    top_eco: hold FF setup 204.44 ps, hold 10.02 ps
    top_eco: 145 cells new, moved or resized; 2091 nets to route, 2067 wires taken out
    top_eco: 0 routing violations

The route finished in the round's own session. The flow's extraction of the result, read by the
ECO script's first section alone: setup +15.67 ps at SS, hold +20.45 / +16.75 / +9.98 ps at SS /
TT / FF, and 2 slew misses (``u_fill_station_north1/_297_/Y`` 345.7 ps and
``u_fill_station_south1/_477_/Y`` 342.4 ps), on two fill-station outputs whose nets had been over
280 ps only at slice pins, which this version did not judge.

Sign-off: ``signoff run signoff/spu_top.toml --out build/signoff/spu_top`` on the clean clone,
with the pending rows of commit 2a12074, ended ``SIGNOFF OPEN spu_top (not signed off): 25
passed; open: mutants, drc, electrical, record``:

=================================  =================================================================
check                              run 24
=================================  =================================================================
slack, both modes, SS / TT / FF    30 of 30 items pass (setup +15.7 ps, hold +10.0 ps at FF)
slew                               2 pins over at SS in both modes (the two above, 0.3457 and
                                   0.3424 ns against 0.32); TT and FF pass (run 23: 14 and 9 pins)
ir                                 passes, VSS 1.83% (12.81 mV)
drc                                rule M4.W.3 alone, 3,401 markers
record                             cell area 8184.8 um2 and setup +0.0157 ns differ from run 14's
mutants                            24 of 30, the same six survivors
every other check                  passes
=================================  =================================================================

Own checks (``make -k checks-clock checks-flat checks-shares checks-scan checks-xcheck
checks-slew``, then ``make -f checks/checks.mk checks-drc``, clean clone):

- Clock report at SS passes: top flops 501.2 to 567.7 ps, skew of each slice instance with the
  top's registers 75.8 to 97.2 ps, ``ring_clk`` 36.9 to 56.4 ps, port registers mean 548.5 ps,
  none outside 550 +/- 30 ps. At FF it fails as before: top flops 309.0 to 425.8 ps (116.7 ps),
  port registers mean 381.7 ps against 478.
- Flat timing: setup +15.7 ps at SS, hold +20.5 ps at SS and +4.3 ps at FF (run 23: -0.2 ps);
  every slice port group within its budget (``done`` of slices 3 and 7 at 622.7 and 619.8 ps of
  640; the ``ready`` ports no longer the worst). It fails on the new slew item (below).
- Cell shares: hold buffers 9.71% of cell area (10,897 buffers, 794.5 um2; the cell area fell to
  8,184.8 um2 without run 23's long-net buffers), SLVT 19.29% of cells, utilization 82.45%.
- Scan shift (106 top chains, 13 slice chains), reset X check, clock slew (nothing to measure)
  and the DRC stand-in (all 3,401 markers on the supply pins of 59 SRAM instances) pass.

Slew behind the slices' pins
----------------------------

The slice's Liberty view, written by the flow for the top, sets no transition or capacitance
limit on its pins. The top's repairs and sign-off's slew check of the top, which time the slices
by that view, therefore never judge the slew at a slice's pin. The ECO's 280 ps test of run 24
counted 709 slice pins over the figure, the worst 6,703 ps at ``u_slice4/ring_in_data[6]``. Flat
timing reads the slices' own cells behind those pins with the libraries' limits, and commit
dced408 adds that test to ``checks/flat_timing.tcl``: every pin inside a slice instance is held to
its library's slew limit, in each mode and corner. It failed on run 23's layout (47 pins at SS,
worst 568.3 ps at ``u_slice2/hold14244/A``, behind a fill input) and on run 24's (509 pins at SS
and 388 at FF, worst 6,868.1 ps at ``u_slice4/hold9814/A``):

- The ring from slice 3 (south row, east end) to slice 4 (north row, west end) is one net of
  about 1,000 um between two slice pins (ring_data[38]: 207.8 fF of wire, driven by slice 3's
  ring output). Run 23 had buffered these nine nets half way, which is why its flat test read
  none of them; run 24 left them, as nets that a slice drives.
- The fill nets from fill stations 1 to the far slices (2, 3, 6 and 7) reach the slices'
  fill inputs over 320 ps (148, 132, 86 and 84 pins by the ECO's count at 320 ps), where the
  first cell inside is a hold buffer or an input buffer.

The slice's own sign-off times its inputs with the input transition that its SDC assumes, so
these pins were not judged anywhere before. The view is not changed in these runs: a view with
the libraries' limits on the slice's pins would let the top's placement repairs buffer these nets
from the start, and needs the top to be placed and routed again.

Run 25
------

Commit e02fd65 judges, in the third round, the slices' input pins on nets that top cells drive
against the same 280 ps figure, and such a driver takes up to the slew over 250 ps times its
drive (the largest of its kind at most). A long net that a slice drives, where the way from the
driver to its farthest load along the margins and the strip is over 400 um, is laid again along
that way with a BUFx4f every 100 um, as the scan links are laid in the placement. The round's
log (``logs/.../eco25/6_0_eco.log``, the flow's extraction)::

    top_eco: 764 pins over 280 ps: 403 nets driven by top cells, 108 pins on nets that slices
             drive (worst u_slice4/ring_in_data[6], 6703.0 ps), 9 ports
    top_eco: 403 long nets: 390 drivers upsized, 0 to be buffered beside their driver, 0 half way, 13 left
    top_eco: 9 slice-driven nets laid with 117 repeaters, 51 left
    top_eco: 79 cells on the slices' done and ready lines in SLVT
    top_eco: split 0 slew or capacitance violations
    top_eco: 257 reduction station registers repaired with 18 ps of hold margin
    top_eco: hold FF setup 204.44 ps, hold 10.02 ps
    top_eco: 610 cells new, moved or resized; 4528 nets to route, 4387 wires taken out

Of the 390 drivers, 154 were the BUFx6f that earlier rounds had put half way along fill nets (now
BUFx12), 63 the repairs' BUFx16f repeaters (now BUFx24), and most others the fill stations'
output inverters (82 now INVx13 and 40 INVx11). The 13 nets left are three constant nets (slice 2's
``slice_id``, 1,215 to 1,417 ps at the slice's pins), six nets already driven by a BUFx24 (690.9
to 993.1 ps), two nets from slices and two with ports. The nine laid again are the ring from
slice 3 to slice 4 (about 1,360 um along the south margin, the strip and the north margin, 13
repeaters each). The detailed route stopped on DRT-1231 in its third pass
(``u_fill_pad0/out_data[157]$_DFF_P_/SI``) and went on in a session of its own.

The route finished in its own session with no violation (25,792, 594, 298, 3 and 0 after its
passes), and the six M9 straps were added. The flow's extraction of the result, read by the ECO
script's first section alone: setup +16.51 ps at SS, hold +20.56 / +16.73 / +8.34 ps at SS / TT /
FF, and no slew or capacitance miss.

Sign-off: ``signoff run signoff/spu_top.toml --out build/signoff/spu_top`` on the clean clone,
with the pending rows of commit ae50850 (the slew row removed on the strength of the flow's
extraction), ended ``SIGNOFF OPEN spu_top (not signed off): 26 passed; open: mutants, drc, record``:

=================================  =================================================================
check                              run 25
=================================  =================================================================
slack, both modes, SS / TT / FF    30 of 30 items pass (setup +16.5 ps, hold +8.3 ps at FF)
electrical                         13 of 13 items pass: no slew or capacitance miss (run 24: 2 pins)
ir                                 passes, VSS 1.83% (12.81 mV)
drc                                rule M4.W.3 alone, 3,401 markers, all on the supply pins of 59
                                   SRAM instances (``checks/drc_nested_macros.py`` passes)
record                             cell area 8234.3 um2 and setup +0.0165 ns differ from run 14's
mutants                            24 of 30, the same six survivors
every other check                  passes
=================================  =================================================================

Own checks (the same targets as for run 24, clean clone):

- Clock report at SS: fails by up to 0.8 ps. Top flops 503.2 to 571.4 ps (run 24: 501.2 to
  567.7), slice flops 492.5 to 560.2 ps, SRAM pins 470.6 to 539.6 ps; skew of a slice instance
  with the top's registers 79.4 to 100.8 ps, over 100 ps for slices 3 and 7 (100.8 and 100.3 ps;
  slice 5 reads 100.0 and fails on the unrounded figure); ``ring_clk`` 36.9 to 56.3 ps; port
  registers mean 548.7 ps, none outside 550 +/- 30 ps. At FF: top skew 117.6 ps, port registers
  mean 381.7 ps against 478.
- Flat timing: func setup -9.3 ps at SS (below), hold +20.6 ps at SS and +4.3 ps at FF; shift
  hold +21.8 ps at SS and +4.9 ps at FF; every slice port
  group within its budget (slice 3's fill group at 636.7 ps of 640, on its reset port); slew
  inside the slices over the libraries' limits at 469 pins at SS and 395 at FF (480 in the whole
  design at SS), worst 1,514.9 ps.
- Cell shares: hold buffers 9.65% of cell area (10,897 buffers, 794.5 um2), SLVT 19.25% of
  cells, utilization 82.46%: pass.
- Scan shift (106 top chains, 13 slice chains), reset X check and clock slew (nothing to
  measure) pass.

Against run 24, run 25 closes sign-off's slew check and the ring from slice 3 to slice 4 (flat,
the worst pin inside the slices falls from 6,868 to 1,515 ps), and loses the SS clock report by
0.8 ps and flat setup by 9.3 ps. The flat setup miss is the reset line from fill station south 1
to slice 3: its BUFx24 (``wire33063``, left as the largest of its kind) drives 91.6 fF, and the
slew at slice 3's first cell is 1,324.5 ps, with 439.2 ps on the wire; the slice's view times the
pin with no regard to that slew, so sign-off's slack (with the view) passes. The worst pins inside
the slices are now the first cells behind slice 2's ``slice_id`` pins (1,514.9 ps at
``u_slice2/hold14244/A``; their tie cells stand at the strip's west edge, and the ECO leaves
constant nets alone), slice 3's reset (1,331.8 ps at SS) and the far slices' ``fill_kind``
inputs (about 1,040 ps). What these call for next: repeaters along the margins, as the ring now has, on
top-driven nets whose driver is already the largest, tie cells beside the slices' pins, and a
slice view with the libraries' limits on its pins, so that the top's placement repairs see these
nets from the start.
