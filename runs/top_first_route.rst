Top: first clock tree and global route
======================================

The top was synthesized again from the current RTL, because the earlier top netlist still had
the 74-chain scan ports (the check ``no port matches scan_in[74]`` stopped its first tree). It
was floorplanned against the slice abstract written after the slice's global route (the LEF is
the same as the routed slice's), placed, and given a clock tree with the stock builder. The
slices' timing views give the ``clk`` pin a clock tree path of 285 to 461 ps at SS, which the
builder takes as the slices' insertion and balances the top's registers against.

Clock tree
----------

::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3081
    [INFO CTS-0101]  Average sink wire length 683.43 um
    [INFO CTS-0102]  Path depth 10 - 11
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 35 delay buffers

A diagnostic session on the same placement (placement parasitics, SS) read 272 of the top's
register clock pins (those of the top module itself, before the script stopped) at 838 to
1,238 ps from the ``clk`` pin, a median of 881 ps. That is over the
600 ps insertion limit on its own, and the spread of 400 ps is over the 100 ps skew limit. The
register sinks are spread over 575 x 300 um (the stations beside the slices and the west strip),
so the register tree is ten buffers deep on a 683 um average sink wire.

The first attempt ran hold repair after the tree and stopped with RSZ-0060 after 10,996 hold
buffers, with input-port hold still at -199 ps (``u_jac_ingress/in_data[51]``). The input
delays count from the registers' mean arrival, and the registers' arrivals spread over 400 ps,
so the late port registers miss hold by most of that spread. Setup repair spent its time on ``scan_en`` and ``scan_in`` into the slices at the functional
period. Sign-off holds ``scan_en`` by case analysis in both modes, so the flow mode now takes
setup from ``scan_en`` and the scan ports out, and the tree hook repairs setup only.

=================================  ==============  ==============
after the tree, SS, estimated      first attempt   second attempt
=================================  ==============  ==============
setup WNS                          -828 ps         -275 ps
worst setup endpoint               u_slice7/       u_slice7/
                                   scan_en         fill_data[5]
hold WNS                           -199 ps (after  -455 ps (no
                                   repair)         hold repair)
hold buffers                       10,996          none
=================================  ==============  ==============

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1944881        602743           30.99%             3 /  1 / 5062
    M3             2393068        589136           24.62%             1 /  2 / 3550
    M4             1839036        538343           29.27%             4 /  1 / 1332
    M5             1753355        278847           15.90%             1 /  2 / 390
    M6             1162190        298337           25.67%             4 /  0 / 1005
    M7             1181002         19687            1.67%             0 /  1 /  3
    Total         10273532       2327093           22.65%            13 /  7 / 11342
    [ERROR GRT-0116] Global routing finished with congestion.

The global route ran 30 extra iterations in 55 minutes and ended with 11,342 overflowing
edges, so detailed routing was not started. The overflow is on M2 to M4, where the top's
cells sit in the 20.7 um west strip and the 11.7 um and 10.8 um channels between the slices.
The slices' abstracts block M1 to M6, so every top net between two slices runs through a
channel below M7, and M7 itself carries only 1.7% of the demand. The fill and reduction
buses (256 and 32 bits to each slice) and their stations all crowd the same channels.

Next
----

- Build the top register tree by hand as the plan's H-tree, from the ``clk`` pin to the eight
  slice pins and to a few taps for the strip and the stations, and delay the slice pins
  rather than the top's registers, so that both levels meet 600 ps and 100 ps.
- Widen the channels to what the buses need, or move the fill and reduction stations onto the
  slice edges, and route the long buses on M7 over the slices.
- Stop the top at global placement for each change, and start detailed routing only with no
  overflow.

Not run at the top: detailed routing, GDS, ``signoff run``, flat timing across both levels, the
clock report per slice instance, scan shift through the top's chains, the reset X-check on the
top's final netlist and clock slew. The layout picture ``spu_top_cts.png`` shows the array
after the tree.
