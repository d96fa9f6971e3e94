Beaufort-SPU implementation plan
================================

Beaufort-SPU is the matrix-free Schur complement product unit of a visual SLAM back-end. It
computes S*p for the preconditioned conjugate-gradient solve of the reduced camera system in
sliding-window bundle adjustment, and never forms S. A window holds up to 64 cameras, 512 points
and 2,048 observations. The design is built in ASAP7 at 937.5 MHz (1.06667 ns), the LPDDR5X-7500
command clock that the memory controller and both neighbours share.

The block has two levels. The slice ``spu_slice`` is hardened once and placed eight times
(``u_slice0`` to ``u_slice7``). The top ``spu_top`` holds the stream interfaces, the dealing of
points to slices, the fill bus, the adder tree that sums the slices' partial results and the
register ring. Everything seen at the ports is specified in the interface note. This note gives
the algorithm, the micro-architecture, the floorplan and the clocking, and derives the main sizes
and margins.

Algorithm
---------

With H = J^T J split into camera and point blocks, S = Hcc - Hcp Hpp^-1 Hpc. For one
observation j of point k seen by camera c, with Jacobian blocks Jc (2x6) and Jp (2x3):

- pass one gathers p_c, forms q = Jc*p_c and accumulates w_k += Jp^T*q,
- after the last observation of k, u_k = Hpp^-1*w_k,
- pass two forms r = q - Jp*u_k and scatter-adds Jc^T*r into camera c's accumulators.

Summed over every observation this gives S*p, since Jc^T*Jc*p_c is Hcc*p and the u term is the
Schur correction. The work is 36 multiplies an observation and 9 a point. The interface note,
section Arithmetic, fixes the order of every sum, so the Python model in ``model/`` is bit-exact
and the testbench compares words exactly.

Observations arrive sorted by point. The top deals each point whole to one of the eight slices
(least-loaded by observations, within 256 observations and 64 points a slice), and each slice runs
both passes over its own points and keeps partial camera sums. The read-out then adds the eight
partial sums in a fixed tree.

Slice
-----

Memories
~~~~~~~~

=====================  ====================  =====  ============  ===============================
store                  macro                 count  size (um)     word
=====================  ====================  =====  ============  ===============================
Jacobians              fakeram_256x128       4      16.72 x 84.0  Jc and Jp of one observation,
                                                                  576 bits over five macros
Jacobians              fakeram_256x64        1      16.72 x 42.0
indices and flags      fakeram7_256x32       1      8.36 x 42.0   camera, point-local index,
                                                                  first and last of point
q from pass one        fakeram_256x64        1      16.72 x 42.0  q (two floats)
inverse point blocks   fakeram7_64x256       1      33.25 x 46.8  upper triangle of Hpp^-1
p replica              fakeram7_64x256       1      33.25 x 46.8  p (six floats) of one camera
camera accumulators    fakeregfile_64x64     3      8.36 x 28.0   two of a camera's six sums
=====================  ====================  =====  ============  ===============================

There are twelve macros a slice, 96 in all, covering 11,188 um2 a slice. Each is a single-cycle
synchronous memory (218 ps typical clock to output, 50 ps setup and hold, 25 fF on each clock
pin). Only a typical timing view exists, so timing derates the macros by 10%, and every figure
that rests on them is an estimate. Every macro sits behind a wrapper (``spu_sram_*``,
``spu_regfile_64x64``), and its output is registered before it reaches arithmetic. The kit has no
usable simulation model of fakeram7_64x256 or fakeregfile_64x64, and the fakeram models OR a
write into the old word, so ``sim/`` holds models of our own for all five macro types.

Units
~~~~~

- ``spu_slice_fill`` captures fill-bus beats and writes the macros.
- ``spu_slice_seq`` runs the per-point schedule.
- ``spu_slice_dp`` stages operands and holds ``MULTIPLIERS`` multiplier-adder pairs.
- ``spu_slice_acc`` does the accumulator read-modify-write, the read-out and the post-reset clear.
- ``spu_ring_node`` and the slice's status registers sit in the ring domain.

Slice micro-architecture
------------------------

The slice runs both passes of the product on ``MULTIPLIERS`` multiplier-adder pairs. Each pair
is one ``fp32_mul`` feeding one ``fp32_add``. The adder takes its own output back as the running
sum, so a chain of dependent adds can take one product every three cycles. Each pair therefore
runs three threads, one issue a cycle in turn, and each thread runs one chain at a time. A chain
starts from -0, from the previous w of its point, or from q (for r), and takes its products in
the order of the arithmetic table. Since every sum stays inside one chain, the schedule never
changes a result word.

Jobs and pairs
~~~~~~~~~~~~~~

The work of an observation is cut into chains of five kinds.

====  ===========================  =======  ====================================
kind  chain                        length   starts from
====  ===========================  =======  ====================================
Q     q row r, Jc row by p         6        -0
W     w step i, Jp column by q     2        w of the previous observation, or -0
U     u row i, H row by w          3        -0
R     r row r, -Jp row by u        3        q[r]
T     t element i, Jc column by r  2        -0
====  ===========================  =======  ====================================

With three pairs each pair owns a fixed share, and every pair carries exactly twelve products an
observation and three a point:

- pair 0: q row 0, t0 to t2, u row 0
- pair 1: q row 1, t3 to t5, u row 1
- pair 2: the three w steps, both r rows, u row 2

Two pairs use another fixed share of the same chains. No fixed share of whole chains brings the
busiest of four pairs below ten products an observation, so with four pairs the shares change
with the work:

- pairs 0 and 1: the q rows and part of the t chains
- pairs 2 and 3: the three w steps, both r rows and the other t chains
- the t chains change hands between the two groups on alternate observations
- u row i of the k-th point of the slice runs on pair (i + k) mod 4
- the t chains of the last 20 observations of a product (its tail) go mostly to pairs 0 and 1,
  five products an observation each against four on pairs 2 and 3, since pairs 0 and 1 run out
  of q rows about 20 observations before pairs 2 and 3 run out of r rows

Every pair then carries nine products an observation and 2.25 a point on average. Three and four
pairs hold eight point slots, eight staging entries for the w and t chains and four for the q and
r chains and the accumulator updates, so that points of one or two observations overlap their own
dependent chains; two pairs hold two, four and three. Every setting gives the same words, at
about 20 cycles an observation with two pairs, 13 with three and 10 with four on the sustained
workload.

Every pair has one in-order stream per kind. When a thread comes free, the sequencer picks the
first stream whose next chain is ready, in the order U, W, R, then T if every T entry is taken,
then Q, then T. Pass one goes ahead because it feeds the long chain to u. The exception for T
keeps r from starving for entries. A chain is ready when its staging entry is loaded and every
operand will be in its register by the round that reads it. Each result register has a
countdown loaded at assignment with 3 * length + 4 cycles, so a chain can be assigned before
the value for its second or third round has landed.

Staging
~~~~~~~

Macro outputs go straight into staging registers, each group on its own clock gate, and the
operand multiplexers read only registers.

=========  =======  ======================================  ===================================
entries    count    contents                                freed when
=========  =======  ======================================  ===================================
Q          3        Jc, p of the camera                     both q rows have issued
W          4        Jp, and q as it comes back              the w steps have issued and q is in
                                                            the q memory
point      2        H, w of the point                       the three u rows have issued
u          2        u of the point                          every r row of the point has issued
R          3        Jp, q from the q memory                 both r rows have issued
T          4        Jc, and r as it comes back               the t elements have issued
t          3        t of the observation                    the three bank updates are sent
=========  =======  ======================================  ===================================

Pass one holds w for the point in flight and the one behind it, and u is held for the two points
that pass two reads. Pass one can therefore run up to two points ahead of pass two.

Per-point schedule
~~~~~~~~~~~~~~~~~~

For observation j of point k the steps are:

#. Pass one reads the index word, then Jc, Jp, p of the camera and, on the first observation of
   the point, H. These go into a Q entry, a W entry and the point slot.
#. Pairs 0 and 1 run q rows 0 and 1. Pair 2 runs the three w steps of j as soon as q is back
   and the w steps of j - 1 have landed. q is then written to the q memory.
#. After the w steps of the last observation of k, each pair runs one u row.
#. Pass two reads Jp, q and the index word of j into an R entry. Once u of k is assigned, it
   reads Jc into a T entry. Pair 2 runs both r rows, then pairs 0 and 1 run the six t elements.
#. The t entry is sent to the accumulators one bank a cycle.

From the last q product of a point to u the chain is about 32 cycles: 7 for q to come back, 10
for the last w step and 13 for u, with the start of each step overlapping the tail of the
previous one. Each pair issues 12 products an observation, so those cycles are covered by q and
t work of the neighbouring points on pairs 0 and 1, and by w and r work on pair 2. With pass one
up to two points ahead and points of at least two observations, at least four observations of
other work (48 issue cycles a pair) are in reach. The measured idle share is about 3 to 7%.

Single-port memories
~~~~~~~~~~~~~~~~~~~~

Each single-port macro takes at most one access a cycle. Pass two has fixed priority, and the
losing access retries in the next cycle.

=================  ==================================  =====================================
memory             pass two                            pass one
=================  ==================================  =====================================
Jc (jacobian0-2)   T entry load                        Q entry load
Jp (jacobian3-4)   R entry load                        W entry load, with the Q entry load
index              R entry load                        index read
q                  R entry load (read)                 write of q
=================  ==================================  =====================================

The fill bus writes only while no product runs. RTL assertions check that the fill bus never
meets a sequencer access and that the arbitration never grants both passes.

The Jacobians are spread so that the passes can read Jc and Jp apart:

==========  ===========================================
macro       floats
==========  ===========================================
jacobian0   Jc[0][0] to Jc[0][3]
jacobian1   Jc[1][0] to Jc[1][3]
jacobian2   Jc[0][4], Jc[0][5], Jc[1][4], Jc[1][5]
jacobian3   Jp[0][0] to Jp[0][2], Jp[1][0]
jacobian4   Jp[1][1], Jp[1][2]
==========  ===========================================

Beat 0 writes jacobian0 and the index word and holds its last two floats for one cycle, beat 1
writes jacobian1 and jacobian2, and beat 2 writes jacobian3 and jacobian4. The index word holds
the camera in [5:0], the point-local index in [11:6], last in [12] and first in [13].

Accumulators
~~~~~~~~~~~~

An update reads one bank word (two floats of a camera), registers it, adds the two t terms with
two ``fp32_add`` and writes the word back five cycles after the read. The two adders serve the
three banks in turn, one bank a cycle. A second read of the same camera in the same bank must
come at least six cycles after the first, so the write has landed. The sequencer keeps the last
five bank reads and holds an update that would break this, and an RTL assertion checks it in
every product. Updates leave in observation order, so every sum takes its terms in order.

A ``READ`` beat reads the bank in the cycle after it is taken, and the float is registered into
``red_data`` in the next cycle. In that same cycle +0 is written over the float with the write
mask, so the next product starts from zero. After reset the slice writes +0 to all 64 words of
the three banks in 64 cycles and only then raises ``ready``.

Measured throughput
~~~~~~~~~~~~~~~~~~~

The ideal is 36 / ``MULTIPLIERS`` cycles an observation plus 9 / ``MULTIPLIERS`` a point, which is
12.75 at three pairs and 19.1 at two for points of four observations. About 40 cycles of a
product lie outside the slices (7 before ``START`` and about 33 from the last update to the first
S*p beat). With four pairs the pairs that carry the w steps and r rows wait at the start of a
product for the first q rows and u, and at its end the tail's shares give most t chains to the
pairs that carry the q rows, which have no other work left (``runs/slice_schedule.rst``).
The testbench measures the sustained workload as the interface note defines it, on eight windows
(``make function-rates``):

============  =========================  ==================
multipliers   cycles an observation      times multipliers
============  =========================  ==================
2             19.99 to 20.05             39.98 to 40.11
3             13.12 to 13.14             39.35 to 39.42
4             9.996 to 10.055            39.98 to 40.22
============  =========================  ==================

Every setting meets the limit of 40.5 on these windows. With four pairs, scratch runs of 128 further
random windows of the same kind took at most 2,584 cycles (40.38), against 2,592
(``runs/slice_schedule.rst``).

Top level
---------

- ``spu_jac_ingress`` parses the Jacobian stream, checks its format, deals points and drives the
  load beats of the fill bus.
- ``spu_p_ingress`` broadcasts p beats and counts them against the window's camera count.
- ``spu_top_ctrl`` runs the phases and issues ``START``.
- The fill bus has a north and a south branch, and every slice sits behind two fill registers, so
  a beat reaches all eight slices in the same cycle. In each branch the bus runs once from west to
  east: station 0 feeds a pad register for each of the first two slices and station 1, which feeds
  the last two. A register stands at most every 350 um.
- One reduction station per slice sits between the slice and the tree.
- ``spu_reduce_tree`` adds ((0+1)+(2+3))+((4+5)+(6+7)) with seven ``fp32_add``.
- ``spu_sp_egress`` packs six floats a beat. A credit counter issues a read-out request only while
  the output buffer has room for every float in flight, so ``sp_tready`` never stalls the tree.
- ``spu_top_regs`` holds the top's ring registers. Configuration and status cross between the
  domains through ``spu_handshake``, and single bits through ``spu_sync``.

Read-out latency
~~~~~~~~~~~~~~~~

The specification limits the time from a slice's first accumulator read to the first S*p beat to
20 cycles. The path has room for one station between slice and tree.

=======================================  ======
step                                     cycles
=======================================  ======
register file read                       1
slice output register                    1
reduction station                        1
tree input register                      1
three adder levels of three stages       9
remaining five floats of the first beat  5
egress register                          1
total                                    19
=======================================  ======

One cycle is left, so the egress buffer may not add a register ahead of ``sp_tvalid``. An RTL
assertion checks the bound in every product.

Floorplan
---------

Slice
~~~~~

The slice core is sized from the specification's 54% starting utilization, counted as standard
cells plus macros over the core area. With the first estimate of 3,400 um2 of standard cells,
(11,188 + 3,400) / 0.54 = 27,000 um2, which is a core of about 169 x 160 um, the width about
10 um more than the height so that the die stays 2:1. The outline adds the core margin on top.
The first synthesis replaced the estimate. With two multipliers the standard cells take
7,442 um2 after the scan swap, so cells and macros come to 18,630 um2 and the core needs
34,500 um2 at 54%. Solving W x H = A with W = H + 10 gives a core of 191.81 x 181.44 um (eight-row
grid), and a 2.16 um margin makes the die 196.13 x 185.76 um. The tallest macro column
(174.72 um) fits, so the macros stand in four columns.

Macros stand in columns on the east and west sides of the slice. Their pin edge (the left edge in
the LEF) faces the datapath in the middle, so the west column is mirrored. Macros block M1 to M4
only, so their pins escape on M5 and M6 over the neighbouring column. The p replica and the
inverse blocks sit next to the operand staging, and the accumulators, fill capture and read-out
near the outer edge.

The clock pins ``clk`` and ``ring_clk`` sit at the middle of the inner edge, which faces the
central channel of the array. Every other pin is on the outer edge, which faces the slice's margin.

Top
~~~

The die is a 2:1 rectangle, 859.68 x 429.84 um with the slice above: a strip of 38.02 um, four
slices and three channels of 11.66 um across, and two margins of 23.76 um, two slices and a
central channel of 10.8 um up. The first estimate of 740 x 370 um grew with the slice and with the
top's logic. The slices form a 2 x 4 array with 12 um channels: the south row holds slices 0 to 3
(R0) from west to east, and the north row slices 4 to 7 (MX). The strip on the west edge holds the
ingress, egress, adder tree, control and the top ring node. Margins between the array and the north
and south edges carry the fill-bus branches and the reduction lanes of the row beside them, with
their stations. Slices block M1 to M6 and M7 runs north-south over them, so all east-west top
wiring runs in the margins.

The strip was first planned at about 20 um for a top of about 19,000 cells. The synthesized top has
35,845 cells and 4,589 um2, of which the adder tree alone is 2,330 um2, so a 20 um strip would have
been over 60% full before scan and repair. Placed freely, the tree spread into the margins and
channels, and the first global route overflowed on 11,342 edges (``runs/top_first_route.rst``). At
38 um the strip holds the whole tree at about a third of its area, and the margins grow to 23.76 um
to keep the die at 2:1.

Placement of the top follows the floorplan by three rules, each enforced by the flow:

- Global placement may use only the strip. The channels and margins carry placement blockages, and
  the stations are placed by hand in windows of 48 um along their margin and fixed.
- Fill station 0 of each branch stands just west of the first slice's fill pins (centred 86 um
  from the west edge), the pads of the first two slices over their slices' fill pins, and fill
  station 1 one hop of 350 um further east (centred 436 um), west of the third slice's fill pins,
  so that the bus crosses each part of a margin once. Each reduction station sits halfway between
  its slice's pins and the strip, or beside the strip for slices 0 and 4. A station's registers
  stand in bit order, each with the cells on its input and output beside it.
- The fill bus first had station 1 halfway along the margin, feeding all four slices of its row,
  so that between the first and the second slice the margin carried the bus twice, east to station 1
  and back west to the first two slices. With the reduction lanes and scan chains beside them, the
  global route of that layout used about 90% of the margins' horizontal tracks there and overflowed
  on M4 and M6 (``runs/top_third_route.rst``). The pads take the place of station 1 for the near
  slices, at 1,088 more registers.
- The top's scan chains keep to the strip or to one margin. Stitched by x alone, a chain ran from
  one margin to the other over the slices.
- After global placement the margins are opened for repair buffers, while the channels stay closed
  to every legalization. A buffer that lands in a column channel would join wires across the slices,
  where no horizontal layer is free.
- The strip's registers that capture each slice's ``ready`` and ``done`` stand in the strip's
  corner on the slice's row, beside the array. Placed among the strip's other logic, the register
  of slice 3 stood 270 um up the strip, the buffers of its net were placed on the straight line over
  the slices, and legalization left one unbuffered hop of 440 um (run 12 in
  ``runs/top_third_route.rst``).
- The ring reset leaves the synchronizer through one register for each row and then one register
  for each slice, each an instance of ``spu_reset_stage``, so that every slice's register sits by
  its slice's pin. As one vector in one block, synthesis merged the eight equal registers into one,
  whose net then ran from the south margin straight over two slices to the north row.

- ``p_`` and ``sp_`` pins are on the west edge.
- ``jac_`` pins are on the north edge over its first 60 um or so, on M5 and M7, because 259 pins do
  not fit on the 38 um above the strip.
- ``clk`` and ``ring_clk`` sit side by side on the south edge under the array's centre.
- ``ring_in_``, ``ring_out_``, the resets and ``scan_`` are on the south edge under the strip.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is a flop with at most one buffer to its pin. Inside the slice a port path is the
scan flop's clock to output (about 110 ps at SS), a buffer (45 ps), up to 100 um of wire (30 to
50 ps), setup (up to 55 ps at an SRAM) and 35 ps of uncertainty, about 250 to 300 ps. We leave 40%
of the period (427 ps) inside and give 60% (640 ps) to the top, which covers a fill station's
clock to output, one buffered hop of at most 350 um (160 to 250 ps) and the 20 ps of skew between
slice clock pins. Ring ports get half the ring period. Scan ports also leave 60% of their own
clock's period to the top and keep 40% inside, and ``scan_en`` is static through a shift. One
budget file holds these shares, each as the part of the port clock's period left to the top, and
both levels read it. At the top's scan ports the tester takes 30% of the shift cycle, which leaves
30% (3 ns) for the repeaters between a port and its slice, up to 1,200 um along the strip and a
margin.

Clocking
--------

The top trunk runs from the south pin up the centre channel to the array's centre, then east and
west in the central channel as an H-tree to the four column centres. Each leaf drives the clock pins
of the slice above and the slice below, so all eight slice pins see the same wire.

================================  ========  ===========================================
budget                            figure    reason
================================  ========  ===========================================
top trunk insertion               250 ps
slice insertion                   300 ps
margin to the insertion limit     50 ps     limit 600 ps from the block clock pin
skew inside a slice               60 ps     flops and SRAM clock pins together
skew between slice clock pins     20 ps
margin to the skew limit          20 ps     limit 100 ps across both levels
================================  ========  ===========================================

The 15 SRAM clock pins of a slice load 25 fF each, against about 0.45 fF for a flop. They stay in
the tree and are balanced with the flops, each on a leaf driver of its own sized for its load, so
they are neither early, as on a separate macro tree, nor late, as on a flop leaf. The clock report
lists them apart. No clock edit after the tree goes without a new skew report.

Top flops in the strip and margins get branches balanced to the slices' insertion. A station next to
its slice takes that slice's leaf, so the common clock path is long. A station halfway along a far
lane shares only the trunk with its slice, and its hold rests on the hop of about 300 um, which flat
timing with OCV must show. On the routed top the ECO brings the slices' clock pins to 275 ps at SS,
the top's register branches to 560 ps and the branches of the stream port registers to 585 ps, so
that every slice instance's sinks and the top's registers stay within 100 ps of each other and the
port registers fall inside the window of the section below. ``ring_clk`` has a trunk of its own beside the one of ``clk``, of the same
shape, to the slices' ``ring_clk`` pins, and a tap for the top's ring registers, held to the same
insertion and skew limits. A clock gate with more than 600 registers is copied, one copy for each
band of the strip, so that no tree below a gate spans the strip's whole height.

Port timing
~~~~~~~~~~~

The stream ports (``jac_*``, ``p_*`` and ``sp_*``) are timed against the neighbours' clock. The
specification's clock targets balance the PCG engine and the linearization block to 600 ps of
insertion delay, and we take that as their arrival at SS. At FF we take 420 ps. The neighbours'
trees are built in the same kit to the same insertion, so we take them to shrink between corners as
our own tree does. On top run 26 the port registers' mean arrival was 388.5 ps at FF against 555.5
ps at SS, a ratio of 0.70, and 600 x 0.70 = 420 ps.

Each stream delay is offset by d, the neighbours' arrival minus our own mean clock arrival at that
corner, which is where the port budgets count from:

=========  ====================  =================
port       maximum delay         minimum delay
=========  ====================  =================
input      budget + max(d, 0)    min(d, 0)
output     budget + max(-d, 0)   min(-d, 0)
=========  ====================  =================

An input's maximum delay grows where the neighbour launches later, and an output's minimum delay
goes negative where the neighbour captures later, because the output must hold past the
neighbour's later edge. A maximum delay never falls below its budget and a minimum delay never
rises above 0, so the offsets can only make a check harder. Setup is closed at SS, and hold at SS
and FF, in both modes. The typical corner, which the specification does not close, is timed from
our own mean arrival. The clock report holds every port register within 30 ps of the neighbours'
arrival and under the insertion limit, as the interface note gives in section Clock arrival.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps, with its pins on M6. The SRAMs' M4 pins are
reached by the M5 straps. The top grid is an M8 and M9 mesh with via stacks through M7 to the slices'
M6 pins. The 3% static drop of the specification is shared because the drops of the two levels add:
1.0% in the slice and 2.0% at the top. For IR analysis each 256x128 macro takes 3 mW, each 256x64 or
64x256 2 mW and every other macro 1 mW. SLVT is limited to 28% of cells and hold buffers to under 10%
of cell area, both measured by our own scripts.

Resets, crossings and test
--------------------------

- There are two domains. Every crossing goes through ``spu_sync`` or ``spu_handshake``.
- Each raw reset reaches only its synchronizer, and every flop has a synchronous reset, because no
  ASAP7 scan flop has an asynchronous one.
- Clock gates (``spu_clock_gate`` on an ICG cell, test enable on ``scan_en``) cover the slice datapath,
  fill capture and accumulators, the tree and the egress. A gate opens while its domain's reset is
  asserted, so a synchronous reset reaches every gated flop.
- Full scan: flops are swapped to SDFH and stitched by location by our own odb scripts. A chain holds
  one clock domain, never ends on a synchronizer's first stage and holds at most 1,000 flops.
