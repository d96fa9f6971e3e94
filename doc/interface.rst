Beaufort-SPU interface
======================

Beaufort-SPU computes the product S*p of the reduced camera system without forming S. The
Jacobians of one window are loaded once over the Jacobian stream. Each p vector that the PCG
engine sends on the p stream is then answered with S*p on the S*p stream. Configuration and
status are reached over a byte-wide register ring. This note gives everything that is seen at
the ports and registers of ``spu_top`` and of the slice ``spu_slice``, to the level needed to
verify the design.

All numbers are IEEE 754 binary32 words. Bit 0 is the least significant bit of every field.
Float ``i`` of a vector occupies bits ``[32*i+31:32*i]`` of its beat.

Arithmetic
----------

Every multiply and add follows these rules, in the unit ``fp32_mul`` and ``fp32_add`` alike.

- An operand whose exponent field is 0 (zero or subnormal) is taken as zero of its sign.
- A NaN operand gives the quiet NaN 0x7FC00000. So do inf*0 and inf + (-inf).
  Other infinities follow IEEE 754.
- The exact result is rounded to nearest, ties to even, at 24 significant bits with an
  unbounded exponent. A rounded magnitude of at least 2^128 gives infinity. A rounded magnitude
  below 2^-126 gives zero with the sign of the rounded result.
- An exact zero sum is +0, except (-0) + (-0), which is -0. Adding -0 therefore leaves every
  operand unchanged.

The order of every sum is fixed, so the reference model and the RTL agree bit for bit. In the
formulas below, ``seq(x0, x1, ..., xn)`` means ``(((-0 + x0) + x1) + ...) + xn``, evaluated
left to right, and each product is rounded before it is added.

For observation ``j`` of point ``k`` with camera ``c``, held in slice ``s``:

================  ============================================================================
value             order
================  ============================================================================
``q[r]``          ``seq(Jc[r][0]*p[c][0], ..., Jc[r][5]*p[c][5])`` for rows r = 0, 1
``w[k][i]``       ``seq`` over the observations of k in stream order, each contributing
                  ``Jp[0][i]*q[0]`` and then ``Jp[1][i]*q[1]``, for i = 0, 1, 2
``u[k][i]``       ``seq(H[i][0]*w[0], H[i][1]*w[1], H[i][2]*w[2])``, with H the symmetric
                  matrix rebuilt from the point record's upper triangle
``r[r]``          ``((q[r] + (-Jp[r][0])*u[0]) + (-Jp[r][1])*u[1]) + (-Jp[r][2])*u[2]``
``t[i]``          ``seq(Jc[0][i]*r[0], Jc[1][i]*r[1])`` for i = 0 ... 5
``a[s][c][i]``    starts at +0 and becomes ``a[s][c][i] + t[i]`` for every observation of
                  camera c in slice s, in the order in which the slice received them
``(S*p)[c][i]``   ``((a[0]+a[1]) + (a[2]+a[3])) + ((a[4]+a[5]) + (a[6]+a[7]))``, with
                  ``a[n] = a[n][c][i]``
================  ============================================================================

Note that ``-Jp`` is a sign flip and exact, so ``r`` is ``q - Jp*u`` subtracted term by term.
A camera that no observation of a slice uses leaves that slice's partial sum at +0.

Top ports
---------

==================  ====  =====  ==========  ==================================================
port                dir   width  clock       function
==================  ====  =====  ==========  ==================================================
``clk``             in    1                  core clock, 937.5 MHz
``ring_clk``        in    1                  ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``           in    1      none        core reset, active low, asynchronous at the pin
``ring_rst_n``      in    1      none        ring reset, active low, asynchronous at the pin
``jac_tdata``       in    256    clk         Jacobian stream data
``jac_tvalid``      in    1      clk         Jacobian stream valid
``jac_tlast``       in    1      clk         last beat of a window
``jac_tready``      out   1      clk         Jacobian stream ready
``p_tdata``         in    192    clk         p of one camera, six floats
``p_tvalid``        in    1      clk         p stream valid
``p_tlast``         in    1      clk         last p beat of a vector
``p_tready``        out   1      clk         p stream ready
``sp_tdata``        out   192    clk         S*p of one camera, six floats
``sp_tvalid``       out   1      clk         S*p stream valid
``sp_tlast``        out   1      clk         last S*p beat of a vector
``sp_tready``       in    1      clk         S*p stream ready
``ring_in_data``    in    8      ring_clk    ring byte in
``ring_in_valid``   in    1      ring_clk    ring byte valid
``ring_out_data``   out   8      ring_clk    ring byte out
``ring_out_valid``  out   1      ring_clk    ring byte valid
``scan_en``         in    1      none        scan shift enable, low in functional mode
``scan_in``         in    106    none        scan chain inputs
``scan_out``        out   106    none        scan chain outputs
==================  ====  =====  ==========  ==================================================

The three streams follow AXI4-Stream. A beat transfers on a rising edge of ``clk`` where valid
and ready are both high. ``jac_tready`` and ``p_tready`` come straight from flops.

Jacobian stream
---------------

A window is a sequence of records, and ``jac_tlast`` marks the final beat of the window. The
first beat of every record carries its type in bits [255:248]. Bits that the tables do not name
must be zero and are ignored.

The window header is one beat and comes first.

=============  ============  =================================================
bits           field         range
=============  ============  =================================================
[255:248]      type          0x01
[6:0]          cameras N     1 to 64
[25:16]        points P      1 to 512
[43:32]        observations  1 to 2048
=============  ============  =================================================

Each point is then sent as one point record followed by its observation records. Points are
numbered 0 to P-1 in the order in which they arrive, and observations in order within the
window.

Point record, one beat:

=============  ==================  =================================================
bits           field               contents
=============  ==================  =================================================
[255:248]      type                0x02
[203:192]      observations n      number of observation records that follow, 1 to 256
[191:0]        H                   upper triangle of the point's inverse block, floats
                                   h00, h01, h02, h11, h12, h22 as float 0 to 5
=============  ==================  =================================================

Observation record, three beats:

=====  ===========  ===========  ===============================================
beat   bits         field        contents
=====  ===========  ===========  ===============================================
0      [255:248]    type         0x03
0      [197:192]    camera c     0 to N-1
0      [191:0]      Jc row 0     Jc[0][0] ... Jc[0][5] as float 0 to 5
1      [191:0]      Jc row 1     Jc[1][0] ... Jc[1][5]
2      [95:0]       Jp row 0     Jp[0][0] ... Jp[0][2] as float 0 to 2
2      [191:96]     Jp row 1     Jp[1][0] ... Jp[1][2] as float 3 to 5
=====  ===========  ===========  ===============================================

Dealing
~~~~~~~

Each slice holds at most 256 observations and 64 points. When a point record arrives, the
point is given whole to one slice, chosen among the slices that still have a free point entry
and room for its n observations. Of those, the slice holding the fewest observations is taken,
and a tie goes to the lowest slice number. The point's observations follow it into that slice.

A window is rejected when some point finds no such slice. A window of more than 2,048
observations cannot occur, but some legal windows cannot be held whole-point by any dealing.
An example is 409 points of 5 observations (2,045 observations), because a slice holds at most
51 such points and eight slices hold 408. The exact condition for acceptance is that the rule
above places every point, and the reference model applies the same rule. Windows that some other
whole-point dealing could hold but this rule cannot also exist, and are refused too. Both cases
are limits of the required memory sizes.

Format checks
~~~~~~~~~~~~~

The window is refused with the ``FORMAT`` error when any of these is seen, and with the
``REJECT`` error when dealing fails:

- a first beat whose type is not the one expected at that place in the window,
- a header count outside its range,
- a point record with n = 0 or n > 256,
- an observation whose camera index is N or above,
- ``jac_tlast`` on any beat other than the last beat of the last observation of point P-1, or
  missing there, or a total of observations that differs from the header's.

Checks are made in stream order, so a window is refused at its first bad beat, and the total of
observations is compared only at the last beat. If one beat breaks a format rule and dealing fails
on it too, only ``FORMAT`` is set. A first beat other than a header in EMPTY or READY starts a
window that is refused with ``FORMAT``, and in READY it discards the loaded window.

A refused window leaves no window loaded. The rest of its beats are accepted and dropped up to and
including the beat with ``jac_tlast``. The error bit is set within 4 cycles of the bad beat and is
sticky until it is cleared over the ring or by core reset. The p stream is not accepted until a
window has loaded without error.

p and S*p streams
~~~~~~~~~~~~~~~~~

A p vector is N beats, beat c holding p[c][0] to p[c][5], with ``p_tlast`` on beat N-1. The
answer is N beats on the S*p stream, beat c holding (S*p)[c][0] to (S*p)[c][5], with
``sp_tlast`` on beat N-1.

- A short vector (``p_tlast`` on beat m < N-1) starts no product. The block answers with N beats
  in which every float is 0x7FC00000, ``sp_tlast`` on beat N-1, and sets ``P_SHORT``. The loaded
  window stays loaded.
- A long vector (no ``p_tlast`` by beat N-1) sets ``P_LONG``. Beats N onwards are accepted and
  dropped up to and including the beat with ``p_tlast``. The product then runs on the first N
  beats, and the answer is the normal S*p.
- A product never uses p from an earlier vector, because every camera's p is written before
  the product starts.

Phases
~~~~~~

=========  ===============  ============  ====================================================
phase      ``jac_tready``   ``p_tready``  leaves for
=========  ===============  ============  ====================================================
INIT       0                0             EMPTY once every slice has cleared its accumulators
EMPTY      1                0             LOAD on a header beat
LOAD       1                0             READY on the last beat of a good window, EMPTY on a
                                          refused one
READY      see below        see below     LOAD on a header beat, P_IN on a p beat
P_IN       0                1             PRODUCT on the p beat with ``p_tlast`` (N beats or
                                          more), ANSWER on a short vector
PRODUCT    0                0             REDUCE when every slice is done
REDUCE     0                0             READY once the last S*p beat has transferred
ANSWER     0                0             READY once the last NaN beat has transferred
=========  ===============  ============  ====================================================

After the beat with ``jac_tlast``, ``jac_tready`` stays low for up to three cycles while the
window is judged, and only then does the phase become READY or EMPTY.

In READY at most one of the two readies is high in any cycle, and p goes first. Both readies are low
in the first cycle of READY. In each cycle of READY the controller samples both valids. If
``p_tvalid`` was high, ``p_tready`` is high in the next cycle. Otherwise, if ``jac_tvalid`` was
high, ``jac_tready`` is high in the next cycle. So with both valid from the same cycle, the p vector
runs first against the loaded window, and the new window loads after the answer. A header that
transfers in READY discards the loaded window.

Note that a ready may fall while its valid is high, as AXI4-Stream allows.

The window stays loaded across any number of p vectors. ``jac_tready`` is low from the first p
beat of a vector until the last beat of its answer has transferred.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each slice retires one observation in about ``36 / MULTIPLIERS`` cycles, plus ``9 /
MULTIPLIERS`` cycles a point, while consecutive observations of the slice use different
cameras. The time is counted from the ``p_tlast`` transfer to the first ``sp_tvalid``, against the
busiest slice's observations and points, and "about" means within 15%. With ``MULTIPLIERS`` = 3
and points of 4 observations this is 12.75 cycles an observation. The product time of a vector is
set by the busiest slice. Observations of one camera that lie closer than the accumulator
turnaround stall the slice (see the slice's accumulators below), and no other stall depends on
the data.

The rate holds for points of up to 32 observations. A larger point is bounded by its own chain
instead: the order of the sums keeps pass one at 6 cycles an observation or more, and the point's
u waits for the whole of pass one. One point of 256 observations alone in a slice takes 3,655
cycles with four multipliers (1.58 times the rate), 3,433 with three (1.12 times) and 4,949 with
two (1.07 times).

Cycles times multipliers may not exceed 40.5 on the sustained workload. The sustained workload is
a full window of 64 cameras in points of 2 to 8 observations (mean about 4), with consecutive
observations of a slice on different cameras. Its figure is the time from the ``p_tlast``
transfer to the first ``sp_tvalid``, divided by the busiest slice's observations.

From the cycle in which a slice presents the first accumulator read address to the first
``sp_tvalid`` takes at most 20 cycles of ``clk``.

Register ring
-------------

The ring is a chain of nodes, each one register stage of ``ring_clk``: the top node, slices 0 to
7, and an output register in the top. A byte presented at ``ring_in`` leaves ``ring_out`` ten
cycles later.

A frame is two bytes in consecutive cycles, a header and a data byte, and frames are separated by
at least one cycle with ``ring_in_valid`` low. Valid bytes after the second byte of a frame pass
unchanged.

========  ===========  =====================================================
bits      field        contents
========  ===========  =====================================================
[7]       write        1 for a write, 0 for a read
[6:3]     node         0 for the top, 1 + s for slice s, 9 to 15 reach no node
[2:0]     register     register number in that node
========  ===========  =====================================================

A write stores the data byte in the addressed register and passes the frame on unchanged. A read
replaces the data byte with the register's value. Every other node passes the frame unchanged.
Writes to read-only registers and reads of write-only registers leave the frame unchanged.
Registers not listed read as zero.

Top node registers:

====  ============  ======  =========================================================
reg   name          access  contents
====  ============  ======  =========================================================
0     ``IDENT``     RO      0x5C
1     ``STATUS``    RO      sticky errors: [0] ``FORMAT``, [1] ``REJECT``, [2] ``P_SHORT``,
                            [3] ``P_LONG``
2     ``CLEAR``     WO      a 1 in bit b clears ``STATUS`` bit b in the core
3     ``PRODUCTS``  RO      products completed with a normal answer, modulo 256
====  ============  ======  =========================================================

Slice node registers:

====  ==============  ======  ======================================================
reg   name            access  contents
====  ==============  ======  ======================================================
0     ``OBS_LO``      RO      observations of the slice in the last product, [7:0]
1     ``OBS_HI``      RO      the same count, bit 8 in bit 0, other bits read 0
2     ``POINTS``      RO      points of the slice in the last product, [6:0], other bits
                              read 0
3     ``CYCLES_LO``   RO      ``clk`` cycles from ``START`` at the slice to ``done`` rising
                              in the last product, [7:0], saturating at 65535
4     ``CYCLES_HI``   RO      the same count, [15:8]
====  ==============  ======  ======================================================

Status and counts live in the core and reach the ring through ``spu_handshake``. A ring read
returns the value of the last completed transfer, and a change in the core is visible on the ring
within 12 ``ring_clk`` cycles. A ``CLEAR`` write reaches the core within 8 ``ring_clk`` cycles of
the data byte leaving the top node. If a clear and a new error of the same bit meet in one core
cycle, the error wins. Ring access is allowed in every phase, and a product never waits for the
ring.

Clock arrival
-------------

The stream ports (``jac_*``, ``p_*`` and ``sp_*``) are timed against the neighbouring blocks'
clock, and the specification's input and output delays count from its edge. The specification's
clock targets balance the PCG engine and the linearization block to 600 ps of insertion delay,
which we take as their arrival from the ``clk`` pin at the slow corner. At the fast corner we take
420 ps, as derived in the plan, section Port timing.

The clock report holds every port register within 30 ps of the neighbours' arrival and never over
the 600 ps insertion limit:

======  ==================  ====================
corner  neighbours' clock   port registers
======  ==================  ====================
SS      600 ps              570 to 600 ps
FF      420 ps              390 to 450 ps
======  ==================  ====================

Resets
------

Both resets are active low and asynchronous at the pins. Each reaches only its own synchronizer
in the top, and every flop of the block is reset synchronously from there. Both clocks must run
while either reset is asserted. Outside reset ``ring_clk`` may stop. A product does not wait for
it, and the ring copies catch up within 12 ``ring_clk`` cycles once it runs again.

==============  ===========================  ===============================================
reset           minimum asserted length      effect
==============  ===========================  ===============================================
``rst_n``       64 cycles of ``clk``         the core domain returns to INIT, every stream
                                             ready and ``sp_tvalid`` fall within 4 cycles of
                                             the pin (``sp_tvalid`` even with ``sp_tready``
                                             low), and the loaded window and every error
                                             flag are lost
``ring_rst_n``  8 cycles of ``ring_clk``     the ring nodes and the ring copies of status
                                             clear, and the frame in flight is lost. The
                                             copies show the core's values again within 12
                                             ``ring_clk`` cycles of the end of the ignore
                                             time. The core carries on unaffected.
==============  ===========================  ===============================================

No port accepts a transfer while the logic behind it is in reset. After ``rst_n`` rises, each
slice clears its 64 accumulator entries and only then reports ready, so ``jac_tready`` rises
within 80 cycles after ``rst_n`` rises, and a beat offered earlier waits.

The first four rising edges of ``ring_clk`` after ``ring_rst_n`` rises are the ring's ignore time.
A frame whose header comes at one of them is dropped whole, with the bytes that follow it up to
the next cycle with ``ring_in_valid`` low, and none of it reaches ``ring_out``. A frame whose
header comes at the fifth edge may pass or be dropped, and one from the sixth edge on passes.

Each reset alone leaves the other domain's logic running. A core reset during a ring transfer leaves
the ring copies of status at their last value until the core sends new ones. After a core reset the
copies read the reset values within 12 ``ring_clk`` cycles of the end of INIT. A ring reset during a
``CLEAR`` write may lose the clear. The handshakes between the domains return to idle by the end of
either reset, because each minimum length covers the other side's synchronizer and acknowledge.

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` high. Chain 0 threads the ring-domain
flops of slices 0 to 7, chain 1 the ring-domain flops of the top, chains 2 to 9 the core flops of
the top, and chain 10 + 12*s + k (k = 0 to 11) the core flops of slice s. Each chain holds one clock
domain, at most 1,000 flops, and never ends on the first stage of a synchronizer. Scan flops have
only an inverting output, so a chain may invert. In functional mode ``scan_en`` is low and every
scan output is held low, since each port is gated with ``scan_en`` beside its pad buffer. After
scan shift both resets are asserted, each for its minimum length, before functional use.

Slice ports
-----------

The slice is a hardened block, instantiated eight times as ``u_slice0`` to ``u_slice7``. Every
input goes to a flop with at most a buffer between, and every output comes from a flop. The ring
input is the exception, because the node substitutes read data through one multiplexer ahead of its
output register, which is a 100 MHz path.

===================  ====  =====  ==========  ===============================================
port                 dir   width  clock       function
===================  ====  =====  ==========  ===============================================
``clk``              in    1                  core clock
``ring_clk``         in    1                  ring clock
``rst``              in    1      clk         core reset, active high, synchronous
``ring_rst``         in    1      ring_clk    ring reset, active high, synchronous
``slice_id``         in    3      static      slice number, tied in the top
``fill_valid``       in    1      clk         fill bus beat valid
``fill_kind``        in    3      clk         beat kind
``fill_addr``        in    11     clk         address, by kind
``fill_data``        in    256    clk         data, by kind
``ready``            out   1      clk         accumulators cleared after reset
``done``             out   1      clk         the last product has finished
``red_valid``        out   1      clk         read-out data valid
``red_data``         out   32     clk         read-out data
``ring_in_data``     in    8      ring_clk    ring byte from the previous node
``ring_in_valid``    in    1      ring_clk
``ring_out_data``    out   8      ring_clk    ring byte to the next node
``ring_out_valid``   out   1      ring_clk
``scan_en``          in    1      none        scan shift enable
``scan_in``          in    13     none        chain 0 ring domain, chains 1 to 12 core
``scan_out``         out   13     none        tied low until scan insertion
===================  ====  =====  ==========  ===============================================

Fill bus
~~~~~~~~

The fill bus carries loads, p and commands from the top to every slice. Every slice sits behind
the same number of fill registers, so a beat reaches all eight slices in the same cycle and the
order of beats is kept. ``fill_addr[10:8]`` names the slice for the kinds that go to one slice.

=====  ===========  ==============================  ==========================================
kind   name         ``fill_addr``                   ``fill_data``
=====  ===========  ==============================  ==========================================
0      ``OBS0``     slice, observation [7:0]        beat 0 of the observation record, with
                                                    [213:208] the point's local index, [214]
                                                    last observation of the point, [215] first
1      ``OBS1``     slice, observation [7:0]        beat 1
2      ``OBS2``     slice, observation [7:0]        beat 2
3      ``POINT``    slice, point [5:0]              the point record
4      ``P``        camera [5:0]                    [191:0] p of the camera, to every slice
5      ``START``    unused                          [6:0] N, and for slice s,
                                                    [32+16*s+8:32+16*s] its observations and
                                                    [32+16*s+15:32+16*s+9] its points
6      ``READ``     camera [8:3], float [2:0]       unused
=====  ===========  ==============================  ==========================================

Observation and point indices are local to the slice, counted from 0 in dealing order, and the
observations of a point are contiguous. ``START`` begins a product in every slice. ``done`` falls
in the cycle after ``START`` is taken and rises when every accumulator write of the product has
landed. ``READ`` asks every slice for one partial sum. Each slice answers two cycles after the
beat is taken at its port, with ``red_valid`` high and ``red_data`` the float, and then writes
+0 over that float. All slices answer in the same cycle.

The top sends ``READ`` only after every ``done`` is high, and nothing during the post-reset clear.
A slice ignores a beat of a kind it does not expect in its present state, and kind 7.

Slice accumulators
~~~~~~~~~~~~~~~~~~

Each camera's six sums sit in three register files, two floats a word. An update reads the word,
registers it, adds in three stages and writes it back, so two reads of one camera are at least
six cycles apart. A scatter to a camera whose update is still in flight waits until the write has
landed. There is no bypass, so every sum takes its terms in observation order.

Single-port memories
~~~~~~~~~~~~~~~~~~~~

The Jacobian, index and q memories have one port each. In each cycle at most one access reaches
each of them. When pass one and pass two of different points need the same memory in one cycle,
pass two goes first, because it retires observations and frees the sequencer's buffers. The fill
bus writes only while no product runs, so it never meets either pass.
