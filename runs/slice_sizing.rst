Slice sizing and the MULTIPLIERS setting
========================================

The first synthesis of the slice ran at the planned ``MULTIPLIERS`` = 3 (commit 6759ca6, ORFS
synthesis at the slow corner, hierarchical, LVT first with RVT and SLVT, empty adder map). We then
synthesized the same RTL at ``MULTIPLIERS`` = 2 and ran the workload bench on both settings.

=======================  ===============  ==============
figure                   MULTIPLIERS = 3  MULTIPLIERS = 2
=======================  ===============  ==============
synthesized cells        75,953           68,330
area with macros, um2    20,396           19,469
standard-cell area, um2  9,208            8,281
dp without FP units      39,150           38,535
cycles per observation   13.41            19.78
cycles x multipliers     40.23            39.56
=======================  ===============  ==============

The specification plans about 26,000 cells a slice. Two multipliers come nearest, so the package
now sets ``MULTIPLIERS`` = 2, and the workload goal (at most 40.5) holds with more room than at
three. The count is still far off the plan, by a factor of 2.6. The FP units are larger than the
estimate assumed (about 3,900 cells for ``fp32_mul`` and 2,700 for ``fp32_add``), and the operand
selection of the datapath is the largest single block: it indexes every staging entry at run time
for every pair.

Datapath operand selection
--------------------------

Each pair's fixed share of chains means that a pair can only ever read a few staging fields, but
the first datapath indexed whole staging arrays with run-time indices, which synthesis could not
prune. The select is now an AND-OR over the fields that the pair's share reaches, worked out at
elaboration from the share table, and every result float is loaded from its one owning pair
through its own clock gate instead of a load multiplexer. The words are unchanged: every bench run
at two, three and four pairs printed the same lines as before.

=======================  ===============  ===============  ===============  ===============
module                   before, M = 2    after, M = 2     before, M = 3    after, M = 3
=======================  ===============  ===============  ===============  ===============
``spu_slice_dp`` alone   38,535           16,627           39,150           16,986
``spu_slice_seq``        7,641            7,423            7,543            7,365
slice, cells             68,330           46,250           75,953           53,254
slice, um2 with macros   19,469           17,663           20,396           18,494
=======================  ===============  ===============  ===============  ===============

Run-to-run noise of the synthesis is about 3%. The slice is still about 1.8 times the plan. What
remains is mostly the FP units (about 18,000 cells with the two accumulator adders) and about
6,800 staging flops. Fewer staging entries would need a change of schedule, which was not made.

The cycle figures come from the ``workload`` run of the top-level testbench, which measures the
difference in product time between a full window and one of about half the size at the ports.

Top level
---------

The top's first synthesis, with the slice as a black box, gave 35,845 cells (32,806 without
buffers), 6,008 flops and 4,589 um2, against the specification's estimate of about 19,000 cells.
Seven ``fp32_add`` in the tree (about 2,700 cells each) and the fill stations (about 270 bits
per stage on two branches) make most of it. ``MULTIPLIERS`` does not act on the top. As placed,
the whole block then comes to about 8 x 51,400 + 36,000 = 447,000 cells against the planned
227,000, with the slice figure from its placement (``slice_first_tree.rst``).
