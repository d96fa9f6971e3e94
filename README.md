# Beaufort-SPU

Beaufort-SPU is the Schur complement product unit of a visual SLAM back-end chip. It computes S*p
for the preconditioned conjugate-gradient solve of the reduced camera system in sliding-window
bundle adjustment, without forming S. A window holds up to 64 cameras, 512 points and 2,048
observations. Eight hardened slices (`spu_slice`, instances `u_slice0` to `u_slice7`) each hold
their points' Jacobians in twelve SRAM macros and run both passes of the product, and the top
(`spu_top`) deals points to the slices, broadcasts p and sums the partial results in an FP32 adder
tree. The target is ASAP7 at 937.5 MHz.

![routed slice](runs/spu_slice_routed.png) ![routed top](runs/spu_top_routed.png)

The specification is in `doc/plan.rst` (algorithm, micro-architecture, floorplan, clocking, sizes)
and `doc/interface.rst` (ports, records, registers, resets). `doc/design_review.rst` keeps the
review findings and the test or run that covers each.

## Targets and results

Figures name the run or commit that produced them. The slice signs off: SIGNOFF PASS on its
layout at commit 6a940a7, the present RTL, and again, with the same figures, on a build of commit
661c081 on another machine and at commit 0f4ed43 (`runs/slice_four_pair_build.rst`,
`runs/top_run27.rst`). The top does not. Its layout of record is run 27 (`runs/top_run27.rst`):
the top laid out by `make signoff` on that slice, with the stream ports timed against the
neighbours' clock, to its fifth ECO round (commit d4e4eb8). Its sign-off at commit 0f4ed43 (in `make signoff`, and with `--record`,
which wrote `runs/signoff.csv`) ends SIGNOFF OPEN: slack, slew, capacitance, IR drop, routing and LVS pass, and the two open items are
the mutant score and DRC rule M4.W.3 (a `tool:` row). The own checks fail on the clock report at
SS and FF, on flat timing (hold at stream inputs, slew inside slice 7) and on the top's
hold-buffer share; each miss is in `signoff/pending` with its figure and in the table below.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs bit-exact against the model | all pass | all pass, both levels | sign-off bench, routed slice run (`runs/slice_first_route.rst`) |
| cycles per observation x multipliers | at most 40.5 | on eight full windows of 2 to 8 observations a point (from the `p_tlast` transfer to the first `sp_tvalid`, over the busiest slice's observations): 19.99 to 20.05 x 2 = 39.98 to 40.11 at MULTIPLIERS = 2, the delivered setting; 39.35 to 39.42 at 3; 39.98 to 40.22 at 4 (at most 40.38 on 128 further random windows in scratch runs, `runs/slice_schedule.rst`) | bench `workload`, `signoff run --only bench` (MULTIPLIERS = 2); `make function-rates` for 2, 3 and 4 |
| rate formula, five point shapes | within 15% | MULTIPLIERS = 4: 1.139, 1.082, 1.054, 1.104 times the formula for 64 points of 1, 64 of 2, 32 of 8 and 8 of 32 a slice; one point of 256 takes 1.585 times (outside what the formula covers, see the interface note). MULTIPLIERS = 3: 1.094, 1.052, 1.031, 1.038, and 1.116. MULTIPLIERS = 2: 1.141, 1.107, 1.058, 1.067, and 1.073 | `make function-rates` (bench `rates`) |
| slice cells (plan about 26,000) | nearest with MULTIPLIERS 2 to 4 | 46,945 at 2 (46,377 before the four-pair tail shares; 53,254 at 3) | sign-off size, slice build at 6a940a7; `runs/slice_sizing.rst` |
| slice setup, SS / TT / FF | 0 | +32.2 / +140.9 / +186.6 ps | sign-off slack, slice build at 6a940a7 after its two ECO rounds (`runs/slice_four_pair_build.rst`, `build/signoff/spu_slice` on the clean clone) |
| slice hold, SS / TT / FF | 0 | +20.8 / +11.2 / +2.7 ps | sign-off slack, same run |
| slice routing, DRC, LVS | clean | 0 router violations, drc (76 of 380 windows) and lvs pass | sign-off, same run |
| slice IR drop | 1% (slice share) | 0.69% VDD, 0.69% VSS | sign-off ir, same run |
| slice clock-pin slew at TT, data slew | 60 ps, Liberty limits | 52.5 ps, data slew pass (worst 300.2 ps against 320, at SS) | sign-off clocks and electrical, same run |
| slice insertion, skew (plan 300 ps, 60 ps) | 600 ps, 100 ps over both levels | flops 247.2 to 319.7 ps, SRAM pins 237.1 to 265.7 ps, skew 82.5 ps at SS; 69.8 ps at FF (slice alone) | `checks/clock_report.tcl` on the slice build at 6a940a7 |
| hold buffers, SLVT, utilization | under 10%, at most 28% | 6.51%, 17.09%, 56.70% | `checks/cell_shares.tcl`, same build |
| mutants, all modules / control | 85% / 70% | top 80% / 90% (open: the same six survivors as every run since run 21), slice 86.7% / 95% | `signoff run --only mutants`, each level, at commit b2d7c2c, in the CI trial at fb1ed47 and in `make function-slice` and `make function-top` at 6a940a7 |
| line and branch coverage | 90% | slice 99.56% / 99.69%, top 99.70% / 99.80%: the one branch not reached is the sequencer's step over an index at which a pair has no chain of a kind (`spu_slice_seq.sv`, stream pointers), which only the rotations of four pairs use, while the sign-off bench runs MULTIPLIERS = 2 | sign-off coverage, CI trial at commit fb1ed47, and `make function-slice` and `make function-top` at 6a940a7 (the same figures) |
| scan chains, at most 1,000 flops | 13 a slice | slice build at 6a940a7: 51 ring, 824 or 825 core, all 13 shift; run 27: all 106 top chains shift through the port gates | `checks/scan_shift.py` on the slice build at 6a940a7 and on run 27 |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, fill pads, stations in windows, scan links along the strip and margins, 97 of the 212 port gates the RTL's; trunk with one buffer a branch and a spine along the strip; slice clock pins 273.2 to 278.8 ps and the latest register branch at 553.6 ps in the tree stage's estimate (210.5 to 215.5 ps routed on run 20); setup -3.5 ps, hold +9.7 ps (estimated after the tree) | run 20 (run 19's placement, made by `make` on a clean clone), `runs/top_run20.rst` |
| top global route | no overflow | run 27: 0 edges over, 1,210,080 um; after its repair setup +0.46 ps, hold +10.0 ps (estimated) with 108 hold buffers | top build at 661c081 (`runs/slice_four_pair_build.rst`) |
| top routing, DRC, LVS | clean | run 27: 0 router violations after each of the five ECO rounds; sign-off routing and lvs pass; drc fails on rule M4.W.3 only (3,336 markers, all on SRAM supply pins of 57 SRAM instances in the slices: open, `tool:` row, `checks/drc_nested_macros.py` stands in) | sign-off in `make signoff` at 0f4ed43 (`build/signoff/spu_top`), run 27 (`runs/top_run27.rst`) |
| top setup / hold | 0 | run 27: setup +4.3 / +176.5 / +156.1 ps in func (shift, at its 10 ns period: +4,024.7 / +4,193.7 / +4,173.3 ps) and hold +20.5 / +17.1 / +8.2 ps in both modes at SS / TT / FF; slew, capacitance and clock-pin slew pass. The fourth round's result missed hold by 8.8 ps at FF and 1.9 ps at TT (reduction station 1 into the reduction tree), which the fifth round mended. Sign-off times the slices by their Liberty view | sign-off at 0f4ed43, run 27 |
| stream ports against the neighbours' clock (600 ps at SS, 420 ps at FF) | setup at SS, hold at SS and FF, func and shift; port registers within 570 to 600 ps at SS, 390 to 450 ps at FF | sign-off: pass in both modes at every corner (worst setup +4.3 ps at SS, `sp_tready` into the stream egress; hold +23.5 ps at SS from `jac_tlast`, +8.2 ps at FF from `jac_tdata[108]`). Flat timing: setup +7.1 ps at SS; hold from `jac_tlast` -6.7 ps in func and -9.4 ps in shift at SS, and from `jac_tdata[108]` +3.7 ps in func and -0.1 ps in shift at FF (open); outputs pass (hold at least +36.9 ps). Port registers: 563.1 to 591.9 ps, mean 579.1 ps at SS, 200 of 1,445 below 570 ps; 382.8 to 411.7 ps, mean 396.5 ps at FF, 197 below 390 ps (open) | sign-off at 0f4ed43; `checks/flat_timing.tcl` and `checks/clock_report.tcl` on run 27 |
| top IR drop | 2% | run 27: VSS 1.83% (12.8 mV): met, with the M9 centre straps | sign-off ir at 0f4ed43 |
| insertion, skew across both levels, clk and ring_clk | 600 ps, 100 ps | run 27 at SS: top flops 490.8 to 591.9 ps (skew 101.1 ps, open), slice clock pins 243.8 to 246.9 ps flat, skew of a slice instance with the top's registers 105.6 to 109.4 ps (open), ring_clk skew 62.1 to 84.5 ps. At FF: top flops 309.8 to 443.2 ps, skew 133.5 ps (open) | `checks/clock_report.tcl`, flat on run 27 |
| flat timing, both modes, SS and FF | 0 | run 27: setup +7.1 ps at SS; hold -6.7 ps (func) and -9.4 ps (shift) at SS and -0.1 ps (shift) at FF, all at stream inputs (open; func FF +2.6 ps); every slice port group within its budget; slew over the libraries' limits at 6 pins inside slice 7 at SS (worst `u_slice7/hold8959/A`, 400.1 ps against 320) and 2 at FF (open) | `checks/flat_timing.tcl` on run 27 |
| hold buffers, SLVT, utilization (top) | under 10%, at most 28% | run 27: 10.22% (856.0 um2 of hold buffers, open), 18.97%, 82.50% | `checks/cell_shares.tcl` on run 27 |

## Running

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, checks that the committed cases are what the generator writes,
checks that every stage command of `make signoff`'s build and of `make handoff` parses with the
stage script's own parser and names committed inputs that exist, with nothing built
(`make flow-stage-lines`, which also shows the check failing on a copy of the flow with a stray
input), runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, runs the bench's workload
and rate runs at MULTIPLIERS = 2, 3 and 4 (`make function-rates`; a run listed in its
`RATE_MISSES`, none at present, would count as a miss only when it fails on the throughput limit
alone, and the target fails if a listed run passes), takes the slice through global
placement with the floorplan and scan check, and runs `signoff run --early` on the placed slice and
on the top's netlist. Other targets: `make cases` regenerates `tests/cases/`, and
`make -f flow/flow.mk` holds the flow steps of both levels. `make signoff` rebuilds both levels
to GDS, redoing a stage only when the content of its inputs has changed (`flow/scripts/stage.py`
keeps a digest a stage), then runs `signoff run` whole on each level and the own checks in
`checks/`, and fails if any of them fails: its last line names what failed, and make then exits
with status 2. On run 27 it does, since the top's sign-off is not a pass and three own checks
miss (see Open). The top's tree, routes and finish rest on the views of
the routed slice before its ECO rounds, so `make -f flow/flow.mk build-top-layout` may run beside
`make -f flow/flow.mk build-slice-views` (two detailed routes at once need about 52 GB); the top's
ECO rounds, its views and its sign-off read the slice's final views. Only SIGNOFF PASS is signed off. `make handoff` writes
the top's Liberty for each corner, LEF, netlist and func and shift SDC from its final database and
gathers them with the slice's views and both levels' GDS and SPEF in `build/handoff/`; at commit
0f4ed43 it holds the views of run 27's fifth ECO round.

Where the sign-off command cannot serve the design, the item stays open with a `tool:` row in
`signoff/pending`, and an own check stands in. One such item is open, tried again on run 27 with
the same result: at the top, drc reads the
metal inside the SRAMs that sit in the slices, which it leaves out at the slice as the kit's black
boxes, so the slice grid's via pads on the SRAMs' M4 supply pins break rule M4.W.3 there.
`checks/drc_nested_macros.py` (`make -f checks/checks.mk checks-drc`, after a whole sign-off run of
the top) stands in: it fails unless every marker of that rule lies on an SRAM supply pin in a
slice instance.

## RTL freeze

The RTL was frozen at commit 81bf239 (the ring reset in stages of its own, called for by the top's
global route). Line and branch coverage is 100% at both levels and runs in CI. These changes have
followed, each with its report:

- The slice's assertions wait for the first reset, in simulation only, since the top's gatesim
  from random starts fired the accumulator's assertion before the slices' reset had acted. The
  netlists do not change.
- The sequencer's register arrays are packed, and `fp32_add` and `fp32_mul` register no bit twice,
  since the slice's rtl comparison left 528 registers unproved (synthesis folded the pointers into
  array read ports and merged the FP units' duplicate registers). On a synthesized slice the
  comparison now passes, and it passes on the rebuilt slice's layout too. Run 14 of the top
  predates this change.
- The top gates the slices' scan inputs with `scan_en` (commit 8108bc3), since run 14 gated them
  in the layout only and its equiv and rtl checks found the 97 slice `scan_in` pins different
  from the RTL. The layout flow now moves these gates beside their ports instead of adding its
  own. Bench, coverage and the mutant score are unchanged.
- The slice's sequencer and datapath take a four-pair schedule (the t chains change hands by
  observation parity and the u rows turn with the point, with eight point slots), since the
  bench's workload and rate runs at MULTIPLIERS = 4 failed (47.75 against 40.5). At
  MULTIPLIERS = 2 a Yosys equivalence proof of both modules against the earlier RTL passes, and
  every bench run gives the same cycles, but the netlist is not the same (instance names,
  source lines), so the slice's layout of record predates it and has to be made again.
- Three pairs take the staging of four (eight point slots, eight w and t entries, four turn
  entries), since at MULTIPLIERS = 3 the workload run missed 40.5 on seven of its eight windows
  and points of one observation took 1.617 times the rate formula (commit fb1ed47,
  `runs/slice_schedule.rst`). Two and four pairs are unchanged, but the source lines move, so
  the layouts are made again from this commit.
- With four pairs the t chains of the last 20 observations of a product go mostly to pairs 0
  and 1 (commit 6a940a7), since the workload run at MULTIPLIERS = 4 missed 40.5 on four of its
  eight windows (up to 40.61) and 5 of 32 further random windows. Its eight windows now give
  39.98 to 40.22 and 128 further windows at most 40.38 (`runs/slice_schedule.rst`). At two and
  three pairs the change's conditions are constants that switch it off, and every bench run gives
  the cycles it gave before (no equivalence proof was run); the slice's source lines move, so
  both levels are laid out from this commit.

## Limits of the design

- A window is dealt whole-point to the slices, least-loaded by observations. A window that this
  rule cannot place within 256 observations and 64 points a slice is refused with the `REJECT`
  error. Some legal windows (409 points of 5 observations) cannot be held whole-point by any
  dealing, because of the required memory sizes.
- The slice is about 1.8 times the planned cell count (see `runs/slice_sizing.rst`).

## Open

- The top does not sign off. Run 27's sign-off (`make signoff` at commit 0f4ed43, `build/signoff/spu_top`;
  `runs/top_run27.rst`) ends `SIGNOFF OPEN spu_top (not signed off): 28 passed; open: mutants,
  drc`. Open are the
  mutant score (80%, the same six survivors as every run since run 21) and DRC rule M4.W.3,
  whose markers all lie on the slices' SRAM supply pins (a `tool:` row; tried again on run 27).
- The own clock report misses at both corners. At SS the top's registers span 101.1 ps, each
  slice instance with them 105.6 to 109.4 ps, and 200 of the 1,445 stream port registers lie
  below 570 ps (mean 579.1 ps). The ECO balances the slices' clock pins to 275 ps as their Liberty
  view reads them; flat timing reads those pins at 243.8 to 246.9 ps, so the slices' SRAM clock
  pins (from 482.5 ps) stand about 30 ps earlier against the top's latest registers (591.9 ps)
  than the ECO intended. At FF the top's registers span 133.5 ps and 197 port registers lie below
  390 ps (mean 396.5 ps): the ECO balances the branches at SS only, and at FF the branches whose
  delay is mostly cells (the fill pads) keep less of it than those fed by long trunk wires. Next: balance the slices' pins by the flat arrival, and the branches at FF too.
- Flat timing misses hold at the stream inputs: -6.7 ps (func) and -9.4 ps (shift) at SS from
  `jac_tlast`, -0.1 ps at FF in shift from `jac_tdata[108]`, where sign-off reads +23.5 and +8.2
  ps. The SDC times the stream inputs from a register clock pin at the mean arrival of the
  registers in the session: sign-off sees the top's registers, flat timing the slices' as well,
  whose clock arrives earlier. Which of the two readings the chip's timing should follow has not
  been settled; neither is relaxed.
- Flat timing reads slew over the libraries' limit at 6 pins inside slice 7 at SS and 2 at FF,
  the inputs of the slice's own hold buffers (worst 400.1 ps against 320). The slice's Liberty
  view sets no slew or capacitance limit on its pins, so neither the top's repairs nor sign-off's
  slew check of the top judge the nets between a slice pin and the top.
- The top's hold buffers take 10.22% of its cell area, against under 10% (run 26: 9.60%): five
  ECO rounds each add hold buffers on their routed result, and the third takes out only those
  with 40 ps or more of slack.
- Sign-off times the slices by their Liberty views, each written in a session with one corner
  and without a driving cell; run 27's sign-off reads setup, hold, slew and capacitance within
  their limits at every corner in both modes.
- `make signoff` at commit 0f4ed43, run on the main checkout after the fifth round, found every
  stage up to the fifth round up to date, wrote the top's views from it, ran both sign-offs and
  every own check, and ended at 18:03 with `signoff: failed: checks` (make's status 2): the three
  own checks above (`runs/top_run27.rst`).
