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
| slice setup, SS / TT / FF | 0 | +33.7 / +131.3 / +183.3 ps | sign-off slack, slice after the second ECO round and its Vt swap (`runs/slice_eco.rst`, `build/signoff/spu_slice_eco3`) |
| slice hold, SS / TT / FF | 0 | +18.0 / +10.0 / +3.4 ps | sign-off slack, same run |
| slice routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | sign-off, same run |
| slice IR drop | 1% (slice share) | 1.35% (open) | sign-off ir, same run |
| slice clock-pin slew at TT, data slew | 60 ps, Liberty limits | 48.9 ps, data slew pass (worst 304 ps against 320) | sign-off clocks and electrical, same run |
| slice insertion, skew (plan 300 ps, 60 ps) | 600 ps, 100 ps over both levels | flops 295.6 to 363.1 ps, SRAM pins 314.0 to 370.5 ps, skew 74.9 ps at SS (slice alone) | `checks/clock_report.tcl` on the slice after its Vt swap |
| hold buffers, SLVT, utilization | under 10%, at most 28% | 7.25%, 14.0%, 57.1% | `checks/cell_shares.tcl`, routed slice |
| mutants, all modules / control | 85% / 70% | top 80% / 85% (open), slice 86.7% / 85% | sign-off mutants (top on the RTL with the ring-reset stages, bench with the ring reset inside a core reset) |
| line and branch coverage | 90% | slice 100% / 100%, top 100% / 100% | sign-off coverage, in CI |
| scan chains, at most 1,000 flops | 13 a slice | 51 ring, 825 or 826 core, all shift | `checks/scan_shift.py`, routed slice |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, fill pads, stations in windows, row endpoints in the strip's corners, slice clock pins 330 to 335 ps, top registers 664 to 715 ps, setup +3.0 ps, hold -9.6 ps (estimated after the tree, top over 600 ps) | run 13, `runs/top_detailed_route.rst` |
| top global route | no overflow | 0 edges over; after its repair setup +0.4 ps, hold +5.0 ps (estimated) | run 13, `runs/top_detailed_route.rst` |
| top routing, flat timing, top clock report | specification | not reached (top stopped at global route) | `runs/top_third_route.rst` |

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

- The design is not signed off. The slice's whole `signoff run` after its second ECO round and a
  Vt swap of one driver (`runs/slice_eco.rst`) ends OPEN: everything passes but IR drop (1.35%
  against 1%) and the rtl comparison (registers that synthesis rebuilt without names), both in
  `signoff/pending`.
- The top has not been routed. Its placement now has the fill pads, stations in bit order, a
  `ring_clk` trunk, chains that never cross the slice array and clock gates and the strip's tap
  copied into bands (`runs/top_third_route.rst`). After the tree (estimated) setup is -10.7 ps,
  hold +4.9 ps and the top's registers span 630 to 684 ps (run 10). Without the placer's own
  repair (run 12) global routing overflows on 2,453 edges, 652 of them on one ring-reset net that
  synthesis merged for five slices, and setup after the tree reads -135.7 ps. Top GDS, the top's `signoff run`, flat timing across
  both levels, the clock report per slice instance and the top's own checks have not run. The
  global router takes M7 over the slices as closed (`runs/top_second_route.rst`).
- After the tree, estimated: the slice clock pins arrive at 309 to 335 ps, so the slices'
  registers reach about 640 to 660 ps, over the 600 ps limit, and the top's registers, wanted at
  the slices' register time, reach 630 to 684 ps, over the agreed port arrival of 550 ps.
- The slice ECO script stops with `invalid command name "NULL"` when it has a clock leaf to split
  on a database that an earlier round changed; the second round runs with the split threshold at
  the 60 ps limit, where no leaf is split.
- The top's mutant score is 24 of 30 against 26 (`signoff/pending`); the survivors change nothing
  that a port can show.
- SLVT is 31.4% of the top's cells at synthesis, over the 28% limit (`runs/top_first_placement.rst`).
- RTL freeze is not declared: the top has not yet been laid out through routing, and its runs
  may still call for RTL changes.
- The own checks in `checks/` were each seen to fail on a bad input (`make checks-bad`). On the
  routed slice, the clock report, cell shares, scan shift, reset X-check and clock slew ran and
  pass. Flat timing and the top's parts wait for a routed top.
