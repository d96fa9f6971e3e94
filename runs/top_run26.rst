Top run 26: long nets laid with repeaters, tie cells beside the slices, the latest branches trimmed
==================================================================================================

Run 26 takes run 21's result (the variant ``eco2``) through the third ECO round again on the
clean clone, by ``make -f flow/flow.mk flow-top-eco TOP_ECO_VARIANT=eco26`` at commit 6d206d0,
so that run 25's layout stayed in place while the round ran; its folders were renamed to the
variant ``eco`` afterwards (run 25's to ``eco_run25``). The stamps of the first two rounds still
hold older scripts (``runs/top_run21.rst``), so a later ``make`` runs all three rounds again.

What run 25 called for
----------------------

Run 25 (``runs/top_run24.rst``) ended ``SIGNOFF OPEN`` with slew closed in sign-off, but flat
timing across both levels (``checks/flat_timing.tcl``) read 469 pins inside the slices over their
libraries' slew limit at SS, and setup at -9.3 ps on slice 3's reset line; the own clock report
missed at SS by 0.8 ps. Three scratch sessions on run 25's result, with the flat netlists and
extractions, found why:

- Which nets: of the 469 pins, 359 sit behind ``fill_data`` inputs of slices 2, 3, 6 and 7, 21
  behind ``fill_addr``, 8 behind ``fill_kind``, 41 behind ring inputs and 17 at ring outputs, and
  the rest behind ``rst``, ``ring_rst``, ``scan_en`` and slice 2's three ``slice_id`` inputs. The
  slices' own nets from those pins to their first cells hold about 2 fF each (the slice's
  extraction), so the slew comes from the top's nets.
- Why: the fill nets run 100 to 370 um along the south and north margins from fill stations 1 to
  both slices of their pair. The round had upsized their drivers to INVx13 and BUFx24, whose
  outputs switch in 40 ps, and the far pins still saw 500 to 1,040 ps: the wire's resistance sets
  the slew, not the driver. Slice 3's reset path spends 439 ps in the wire behind a BUFx24 that
  drives 91.6 fF, and the BUFx2 behind the slice pin then takes 205 ps with 1,324 ps at its
  input. The nets between neighbouring slices' ring ports are 206 um long and unbuffered.
- The three ``slice_id`` nets of slice 2 come from tie cells that the placement left at the
  strip's west edge, 570 um away (1,216 to 1,515 ps). The round left constant nets alone.
- Clock: the top's latest register (571.4 ps at SS) sits in the south margin's branch (fill
  stations south 0 and 1, reduction stations 0 to 3), whose mean was 6.9 ps after the agreed
  550 ps, within the 12 ps that the branch balance lets be; the north margin's branch reached
  568.2 ps. Slice 3's earliest SRAM clock pin is at 470.6 ps.

Commit 6d206d0 changes the third round (``flow/scripts/top_eco.tcl``, ``flow/flow.mk``):

- Every net over the 280 ps figure whose way from its driver to its farthest load, along the
  margins' and the strip's middle lines, is longer than 150 um (``ECO_HOP_MIN_UM``) is laid again
  with a BUFx4f every 100 um along that way, from top cells (``ECO_HOP_TOP=1``) as from slices
  (run 25 laid only slice-driven nets over 400 um). Each load takes the driver or the repeater
  nearest to it, and the chain ends at the last repeater that drives a load. The first repeater
  comes 50 to 100 um from the driver, in steps of 10 um from net to net, so that the chains of a
  bus do not pile on one spot. These nets' drivers are no longer upsized.
- A tie cell that drives one slice input alone, more than 50 um away, moves to 2 um outside the
  slice's nearest edge; the legalization finds its site (moved cells are no longer locked for
  it).
- A register branch within 12 ps of its arrival whose latest register is more than 15 ps after
  it (``ECO_BRANCH_LATEST_PS``) loses the largest cell of its delay chain that leaves its mean at
  most 20 ps early, and is not balanced again in that round.

The third round
---------------

The round at commit 6d206d0 (``logs/.../eco3/6_0_eco.log``; the run's folders were named
``eco26`` while it ran, then ``eco``, then ``eco3`` when the fourth round came in), the flow's
extraction::

    top_eco: before SS setup 17.31 ps, hold 20.27 ps
    top_eco: before FF setup 204.44 ps, hold 8.56 ps
    top_eco: branch clock_north, latest register at 566.1 ps, a cell of 18.4 ps out
    top_eco: branch clock_south, latest register at 566.6 ps, a cell of 18.1 ps out
    top_eco: 380 hold buffers taken out (27.7 um2), 0 put back
    top_eco: 764 pins over 280 ps: 403 nets driven by top cells, 108 pins on nets that slices
             drive (worst u_slice4/ring_in_data[6], 6703.0 ps), 9 ports
    top_eco: 403 long nets: 0 drivers upsized, 0 to be buffered beside their driver, 0 half way,
             396 to be laid with repeaters, 7 left
    top_eco: 456 long nets laid with 1108 repeaters (60 slice-driven and 396 top-driven nets taken)
    top_eco: 3 tie cells moved beside the slices
    top_eco: split SS setup 17.31 ps, hold 14.26 ps
    top_eco: hold FF setup 208.36 ps, hold 10.02 ps
    top_eco: 1198 cells new, moved or resized; 5332 nets to route, 4216 wires taken out

The detailed route stopped on DRT-1231 (``u_sp_egress/queue_data[350]$_DFFE_PP_/SI``) after its
second iteration and went on in a session of its own (``6_0_eco_route1.log``) to 0 violations.
The seven nets left are slice 2's three ``slice_id`` nets (their tie cells moved instead), two
slice-driven nets to top cells and two nets whose drivers the round no longer upsizes
(``jac_tready``, ``ring_out_data[0]``), all between 280 and 300 ps.

Own checks on the routed third round (clean clone, ``make -f checks/checks.mk checks-clock
checks-flat``):

- Clock at SS (``checks/clock_report.tcl``): met. The top's registers span 493.3 to 560.1 ps
  (run 25: 503.2 to 571.4), and a slice instance's sinks with them 68.3 to 89.7 ps (run 25:
  up to 100.8). Port registers: mean 547.0 ps, none outside 550 +/- 30 ps. ``ring_clk`` at most
  55.2 ps. At FF it still fails: the top's registers span 116.2 ps (302.1 to 418.4), slices 2
  and 6 with them 122.5 and 122.7 ps, and the port registers' mean is 380.4 ps against 478.
- Flat timing (``checks/flat_timing.tcl``): setup at SS +19.0 ps (run 25: -9.3 ps); slice 3's
  fill group now uses 464.3 ps of its 640 (run 25: 636.7 at its ``rst``). Slew inside the slices:
  4 pins over the limit at SS and at FF (run 25: 469 and 395): slice 3's ``scan_en``
  (462.8 ps, a net with a port, which the round does not lay again) and three fill inputs of
  slice 7 (352.1 to 405.2 ps), whose nets read under 280 ps in the round's estimate.
- Hold fails: -13.0 ps at SS and -8.1 ps at FF, in both modes, on 4 and 5 endpoints: scan links
  and fill data from fill station south 0 into fill pad 0. The trimmed south branch launches
  those paths 18 ps earlier than before, and the round's estimate of the trimmed branch, which
  read +14.3 ps at SS, fell short of the route.

Sign-off of the third round (``signoff run signoff/spu_top.toml --out build/signoff/spu_top
--record``, started before the misses above were known) read the same hold misses in the slack
check (-13.0, -9.1 and -8.1 ps at SS, TT and FF) and one slew miss at SS
(``u_red_station1/out_data[24]$_DFF_P_/D``, 349.6 ps against 320), which fail slack and
electrical; every other check that had run by then passed, as on run 25.

The fourth round
----------------

Commit 1a1dda7 adds a fourth round (``make -f flow/flow.mk flow-top-eco``, variant ``eco``) that
reads the third round's routed result (now the variant ``eco3``) with its extraction and repairs
hold on it, and only what the repairs call for besides: the branch balance is off
(``ECO_BRANCH_BALANCE=0``), the slices' clock pins are left (``ECO_SLICE_PIN_PS=0``,
``ECO_SLICE_RING_PIN_PS=0``), setup is repaired only where it misses, and no net is laid again
or upsized. On the clean clone it ran as ``make -f flow/flow.mk flow-top-eco TOP_ECO3_VARIANT=eco
TOP_ECO_VARIANT=eco4`` while the third round's sign-off read ``eco``; the folders were renamed
afterwards. The round (``logs/.../eco/6_0_eco.log``)::

    top_eco: before SS setup 19.02 ps, hold -12.99 ps
    top_eco: before TT setup 155.19 ps, hold -9.06 ps
    top_eco: before FF setup 207.30 ps, hold -8.13 ps
    top_eco: before clock pin slew at TT 59.97 ps (u_red_station1/out_data[10]$_DFF_P_/CLK), 0 pins over 60 ps
    top_eco: before 1 slew or capacitance violations
    top_eco: round 0, splitting clknet_topeco_0 (BUFx12f_ASAP7_75t_SL, 10 sinks), 60.0 ps at TT
    top_eco: round 0, splitting clknet_topeco_3 (BUFx12f_ASAP7_75t_SL, 10 sinks), 55.9 ps at TT
    top_eco: round 1, splitting clknet_topeco_6 (BUFx12f_ASAP7_75t_SL, 5 sinks), 56.3 ps at TT
    top_eco: round 1, splitting clknet_topeco_7 (BUFx12f_ASAP7_75t_SL, 5 sinks), 58.4 ps at TT
    top_eco: buffering red_data\[56\], 1 of 1 loads
    top_eco: repaired SS setup 19.02 ps, hold -18.93 ps
    top_eco: hold SS setup 19.02 ps, hold 10.38 ps
    top_eco: hold FF setup 207.46 ps, hold 10.08 ps
    top_eco: 49 cells new, moved or resized; 516 nets to route, 467 wires taken out

The flow's extraction read the same hold misses as flat timing and sign-off. Four clock leaves
of the reduction stations, at 55.9 to 60.0 ps of clock-pin slew at TT (the limit is 60), were
split by the round's leaf rule, which cost 6 ps of hold before the repair; the slew miss at
reduction station 1 got a buffer half way; repair_design put 13 buffers on 17 nets (its 15%
slew margin) and the hold repair 31 hold buffers. The detailed route stopped on DRT-1231
(``u_fill_pad0/out_data[157]$_DFF_P_/SI``) after its first iteration and went on in a session
of its own to 0 violations.

Own checks on the fourth round (clean clone, ``make -f checks/checks.mk checks-clock
checks-flat``, then ``checks-shares checks-scan checks-xcheck checks-slew`` and ``checks-drc``):

- Clock at SS: fails by 0.8 ps again. The top's registers span 493.2 to 568.6 ps (third round:
  493.3 to 560.1), so slices 3 and 7 with them read 100.8 and 100.3 ps (the others 78.5 to 88.9).
  The port registers' mean moved from 547.0 to 555.5 ps (none outside 550 +/- 30 ps), and the
  top's ``ring_clk`` registers from 449.5 to 480.6 ps. The round changed no branch and no trunk
  cell; which of its edits or rerouted nets moved the clock was not read. At FF the top's
  registers span 120.3 ps (302.0 to 422.4) and the port registers' mean is 388.5 ps against 478.
- Flat timing: setup at SS +19.0 ps; hold at SS +1.9 ps in func and +13.3 ps in shift; at FF
  hold -3.9 ps in func (total -7.1 ps), on two paths from reduction stations 1 and 5 into the
  reduction tree. Slew inside the slices: the same 4 pins as the third round at SS and at FF.
  Every slice port budget is met.
- In shift mode, flat hold is +13.3 ps at SS and +4.9 ps at FF, and slew the same 4 pins.
- Hold buffers 9.60% of the top's cell area (798.8 um2; run 25: 9.65%), SLVT 18.90% of cells,
  utilization 82.49%: met. Scan shift (106 top chains, 13 a slice), the four-state reset check,
  clock-pin slew at every corner and mode: pass.

Sign-off of the fourth round
----------------------------

``signoff run signoff/spu_top.toml --out build/signoff/spu_top --record`` on the clean clone,
with the pending file of commit b931dab (its record row removed, since this run writes the
record)::

    SIGNOFF FAIL spu_top (not signed off): 24 passed; failed: slack, electrical; open: mutants, drc;
    not applicable: lock, frozen, antenna, rebuilt, faults, record

- slack: setup passes at every corner and mode; hold misses at FF by 3.9 and 3.3 ps
  (``u_red_station5/out_data[11]`` into ``u_reduce_tree/operand[171]``, ``u_red_station1/out_data[11]``
  into ``operand[43]``), in both modes; SS +1.9 ps, TT +2.4 ps.
- electrical: slew at ``u_fill_station_south0/out_data[95]$_DFF_P_/D``, 347.7 / 339.8 / 336.5 ps
  at SS / TT / FF against 320, in both modes (6 of 13 items); the third round's one miss, at
  reduction station 1, was mended by the fourth round's buffer.
- ir: VSS 12.8 mV (1.83%), as run 25.
- drc: rule M4.W.3 only, 3,348 markers, all on M4 supply pin shapes of 58 SRAM instances in the
  slices (``checks/drc_nested_macros.py``: PASS; run 25: 3,401 on 59); every other rule passes.
- mutants: 24 of 30 (80%), the same six survivors; the report sets 20 and 23 aside.
- record: written by this run (``runs/signoff.csv``, spu_top rows; generated by the sign-off
  command).

The slack and electrical misses were put on the pending list with these figures after the run
(commit of this record); mutants and drc were on it already.

What is next
------------

- Hold at FF on the two reduction-station paths and the slew at fill station south 0: a fifth
  round of the same hold-only kind would see both in the flow's extraction (the fourth round's
  estimate read +10.1 ps at FF before its route).
- The clock: find which of the fourth round's edits or rerouted nets moved the top's registers
  8.5 ps later, keep the clock nets' wires in a hold-only round, or trim the latest branches
  there too.
- The 4 slew pins inside the slices: nets with a port (``scan_en``) laid with repeaters too, and
  a per-pin figure at the slices' pins.
