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
661c081 on another machine (`runs/slice_four_pair_build.rst`). The top does not
yet: its layout on that slice is under way (see Open) and has not finished. The last finished
layout of the top is run 26 (ECO rounds at commits 6d206d0 and 1a1dda7); its figures below and
its rows in `signoff/pending` are the ones that stand. Run 26 was laid out before the four-pair schedule changed the slice's netlist
(commit b2d7c2c), before the stream ports were timed against the neighbours' clock (commit
96674e5) and before the ECO's present arrival targets, before three pairs took the staging of four
(commit fb1ed47) and before four pairs took the tail shares (commit 6a940a7).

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
| scan chains, at most 1,000 flops | 13 a slice | slice build at 6a940a7: 51 ring, 824 or 825 core, all 13 shift; run 20: all 106 top chains shift through the port gates | `checks/scan_shift.py` on the slice build at 6a940a7 and on run 20 |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, fill pads, stations in windows, scan links along the strip and margins, 97 of the 212 port gates the RTL's; trunk with one buffer a branch and a spine along the strip; slice clock pins 273.2 to 278.8 ps and the latest register branch at 553.6 ps in the tree stage's estimate (210.5 to 215.5 ps routed, see below); setup -3.5 ps, hold +9.7 ps (estimated after the tree) | run 20 (run 19's placement, made by `make` on a clean clone), `runs/top_run20.rst` |
| top global route | no overflow | 0 edges over (14.05% of the resource), spacing rule on 45 trunk nets; after its repair setup +0.005 ps, hold +10.0 ps (estimated, 10 ps margin) | top build at 6a940a7 with commit 7b2f3a8 (`runs/slice_four_pair_build.rst`); run 20 the same (`runs/top_run20.rst`) |
| top routing, DRC, LVS | clean | run 26: 0 router violations after the fourth ECO round (the third and fourth rounds' routes each went on in a session of their own after DRT-1231); sign-off routing and lvs pass; drc fails on rule M4.W.3 only (3,348 markers on 58 SRAM instances; all on the slices' SRAM supply pins: open, `tool:` row, `checks/drc_nested_macros.py` stands in) | sign-off (`build/signoff/spu_top`, clean clone), run 26 (`runs/top_run26.rst`) |
| top setup / hold | 0 | run 26: sign-off setup passes at SS, TT and FF in both modes (+19.0 ps at SS); hold misses at FF by 3.9 ps on two paths from reduction stations 1 and 5 into the reduction tree (open; SS +1.9, TT +2.4 ps); slew misses at one pin, `u_fill_station_south0/out_data[95]$_DFF_P_/D`, 347.7 ps at SS (open); capacitance and clock-pin slew pass. The third round alone missed hold by 13.0 ps at SS. Run 25 passed slack and slew (setup +16.5, hold +8.3 ps at FF). Sign-off times the slices by their Liberty view | sign-off, run 26 (`build/signoff/spu_top`, `runs/top_run26.rst`); run 25 in `runs/top_run24.rst` |
| top IR drop | 2% | run 26: VSS 1.83% (12.8 mV): met, with the M9 centre straps (runs 23 to 25 the same; runs 20 and 21: VSS 2.08%); run 14: 1.22% VDD, 1.18% VSS | sign-off ir, run 26 (`runs/top_run26.rst`), runs 25, 23, 21, 20 and 14 |
| insertion, skew across both levels, clk and ring_clk | 600 ps, 100 ps | run 26 at SS: top flops 493.2 to 568.6 ps; skew of a slice instance with the top's registers 78.5 to 100.8 ps, over 100 ps for slices 3 and 7 (100.8, 100.3: open; the third round met at 89.7 ps with the top's registers at most 560.1 ps); ring_clk skew 15.6 to 55.0 ps; port registers mean 555.5 ps, none outside the 550 +/- 30 ps then checked. At FF: top skew 120.3 ps (open); port registers mean 388.5 ps, all outside the 478 +/- 30 ps then checked (open). Against the present windows around the neighbours' clock (570 to 600 ps at SS, 390 to 450 ps at FF) both means lie outside (open) | `checks/clock_report.tcl`, flat on run 26 (`build/checks/clock` on the clean clone); run 25 in `runs/top_run24.rst` |
| flat timing, both modes, SS and FF | 0 | run 26: func SS setup +19.0 ps (run 25: -9.3 ps), hold +1.9 ps; FF hold -3.9 ps in func (open: reduction stations 1 and 5 into the reduction tree), +4.9 ps in shift; every slice port group within its budget; slew inside the slices over the libraries' limits at 4 pins at SS and at FF, worst 462.8 ps behind slice 3's `scan_en` (open; run 25: 469 pins, 1,514.9 ps) | `checks/flat_timing.tcl` on run 26 |
| hold buffers, SLVT, utilization (top) | under 10%, at most 28% | run 26: 9.60% (798.8 um2 of hold buffers), 18.90%, 82.49%: met (run 25: 9.65%) | `checks/cell_shares.tcl`, run 26 after its fourth ECO round |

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
`checks/`, and fails if any of them fails. The top's tree, routes and finish rest on the views of
the routed slice before its ECO rounds, so `make -f flow/flow.mk build-top-layout` may run beside
`make -f flow/flow.mk build-slice-views` (two detailed routes at once need about 52 GB); the top's
ECO rounds, its views and its sign-off read the slice's final views. Only SIGNOFF PASS is signed off. `make handoff` writes
the top's Liberty for each corner, LEF, netlist and func and shift SDC from its final database and
gathers them with the slice's views and both levels' GDS and SPEF in `build/handoff/`.

Where the sign-off command cannot serve the design, the item stays open with a `tool:` row in
`signoff/pending`, and an own check stands in. One such item is open: at the top, drc reads the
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

- The slice is laid out with the present RTL (commit 6a940a7) and signs off: `signoff run
  signoff/spu_slice.toml --record` on the clean clone ended `SIGNOFF PASS spu_slice: 26 passed`
  (`runs/slice_four_pair_build.rst`, `runs/signoff.csv`); its hold at FF (+2.7 ps) passes with
  little room. The own checks on it (clock report at SS and FF, cell shares, clock slew, scan
  shift, reset X check on its synthesized and final netlists) pass.
- The top is to be laid out again on that slice with the port timing against the neighbours' clock
  and the present flow, and signed off. Builds at 6a940a7 and e720a09 reached the top's third ECO
  round and its detailed route; their machines were replaced and their databases with them. A
  build of commit 661c081 on a clean clone (the same RTL) has reproduced every earlier figure
  stage by stage: the slice to its second ECO round and its views, and its sign-off (`SIGNOFF PASS
  spu_slice: 27 passed`, without `--record`); the top to its detailed route with 0 violations and
  its finish. `make signoff` was then started on that clone and, when these records were written,
  had done the top's first ECO round on the slice's final views (its routed result misses setup at
  SS by 51.0 ps and hold at FF by 5.4 ps, before the later rounds' repairs) and was in the second;
  the third and fourth rounds, the top's views, the hand-off, the top's sign-off and the own
  checks had not run (`runs/slice_four_pair_build.rst`). So no finished layout of the top has had
  its stream ports signed off or checked against the neighbours' 600 ps arrival, `make signoff`
  has not yet been seen to run to its end, and the top's figures and pending rows remain run 26's.
- The top does not sign off. Run 26 (`runs/top_run26.rst`), the third and fourth ECO rounds on
  run 21's result at commits 6d206d0 and 1a1dda7, ends `SIGNOFF FAIL` (`signoff run
  signoff/spu_top.toml --record`, clean clone): `SIGNOFF FAIL spu_top: 24 passed; failed: slack, electrical; open: mutants, drc`; the record was written by the run (`runs/signoff.csv`). The misses are in
  `signoff/pending` with their figures:
  - slack: hold at FF -3.9 ps on two paths from reduction stations 1 and 5 into the reduction
    tree (setup and every other corner pass);
  - electrical: slew at `u_fill_station_south0/out_data[95]$_DFF_P_/D`, 347.7 ps at SS (339.8 at
    TT, 336.5 at FF) against 320;
  - DRC rule M4.W.3 (a `tool:` row: all markers lie on the slices' SRAM supply pins, which the
    command leaves out at the slice and reads at the top) and the mutant score (80%, the same six
    survivors).
  The third round alone (sign-off of its routed result, same record) missed hold by 13.0 ps at
  SS on fill station south 0's links into fill pad 0, which the fourth round mended.
- The slice's Liberty view sets no slew or capacitance limit on its pins, so neither the top's
  repairs nor sign-off's slew check of the top judge the nets between a slice pin and the top;
  flat timing, which reads the slices' own cells with the libraries' limits, does. Run 26's third
  round lays every long net over the 280 ps figure whose way along the margins is longer than
  150 um with a BUFx4f every 100 um (1,108 repeaters on 456 nets) and moves slice 2's `slice_id`
  tie cells beside the slice: flat timing then reads 4 pins inside the slices over their limit at
  SS and at FF (run 25: 469 and 395): slice 3's `scan_en` (462.8 ps; its net has a port, which
  the round does not lay again) and three fill inputs of slice 7 whose nets read under the figure
  in the round's estimate. Flat setup at SS is +19.0 ps (run 25: -9.3 ps on slice 3's reset line,
  now laid with repeaters). Next: the same repeaters on nets with a port, a figure judged per
  pin at the slices, and a slice view with the libraries' limits on its pins.
- The own clock report misses at SS on run 26 by up to 0.8 ps again (slices 3 and 7: 100.8 and
  100.3 ps with the top's registers, whose latest is at 568.6 ps). The third round met it (89.7
  ps at worst, the top's registers at most 560.1 ps) by taking a cell out of the south and north
  margins' branches, whose latest registers were 566 ps in its estimate; the fourth round, which
  changes no branch, left the top's registers 8.5 ps later at the port registers' mean (555.5 ps)
  and the top's ring registers 31 ps later (480.6 ps against 449.5). Which of its edits or
  rerouted nets moved them was not read. At FF it fails as before: the top's registers spread
  over 120.3 ps, and the port registers' mean, 388.5 ps, was outside the 478 +/- 30 ps then
  checked. The ECO balances the branches at SS; at FF the branches whose delay is mostly cells
  (the fill pads, in LVT delay cells) keep less of it than those fed by long trunk wires.
- The stream ports are now timed against the neighbours' clock (600 ps at SS, 420 ps at FF; the
  interface note, Clock arrival, and the plan, Port timing), and the clock report holds the port
  registers to 570 to 600 ps at SS and 390 to 450 ps at FF. Run 26's port registers (555.5 and
  388.5 ps) lie outside both windows. The ECO now balances the port registers' branches to 585 ps
  and the others to 560 ps, with the slices' clock pins at 275 ps; no layout has been made with
  these targets yet. The own checks' misses on run 26 are in `signoff/pending` under keys of
  their own (`checks-clock/...`, `checks-flat/...`).
- Flat timing on run 26 meets setup and, at SS, hold (+1.9 ps); at FF it misses hold by 3.9 ps
  (the same two reduction-station paths as sign-off) and fails on slew (above). Every slice port
  budget is met. In shift, hold is +13.3 ps at SS and +4.9 ps at FF.
- The third and fourth rounds were run by `make -f flow/flow.mk flow-top-eco3` and
  `flow-top-eco` (under other variant names while the earlier result was still being read) on
  the clean clone, from run 21's second round (the variant `eco2`); the stamps of the first two
  rounds hold older scripts, so a later `make` runs all four rounds again.
- The tree stage balances by the placement estimate, which put the routed trunk 62 ps late; the
  ECO corrects it afterwards.
