Slice rebuild on a new machine, with the ECO routing only changed nets
======================================================================

The build folder was empty on a new machine, so the slice was built again with ``make -f
flow/flow.mk build-slice-views`` on a clean clone of commit 942712e, which lists every file that
each stage reads. The RTL was the frozen RTL before the four-pair schedule. The run was stopped in
its first ECO round when the four-pair schedule changed the slice's netlist, so it is not a
layout of record. It decided two things: the flow reproduces the earlier rebuild exactly, and
routing only the changed nets saves little time on the slice.

Stages
------

=====================  ===========================================  ==========================
stage                  result                                       time
=====================  ===========================================  ==========================
synthesis              as before                                    3 min
placement, tree        as before                                    12 min
detailed route         0 violations after 6 passes                  2 h 26 min at 8 threads
                                                                    (25.9 GB peak), beside
                                                                    simulations on 4 to 8
                                                                    cores
ECO round 1, repairs   11 clock leaves and one data net split,      7 min at 12 threads
                       hold repaired
ECO round 1, route     5,924 changed nets, 5,718 wires taken out;   stopped after 1 h 14 min
                       stopped on DRT-1231 after 33 min, then a
                       second session from pass 0
=====================  ===========================================  ==========================

The figures before the ECO equal those of the earlier rebuild (``slice_rebuild.rst``), since
every stage ran with the same inputs and thread count::

    slice_eco: before SS setup 34.48 ps, hold 20.79 ps
    slice_eco: before TT setup 131.14 ps, hold 9.31 ps
    slice_eco: before FF setup 179.14 ps, hold -4.75 ps
    slice_eco: held SS setup 36.41 ps, hold 19.56 ps
    slice_eco: held TT setup 131.14 ps, hold 10.30 ps
    slice_eco: held FF setup 179.14 ps, hold 4.01 ps

ECO route of the changed nets
-----------------------------

The ECO rounds had routed the whole slice again (about three and two hours at 7 threads). They
now route only the nets that their edits touched and those of their neighbours within 2 um, and
a route that stops on DRT-1231 goes on in a session of its own after the named pins' nets and
their neighbours lose their wires (``slice_eco_route.tcl``, as the top's rounds do). On the slice
the edits are spread over the whole die, and the detailed router's first passes still worked the
whole block::

    [INFO DRT-0199]   Number of violations = 24114.    (pass 0)
    [INFO DRT-0199]   Number of violations = 3070.     (pass 1)
    slice_eco: detailed route stopped on DRT-1231 at u_acc/g_adder\[1\].u_add/exp_other_q\[10\]$_DFF_P_/D;
      159 wires around them taken out, database written for a new session
    [INFO DRT-0199]   Number of violations = 24150.    (second session, pass 0)
    [INFO DRT-0199]   Number of violations = 3105.     (second session, pass 1)

The first session took 33 minutes to its stop, and the second was in its second pass after 41
minutes when the run was stopped. Whether the partial route meets hold better than
the full one, and how long it takes to finish, was not measured.

Stamps
------

When the build was started again with the new ECO flow, the place stage did not read as up to
date: its input list took ``flow/scripts/slice_*.tcl``, which also matched the ECO's scripts. The
build began to place the slice again and was stopped within two minutes, before ``3_place.odb``
was written. Commit 7d5c98f leaves the ECO's scripts out of the place stage's inputs. None of the
place stage's inputs had changed since commit 942712e (``git diff`` over them is empty), so its
stamp was written again with ``flow/scripts/stage.py``'s digest over the corrected list, and the
tree, route and finish stages then read as up to date.

Not done
--------

- The second ECO round, the Vt swap, the views and sign-off were not run on this build.
- The slice has to be built again from synthesis with the four-pair RTL.
