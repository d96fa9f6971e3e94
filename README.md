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

Figures name the run or commit that produced them. The slice signs off (SIGNOFF PASS on the rebuild
in `runs/slice_rebuild.rst`); the top does not yet.

| target | limit | measured | run |
|---|---|---|---|
| bench, 12 runs bit-exact against the model | all pass | all pass, both levels | sign-off bench, routed slice run (`runs/slice_first_route.rst`) |
| cycles per observation x multipliers | at most 40.5 | 19.78 x 2 = 39.56 | bench `workload`, same run |
| slice cells (plan about 26,000) | nearest with MULTIPLIERS 2 to 4 | 46,377 at 2 (46,258 before the RTL's last change; 53,254 at 3) | sign-off size, slice rebuild; `runs/slice_sizing.rst` |
| slice setup, SS / TT / FF | 0 | +34.5 / +130.0 / +177.7 ps | sign-off slack, slice rebuild after its two ECO rounds (`runs/slice_rebuild.rst`, `build/signoff/spu_slice`) |
| slice hold, SS / TT / FF | 0 | +21.8 / +11.0 / +3.0 ps | sign-off slack, same run |
| slice routing, DRC, LVS | clean | 0 router violations, drc (76 of 380 windows) and lvs pass | sign-off, same run |
| slice IR drop | 1% (slice share) | 0.92% VDD, 0.67% VSS (1.35% before the macro straps) | sign-off ir, same run |
| slice clock-pin slew at TT, data slew | 60 ps, Liberty limits | 49.9 ps, data slew pass (worst 319.9 ps against 320, at FF) | sign-off clocks and electrical, same run |
| slice insertion, skew (plan 300 ps, 60 ps) | 600 ps, 100 ps over both levels | flops 262.4 to 308.4 ps, SRAM pins 241.5 to 287.9 ps, skew 66.9 ps at SS (slice alone) | `checks/clock_report.tcl` on the rebuilt slice (`build/checks_s9`) |
| hold buffers, SLVT, utilization | under 10%, at most 28% | 6.30%, 16.6%, 56.5% | `checks/cell_shares.tcl`, rebuilt slice |
| mutants, all modules / control | 85% / 70% | top 80% / 85% (open), slice 86.7% / 85% | sign-off mutants, run 14's sign-off (`build/signoff/spu_top_r14`); slice from its sign-off, same run as above |
| line and branch coverage | 90% | slice 100% / 100%, top 100% / 100% | sign-off coverage, in CI |
| scan chains, at most 1,000 flops | 13 a slice | 51 ring, 825 or 826 core, all shift; all 106 top chains shift through the port gates | `checks/scan_shift.py`, rebuilt slice and run 20 |
| top placement and tree | plan's strip, margins, stations, trunk | strip 38 um, fill pads, stations in windows, scan links along the strip and margins, 97 of the 212 port gates the RTL's; trunk with one buffer a branch and a spine along the strip; slice clock pins 273.2 to 278.8 ps and the latest register branch at 553.6 ps in the tree stage's estimate (210.5 to 215.5 ps routed, see below); setup -3.5 ps, hold +9.7 ps (estimated after the tree) | run 20 (run 19's placement, made by `make` on a clean clone), `runs/top_run20.rst` |
| top global route | no overflow | 0 edges over, spacing rule on 45 trunk nets; after its repair setup +0.01 ps, hold +9.8 ps (estimated, 10 ps margin) | run 20, `runs/top_run20.rst` |
| top routing, DRC, LVS | clean | run 25: 0 router violations after the third ECO round (its route went on in a session of its own after DRT-1231); sign-off routing and lvs pass; drc fails on rule M4.W.3 only (3,401 markers, all on the slices' SRAM supply pins: open, `tool:` row, `checks/drc_nested_macros.py` stands in and passes) | sign-off (`build/signoff/spu_top`, clean clone), run 25 (`runs/top_run24.rst`) |
| top setup / hold | 0 | run 25: sign-off slack passes at SS, TT and FF in both modes (setup +16.5 ps, hold +8.3 ps at FF); slew and capacitance pass (run 24: 2 pins over at SS; run 23: 14); clock-pin slew and port-register skew met. Sign-off times the slices by their Liberty view; flat timing misses setup (see below) | sign-off, run 25 (`build/signoff/spu_top`, `runs/top_run24.rst`); runs 24 and 23 in the same record and `runs/top_run22.rst` |
| top IR drop | 2% | run 25: VSS 1.83% (12.81 mV at u_slice6): met, with the M9 centre straps (runs 23 and 24 the same; runs 20 and 21: VSS 2.08%); run 14: 1.22% VDD, 1.18% VSS | sign-off ir, run 25 (`runs/top_run24.rst`), runs 23, 21, 20 and 14 |
| insertion, skew across both levels, clk and ring_clk | 600 ps, 100 ps | run 25 at SS: slice flops 492.5 to 560.2 ps, SRAM pins 470.6 to 539.6 ps, top flops 503.2 to 571.4 ps; skew of a slice instance with the top's registers 79.4 to 100.8 ps, over 100 ps for slices 3 and 7 (100.8, 100.3; slice 5 100.0: open; run 24 met at 97.2); ring_clk skew 36.9 to 56.3 ps; port registers mean 548.7 ps, none outside 550 +/- 30 ps. At FF: top skew 117.6 ps (open); port registers mean 381.7 ps, all outside 478 +/- 30 ps (open) | `checks/clock_report.tcl`, flat on run 25 (`build/checks/clock` on the clean clone); run 24 in `runs/top_run24.rst` |
| flat timing, both modes, SS and FF | 0 | run 25: func SS setup -9.3 ps (open: the reset line from fill station south 1 into slice 3, with 1,324.5 ps of slew at the slice's first cell), hold +20.6 ps; FF hold +4.3 ps; every slice port group within its budget; slew inside the slices over the libraries' limits at 469 pins at SS and 395 at FF, worst 1,514.9 ps behind slice 2's `slice_id` pins (open; run 24: 509 pins, 6,868 ps; run 24 met setup at +15.7 ps) | `checks/flat_timing.tcl` on run 25 |
| hold buffers, SLVT, utilization (top) | under 10%, at most 28% | run 25: 9.65% (794.5 um2 of hold buffers), 19.25%, 82.46%: met (run 24: 9.71%) | `checks/cell_shares.tcl`, run 25 after its third ECO round |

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

Where the sign-off command cannot serve the design, the item stays open with a `tool:` row in
`signoff/pending`, and an own check stands in. One such item is open: at the top, drc reads the
metal inside the SRAMs that sit in the slices, which it leaves out at the slice as the kit's black
boxes, so the slice grid's via pads on the SRAMs' M4 supply pins break rule M4.W.3 there.
`checks/drc_nested_macros.py` (`make -f checks/checks.mk checks-drc`, after a whole sign-off run of
the top) stands in: it fails unless every marker of that rule lies on an SRAM supply pin in a
slice instance.

## RTL freeze

The RTL was frozen at commit 81bf239 (the ring reset in stages of its own, called for by the top's
global route). Line and branch coverage is 100% at both levels and runs in CI. Two changes have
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

## Limits of the design

- A window is dealt whole-point to the slices, least-loaded by observations. A window that this
  rule cannot place within 256 observations and 64 points a slice is refused with the `REJECT`
  error. Some legal windows (409 points of 5 observations) cannot be held whole-point by any
  dealing, because of the required memory sizes.
- The slice is about 1.8 times the planned cell count (see `runs/slice_sizing.rst`).

## Open

- The slice signs off: its rebuild from the committed RTL and flow on a clean clone ends SIGNOFF
  PASS (`runs/slice_rebuild.rst`). Its hold at FF (+3.0 ps) and its worst data slew (0.1 ps under
  the limit) pass with little room.
- The top does not sign off. Run 25 (`runs/top_run24.rst`), the third ECO round on run 21's
  result at commit e02fd65, ends `SIGNOFF OPEN` (`signoff run signoff/spu_top.toml`, clean
  clone: 26 passed; open: mutants, drc, record): every check that fails is on the pending list. Setup, hold and slew pass
  at every corner and mode (run 24 missed slew on 2 pins), and the drop passes (VSS 1.83%). Open:
  DRC rule M4.W.3 (a `tool:` row: all markers lie on the slices' SRAM supply pins, which the
  command leaves out at the slice and reads at the top); the record of figures (runs/signoff.csv
  holds run 14's) and the mutant score (80%, the same six survivors).
- The slice's Liberty view sets no slew or capacitance limit on its pins, so neither the top's
  repairs nor sign-off's slew check of the top judge the nets between a slice pin and the top.
  Flat timing, which reads the slices' own cells with the libraries' limits, fails on that since
  commit dced408. Run 25 lays the ring from slice 3 to slice 4 (about 1,000 um, unbuffered on
  run 24) again with repeaters along the margins and upsizes the drivers of the nets into the
  slices' inputs: 469 pins inside the slices are still over their limit at SS and 395 at FF
  (run 24: 509 and 388), the worst 1,514.9 ps behind slice 2's `slice_id` pins (tie cells at the
  strip's west edge; run 24: 6,868 ps behind slice 4's ring inputs), then slice 3's reset and the
  far slices' fill inputs, whose drivers are already the largest buffers. The same slew costs
  flat setup: -9.3 ps at SS on the reset line from fill station south 1 to slice 3 (1,324.5 ps of
  slew at the slice's first cell), which sign-off's slack, timing the slice by its view, does not
  see. Next: repeaters along the margins on such nets, tie cells beside the slices' pins, and a
  slice view with the libraries' limits on its pins for the top's placement repairs.
- The own clock report misses at SS on run 25 by up to 0.8 ps (slices 3, 5 and 7: 100.8, 100.0
  and 100.3 ps with the top's registers, whose latest came 3.7 ps later than on run 24, which
  met at 97.2 ps). At FF it fails as before: the top's registers spread over 117.6 ps and the
  port registers sit at 381.7 ps against the agreed 478 ps. The ECO balances the branches at SS;
  at FF the branches whose delay is mostly cells (the fill pads, in LVT delay cells) keep less of
  it than those fed by long trunk wires. The agreed fast-corner figure came from the first routed
  tree (run 13) and is not reachable by this tree with 550 ps at SS.
- Flat timing on run 25 meets hold in both modes (FF hold +4.3 ps) and every slice port budget,
  and fails on setup (above) and slew. The hold-buffer share of the top is 9.65%.
- The third round was run by `make -f flow/flow.mk flow-top-eco` on the clean clone, from run
  21's second round (the variant `eco2`); the stamps of the first two rounds hold older scripts,
  so a later `make` runs all three rounds again.
- The tree stage balances by the placement estimate, which put the routed trunk 62 ps late; the
  ECO corrects it afterwards.
