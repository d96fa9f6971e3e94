Slice builds on the four-pair RTL
=================================

Build at commit 6dc3a58 (lost)
------------------------------

``make -f flow/flow.mk build-slice-views`` on a clean clone at commit 6dc3a58, the flow pinned to
eight cores and later widened to fifteen. Its logs and databases were lost when the machine was
replaced; the figures below were read from its logs while it ran.

- Synthesis, placement and clock tree as in the earlier rebuild's flow; global route 12 minutes,
  detailed route 1 h 58 at eight threads, peak 24.9 GB, 0 violations.
- First ECO round (variant ``eco1``, about 1 h 43): before it, setup +46.05 ps at SS, +137.80 at
  TT, +183.76 at FF, hold +18.84, +7.01 and -6.19 ps. Clock-pin slew at TT 120.17 ps with 37 pins
  over 60 ps; 16 leaves split, after which 47.65 ps and none over (hold then +6.49, -1.80, -8.11
  ps). repair_design added 5 buffers on 6 nets; 240 hold buffers on 239 endpoints gave hold
  +19.64 / +9.80 / +4.00 ps and setup +46.57 ps at SS. 7,710 nets changed, 7,449 wires taken out;
  the partial route went from 27,193 violations in its first pass to 0 after 7 iterations,
  without stopping on DRT-1231.
- The second round (hold margin 6 ps, then the Vt swap and GDS) was running when the build
  stopped. Nothing was signed off.

A top trial against views written from that slice's clock-tree database (variant ``trial``, not a
layout of record) placed the slices' clock pins at 275.1 to 280.9 ps and the top's registers'
target at 596.8 ps in its tree stage, and its global route had no overflow (M2 17.6%, M4 22.7%);
repair_timing brought setup from -42.5 to +0.24 ps and hold from -13.9 to +10.0 ps (271 hold
buffers), in 20 min 51 s and 4.8 GB. A trial against the placed slice's Liberty view gave
nonsense clock latencies (slice tree 397.7 to 12,018 ps) and was stopped: a slice view needs at
least the clock tree.

Build at commit fb1ed47
-----------------------

The same command on a new clean clone at commit fb1ed47 (three pairs with the staging of four),
started at 00:30 on 2026-12-29, the flow pinned to eight cores. Synthesis took 12 minutes.
