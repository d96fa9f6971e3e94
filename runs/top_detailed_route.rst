Top: first detailed route
=========================

Run 13 is the first top layout that routes globally without overflow. It starts from run 12
(``runs/top_third_route.rst``) and takes three fixes together, each from a report of run 12.

Causes and fixes
----------------

- Ring reset. Synthesis merged the eight equal ring-reset registers of the slices into one, whose
  buffer in the south margin drove slices 0, 4, 5, 6 and 7, and the global router ran that net
  straight over slices 0 and 4, where it has no track (652 of the report's 687 entries). A ``keep``
  on the vector did not stop the merge. The RTL now builds the ring reset from ``spu_reset_stage``
  instances, one for each row after the synchronizer and one for each slice after that, and
  synthesis keeps every module as a level of hierarchy, so the eleven registers stay apart. The
  reset still leaves every node in the same cycle, two registers after the synchronizer.
- Row endpoints. The worst setup path of run 12 (-135.7 ps) was ``u_slice3/ready`` to
  ``u_top_ctrl/ready_q[3]``. The register stood 270 um up the strip, the repair after global
  placement put the net's eight buffers on the straight line from the slice's pin to it, over
  slices 0 to 3, and legalization moved each to the nearest free row, three into the strip and
  five into the south margin, leaving one unbuffered hop of 440 um (570 ps). The registers of
  every slice's ``ready`` and ``done`` and the cell on each one's D input now stand in the strip's
  corner on the slice's row (``TOP_ROW_ENDPOINTS``, ``top_stations.tcl``), so the line from the
  pin runs along the margin.
- Layer adjustment. The platform takes a quarter of every layer from the global router. In the
  strip and margins M4 to M7 carry buses past the stations and reach no cell pin, so they now keep
  85% of their tracks (``pre_grt_top.tcl``); M2 and M3 keep the quarter.

::

    u_top_ctrl/wire35686   BUFx12f_ASAP7_75t_R    280.96    22.41     (run 12, south margin)
    u_top_ctrl/wire35685   BUFx12f_ASAP7_75t_R     36.94   218.43     (run 12, strip)
    u_top_ctrl/wire34527   BUFx16f_ASAP7_75t_R    124.42     6.75     (run 13, last of 8, margin)
    u_top_ctrl/ready_q[3]  SDFHx1_ASAP7_75t_L      31.91     4.32     (run 13, strip corner)

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2361953        383974           16.26%             0 /  0 /  0
    M4             2494737        562581           22.55%             0 /  0 /  0
    M6             1589657        334286           21.03%             0 /  0 /  0
    Total         13441773       1928403           14.35%             0 /  0 /  0

======================================  ===============  ===============
figure (flow's own, SS)                 run 12           run 13
======================================  ===============  ===============
global route overflow                   2,453            0
setup after the tree                    -135.7 ps        +3.0 ps
hold after the tree                     +4.4 ps          -9.6 ps
setup / hold after global route repair  not reached      +0.4 / +5.0 ps
slice clock pins                        329.7-334.9 ps   329.7-334.8 ps
top registers (post_cts_top)            671-674 ps       664-715 ps
======================================  ===============  ===============

The repair at global route took 19 minutes (GRT-0232 had stopped run 12 in its incremental
route after the design repair). Hold after the tree read -9.6 ps because the tree step's hold
repair stopped with RSZ-0064 after 10 buffers; the repair at global route added 60 more and met
its 5 ps margin. The figures are the flow's estimates from placement and global-route
parasitics, not sign-off's.

Clock trunk
-----------

The trunk from the ``clk`` pin to the slice pins has six BUFx24 stages and reaches the pins at
about 330 to 350 ps, against the plan's 250. With placement parasitics at SS, each stage takes 28
to 40 ps and each 100 um of M5 between stages 17 to 40 ps (root to column, 95 um, is the slowest
wire at 40 ps)::

    clock_root/A   12.8    clock_root/Y   40.7     clock_column/A  80.3   clock_column/Y  113.1
    clock_centre/A 130.1   clock_centre/Y 169.1    clock_east/A   191.5   clock_east/Y    227.7
    clock_quarter_east/A 246.7   /Y 283.4          clock_leaf3/A  304.2   clock_leaf3/Y   344.3
    u_slice3/clk   350.4   u_slice7/clk   350.2    u_slice0/clk   354.5

With the slice's own tree at 240 to 322 ps, the slices' registers reach about 570 to 660 ps, over
the 600 ps limit at the far end, and the top's registers are delayed to match them. The buffers' own delay is
two thirds of the trunk, so fewer or stronger stages, or M6 and M7 (12 ohm/um against M5's 19),
are what can shorten it. This is not yet done.
