# Beaufort-SPU

Beaufort-SPU is the Schur complement product unit of a visual SLAM back-end chip. It computes S*p
for the preconditioned conjugate-gradient solve of the reduced camera system in sliding-window
bundle adjustment, without forming S. A window holds up to 64 cameras, 512 points and 2,048
observations. Eight hardened slices (`spu_slice`, instances `u_slice0` to `u_slice7`) each hold
their points' Jacobians in twelve SRAM macros and run both passes of the product, and the top
(`spu_top`) deals points to the slices, broadcasts p and sums the partial results in an FP32 adder
tree. The target is ASAP7 at 937.5 MHz.

![routed slice](runs/spu_slice_routed.png)

The specification is in `doc/plan.rst` (algorithm, micro-architecture, floorplan, clocking, sizes)
and `doc/interface.rst` (ports, records, registers, resets). `doc/design_review.rst` keeps the
review findings and the test or run that covers each.

## Targets and results

Figures name the run or commit that produced them. Nothing here is signed off yet.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs bit-exact against the model | all pass | all pass, both levels | sign-off bench, routed slice run (`runs/slice_first_route.rst`) |
| cycles per observation x multipliers | at most 40.5 | 19.78 x 2 = 39.56 | bench `workload`, same run |
| slice cells (plan about 26,000) | nearest with MULTIPLIERS 2 to 4 | 46,258 at 2 (53,254 at 3) | sign-off size, `runs/slice_sizing.rst` |
| slice setup, SS / TT / FF | 0 | +34.3 / +131.5 / +183.6 ps | sign-off slack, routed slice |
| slice hold, SS / TT / FF | 0 | +18.3 / +5.3 / -2.4 ps (open) | sign-off slack, routed slice |
| slice routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, routed slice |
| slice IR drop | 1% (slice share) | 1.35% (open) | sign-off ir, routed slice |
| slice clock-pin slew at TT | 60 ps | 101 ps on 41 pins (open) | sign-off clocks, routed slice |
| slice insertion, skew (plan 300 ps, 60 ps) | 600 ps, 100 ps over both levels | flops 295 to 378 ps, SRAM pins 314 to 371 ps, skew 82 ps | `checks/clock_report.tcl` on the routed slice |
| hold buffers, SLVT, utilization | under 10%, at most 28% | 7.25%, 14.0%, 57.1% | `checks/cell_shares.tcl`, routed slice |
| mutants, all modules / control | 85% / 70% | top 80% / 85% (open), slice 86.7% / 85% | sign-off mutants |
| line and branch coverage | 90% | slice 100% / 100%, top 100% / 100% | sign-off coverage, in CI |
| scan chains, at most 1,000 flops | 13 a slice | 51 ring, 825 or 826 core, all shift | `checks/scan_shift.py`, routed slice |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, stations in windows, slice clock pins 303 to 328 ps, top registers 606 to 745 ps (estimated, over 600 ps and 100 ps) | `runs/top_second_route.rst` |
| top global route | no overflow | 5,621 edges over (open) | `runs/top_second_route.rst` |
| top routing, flat timing, top clock report | specification | not reached (top stopped at global route) | `runs/top_second_route.rst` |

## Running

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, checks that the committed cases are what the generator writes, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the slice through global
placement with the floorplan and scan check, and runs `signoff run --early` on the placed slice and
on the top's netlist. Other targets: `make cases` regenerates `tests/cases/`, and
`make -f flow/flow.mk` holds the flow steps of both levels. `make signoff` rebuilds both levels
to GDS, redoing a stage only when the content of its inputs has changed (`flow/scripts/stage.py`
keeps a digest a stage), then runs `signoff run` whole on each level and the own checks in
`checks/`, and fails if any of them fails. Only SIGNOFF PASS is signed off.

## Limits of the design

- A window is dealt whole-point to the slices, least-loaded by observations. A window that this
  rule cannot place within 256 observations and 64 points a slice is refused with the `REJECT`
  error. Some legal windows (409 points of 5 observations) cannot be held whole-point by any
  dealing, because of the required memory sizes.
- The slice is about 1.8 times the planned cell count (see `runs/slice_sizing.rst`).

## Open

- The design is not signed off. The slice is routed and has had a whole `signoff run`, which
  fails on six items, each listed with its figure in `signoff/pending`: fast-corner hold on four
  fill inputs (-2.4 ps), clock-pin slew at TT, data slew at SS, IR drop (1.35% against 1%), the
  rtl comparison (registers that synthesis rebuilt without names) and the run record
  (`runs/slice_first_route.rst`).
- The top has not been routed. Its floorplan now follows the plan (a 38 um strip that holds the
  adder tree, stations placed in windows along the margins, the trunk to the slice clock pins
  built by hand and the register branches delayed to the slices' register time), but global
  routing still overflows on 5,621 edges at the fill stations in the margins, and a try with
  30 um margins was worse (`runs/top_second_route.rst`). A one-net test shows that the global router
  takes M7 over the slices as closed, so crossings between the margins use the channels. Top GDS, the top's `signoff run`, flat timing across
  both levels, the clock report per slice instance and the top's own checks have not run.
- After the tree, estimated: the slice clock pins arrive at 303 to 328 ps, so the slices'
  registers reach about 650 ps, over the 600 ps limit; the top's registers spread over 139 ps, over
  100 ps, with a mean of 668 ps against the agreed port arrival of 550 ps.
- The slice's ECO for hold and slew (`flow/scripts/slice_eco.tcl`, `runs/slice_eco.rst`) clears
  the three misses before routing, but its routing did not finish, so they stay pending.
- The top's mutant score is 24 of 30 against 26 (`signoff/pending`); the survivors change nothing
  that a port can show.
- SLVT is 31.4% of the top's cells at synthesis, over the 28% limit (`runs/top_first_placement.rst`).
- RTL freeze is not declared: the top has not yet been laid out through routing, and its runs
  may still call for RTL changes.
- The own checks in `checks/` were each seen to fail on a bad input (`make checks-bad`). On the
  routed slice, the clock report, cell shares, scan shift, reset X-check and clock slew ran and
  pass. Flat timing and the top's parts wait for a routed top.
