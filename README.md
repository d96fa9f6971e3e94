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
| scan chains, at most 1,000 flops | 13 a slice | 51 ring, 825 or 826 core, all shift; all 106 top chains shift | `checks/scan_shift.py`, routed slice and routed top |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, fill pads, stations in windows, row endpoints in the strip's corners, slice clock pins 330 to 335 ps, top registers 664 to 715 ps, setup +3.0 ps, hold -9.6 ps (estimated after the tree, top over 600 ps) | run 13, `runs/top_detailed_route.rst` |
| top global route | no overflow | 0 edges over; after its repair setup +0.4 ps, hold +5.0 ps (estimated) | run 13, `runs/top_detailed_route.rst` |
| top routing, DRC, LVS | clean | 0 router violations, drc (258 rules), lvs and routing pass | run 13 and sign-off on it (`runs/top_detailed_route.rst`, `build/signoff/spu_top`) |
| top setup / hold, SS | 0 | -1,740 / -42.3 ps (open): scan port nets, reduction lanes | sign-off slack, same run |
| top IR drop | 2% | 3.65% VDD, 6.88% VSS (open) | sign-off ir, same run |
| insertion, skew across both levels, clk, SS | 600 ps, 100 ps | slice flops 587.7 to 680.0 ps, SRAM pins 606.2 to 686.9 ps, top flops 605.1 to 788.3 ps, skew 183 to 201 ps (open); ring_clk 411.7 to 506.7 ps, skew up to 95 ps | `checks/clock_report.tcl`, flat on run 13 |
| flat timing, both modes, SS and FF | 0 | setup -2,285.8 ps (func SS, scan ports), +1,288.0 ps (shift SS); hold -70.2 / -31.0 ps (func SS / FF), -66.1 / -34.1 ps (shift); slice budgets over on fill of slices 3 and 7, reduction of slice 7 and 18 scan groups (open) | `checks/flat_timing.tcl` on run 13 |
| hold buffers, SLVT, utilization (top) | under 10%, at most 28% | 4.85%, 22.41%, 82.2% | `checks/cell_shares.tcl`, routed top |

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

## RTL freeze

The RTL is frozen at commit 81bf239, the last change to `rtl/` (the ring reset in stages of its
own, called for by the top's global route). Line and branch coverage is 100% at both levels and
runs in CI. A later RTL change needs a reason from a report, a review or a failing test. Two are
known: the top's gatesim needs the accumulator's camera-reuse assertion to wait for the first
reset, and the slice's rtl comparison may need the sequencer pointers kept by name through
synthesis (`signoff/pending`).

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
- The top is routed (run 13, `runs/top_detailed_route.rst`) and has had its first whole `signoff
  run`: drc, lvs, routing, rtl, equiv, power and 15 more pass; it fails on setup and output setup
  (the scan nets between the ports and the slices, -1.74 ns), hold (-42.3 ps), slew and
  capacitance on the same long nets, clock-pin slew on one leaf and port-register skew, IR drop
  (6.88%) and gatesim, where the slice's RTL assertion fires before reset in random starts. Each
  has its row in `signoff/pending`. A hold and slew ECO on the routed top, with those nets
  buffered along the margins, is the next step.
- Insertion delay is over 600 ps across both levels at every slice instance (up to 687 ps at the
  SRAM pins) and at the top's registers (up to 788 ps), with skew up to 201 ps. The routed trunk
  reaches the slice pins at 286 to 308 ps; the slice's own tree adds up to 372 ps. Both levels'
  trees must shrink. The fast-corner port arrival (`PORT_ARRIVAL_FF` in `checks/checks.mk`) is
  not agreed yet, so the flat clock report at FF fails on it.
- The slice ECO script stops with `invalid command name "NULL"` when it has a clock leaf to split
  on a database that an earlier round changed; the second round runs with the split threshold at
  the 60 ps limit, where no leaf is split.
- The top's mutant score is 24 of 30 against 26 (`signoff/pending`); the survivors change nothing
  that a port can show.
- SLVT was 31.4% of the top's cells at synthesis (`runs/top_first_placement.rst`); on the routed top it is 22.41%, within the 28% limit.
- The own checks in `checks/` were each seen to fail on a bad input (`make checks-bad`). On the
  routed levels, cell shares, scan shift (all 106 top chains), the reset X-check and clock slew
  pass; the flat clock report and flat timing run and fail on the figures above
  (`runs/top_detailed_route.rst`).
