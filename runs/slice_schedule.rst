Slice schedule at three and four pairs
======================================

Scratch runs of the bench's ``workload`` run on random windows of the sustained workload (the
interface note, Throughput and latency), each window written by ``model/gen_cases.py``'s
workload generator from a seed of its own (seeds 1000 to 1063), one window a run, on Verilator
benches built like ``make function-rates`` builds them. The figure of a window is its product time
(``p_tlast`` transfer to the first ``sp_tvalid``) over the busiest slice's 256 observations, times
the multipliers; the limit is 40.5, that is 2,592 cycles with four pairs and 3,456 with three.
None of these scratch benches, variants or probes is part of the repository; the variants were
copies of the RTL with the change named below.

Three pairs
-----------

Before commit fb1ed47 three pairs kept the staging of two pairs (two point slots, four w and t
entries, three turn entries). On windows 1000 to 1023 the workload took 3,444 to 3,524 cycles,
40.36 to 41.30, over the limit on 22 of the 24; 64 points of one observation a slice took 1,552
cycles, 1.617 times the rate formula. With the staging of four pairs (the commit) the same
windows take 3,352 to 3,364 cycles (39.28 to 39.42) and the rate shapes 1.094 (64 points of 1),
1.052, 1.031, 1.038 and, for one point of 256, 1.116 times the formula.

Four pairs
----------

The present schedule (unchanged by the commit) took 2,574 to 2,599 cycles on windows 1000 to
1023, mean 2,584.2; four windows were over 2,592 (1001: 2,594, 1008: 2,593, 1014: 2,595, 1019:
2,599, that is 40.61). All four are in the bench's workload case file, so the run at
MULTIPLIERS = 4 fails and is a listed miss.

A probe bound into the sequencer (scratch) counted each pair's issue cycles in window 1019.
In the slowest slice (slice 5, 256 observations in 64 points) every pair issued 2,448
products (9 an observation and 2.25 a point) in a phase of 2,559 cycles, so each pair stood
idle for 111 cycles; 40 more cycles lie outside the slices. Pairs 0 and 1, which carry the q
rows, were idle 5 cycles at the start and about 95 after their last q (cycle 2,364), when
only t chains that wait for r remain for them. Pairs 2 and 3, which carry the w steps and the
r rows, issue nothing until the first q rows land (cycle 27) and only w steps until the first
point's u is done, so they were idle 55 and 84 cycles in the first 200; they then stayed busy
to the end. The loss is structural: the pass-one work of pairs 0 and 1 (q, 6 products an
observation each) and of pairs 2 and 3 (w, 4 and 2) differ, so the pairs with little pass-one
work wait at the start and those with little pass-two work wait at the end.

Variants tried on windows 1000 to 1023 (mean product time in cycles, highest figure, windows over
the limit); the present schedule is 2,584.2, 40.61, 4:

============================================================  =======  =======  ========
variant                                                       mean     highest  over
============================================================  =======  =======  ========
q rows by observation parity on all four pairs, w steps on    n/a      47.47    24
pairs 0 to 2, both r rows on pair 3
q rows by parity on all pairs, r rows on pairs 0 and 1, t by  n/a      41.77    24
parity
the same, q before r in the pick order                        2,668.5  41.91    24
the same, q first of all                                      n/a      42.2*    all
t over four observations, one t chain in four moved from      2,672.0  41.94    24
pair 3 to each of pairs 0 and 1
q first of all, present shares                                n/a      46.3*    all
u rows over eight points: pairs 0 and 1 eight, pairs 2 and 3  2,604.1  40.83    24
four
u rows over eight points: pairs 0 and 1 seven, pairs 2 and 3  2,583.7  40.50    0
five
q row 0 of one observation in four on pair 2, q row 1 of      2,736.1  43.27    24
another on pair 3, t chains rebalanced
q row 1 of one observation in four on pair 3, one t chain     2,606.3  41.00    23
moved to pair 1
the same, q first on pair 3 (windows 1024 to 1063: 2,581.8,   2,579.8  40.44    0
40.55, 3 over)
the same with the u rows over eight points (seven, seven,     2,586.4  40.58    1
five, five)
the same as two rows up, u before q on pair 3                 2,580.5  40.42    0
q on pairs 2 and 3 with q first there (both at once)          2,694.1  42.50    24
the same, q after w on pair 2                                 2,704.8  42.69    24
q row 1 of odd observations on pair 3, q first on pair 3      2,638.3  41.48    24
q row 1 and row 0 of one observation in four each on pair 3   2,623.3  41.19    24
16 w and t entries                                            2,611.4  41.03    24
4 w and t entries                                             2,757.2  43.41    24
4 point slots                                                 2,584.5  40.61    3
pairs 2 and 3 share the q streams of pairs 0 and 1 and take   2,619.7  41.50    64 of 64
a q row when they have nothing else ready (windows 1000 to
1063)
============================================================  =======  =======  ========

``*`` window 1019 only. ``n/a``: the mean was not taken.

No variant kept every window under the limit. Moving q rows to pairs 2 and 3 gives them work
at the start, but a q row that waits behind their w steps holds one of the four q entries and
stalls pass one, and a q row that goes first delays the serial w chains. More w and t entries
let pass one run further ahead and leave a longer tail of pass-two work; fewer starve the middle.
The schedule at four pairs is therefore left as it was, and the miss stays open.

Tail shares at four pairs (commit 6a940a7)
------------------------------------------

The probe above, run again on window 1019 in 50-cycle bins, showed the loss in two places: pairs 2
and 3 stood idle for 54 and 77 of the first 100 cycles, and after pass one ended (cycle 2,400,
with 24 observations not yet accumulated) pairs 0 and 1 stood idle for 94 of the last 159 cycles
while pair 3 issued t chains to the end. So the t chains of the last observations of a product
(its tail) were given mostly to pairs 0 and 1, through a rotation of their own (even observations:
pair 0 three chains, pair 1 two, pair 2 one; odd: pair 0 two, pair 1 three, pair 3 one), which
makes 5 products an observation on pairs 0 and 1 and 4 on pairs 2 and 3 there. Each t result
register then takes the sum of either owner.

Scratch runs on the windows of seeds 1000 to 1031 (product time, mean and highest, and windows over
2,592), the tail's length read from a plus-argument of a scratch build:

=====================================================  =======  =======  ====
tail                                                   mean     highest  over
=====================================================  =======  =======  ====
none (the schedule before the commit)                  2,584.8  2,599    5
8 observations                                         2,583.8  2,598    4
12                                                     2,576.8  2,591    0
16                                                     2,568.9  2,583    0
18                                                     2,566.0  2,581    0
20                                                     2,566.0  2,580    0
22                                                     2,568.2  2,586    0
24                                                     2,573.8  2,590    0
32                                                     2,588.7  2,604    10
48                                                     2,621.3  2,634    32
16, all t chains of the tail on pairs 0 and 1          2,580.1  2,594    2
20, the same                                           2,580.9  2,596    2
20, pair 2 none and pair 3 one on odd observations     2,578.0  2,589    0
=====================================================  =======  =======  ====

A longer tail reaches back into pass one, where pairs 0 and 1 still carry the q rows. With a tail
of 20 (the commit) the windows of seeds 1032 to 1063 took a mean of 2,564.4 cycles and at most
2,583 (2,585.4 and 2,601, five over, before), seeds 2000 to 2031 2,565.1 and 2,579, and seeds 3000
to 3031 2,564.7 and 2,584: at most 40.38 on all 128, with every S*p word equal to the model's. The
bench's eight windows (``make function-rates``) give 2,559 to 2,574 cycles, 39.98 to 40.22, where
before the commit windows 1, 2, 5 and 7 took 2,593 to 2,599; its rate shapes give 1.139, 1.082,
1.054 and 1.104 times the formula, and one point of 256 1.585 times. At two and three pairs every
bench run gives the cycles it gave before.

Before that commit the workload run at four pairs was a listed miss, and the listing was seen to be
handled both ways: ``make function-rates RATE_MISSES=2/workload``
(a passing run listed) fails the target on ``2/workload``, and ``make function-rates
RATE_MISSES=`` (nothing listed) fails it on ``4/workload``.
