.. ==========================================================================
.. place.rst: placement runs place-1 to place-4
.. ==========================================================================

==================
Placement runs
==================

1 place-1: placement without setup repair
=========================================

The first full placement (core 412.6 x 206.0 um, 62.01% starting
utilization, 53,305 scan flops swapped in) met hold but missed setup by
724 ps, with 72 failing register groups. The worst groups were these.

=======  ========================================  ==========================================
Slack    Endpoint                                  Cause
=======  ========================================  ==========================================
-724.2   ``tdo_en``                                reset synchronizer ANDed into a
                                                   falling-edge output budget
-329.8   ``u_scoreboard.job_left_n``               cache answer (355 um away) into the
                                                   32:1 x 256-bit read port, 17 gates
-243.7   ``lane[1].u_lane.state_second``           half-step loop, 20 gates, slow scan flop
-81.6    ``u_node_cache.bank[0].low_write_q``      install decision across the macro field
-78.4    ``u_localizer.compare_differs``           256-bit compare after 230 um of wire
-54.8    ``u_ingress.credits_open``                west inputs to flops placed 320 um inland
=======  ========================================  ==========================================

Report excerpt (``place.failing.tsv``)::

    -724.2 tdo_en <- u_tap_reset_sync.rst_n_out$_DFF_PN0_/CLK logic 18.8 buf 48.0 wire 4.2
    -329.8 u_scoreboard.job_left_n <- u_node_cache.ans_entry[0] logic 394.2 buf 529.5 wire 227.1 dist 354.50
    -243.7 lane[1].u_lane.state_second <- lane[1].u_lane.state_first[193] logic 744.0 wire 309.2 dist 46.19

2 place-2: setup repair at placement
====================================

``tdo_en`` now leaves a falling-edge flop cleared with the TAP controller,
and the placement stage repairs setup after the design repair. Every path
but the lanes' half-step loop closed (WNS -75.7 ps, TNS -3,295 ps). The loop
path started at an ``SDFHx1`` whose ``QN`` drove four adder inputs with a
262 ps slew, because scan flops were barred from repair::

    4   16.7  261.6  188.5  188.5 ^ lane[1].u_lane.state_first[154]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

3 place-3 and place-4: scan flops sized by repair
=================================================

Repair may now size scan flops (``SDFHx2`` to ``x4``); it still copies no
register. In the same round the node cache, localizer and fill engine
registered their long paths (commit ``413b056``), which gave ``place-3``:
WNS -6.2 ps, TNS -11.5 ps. ``place-4`` adds the scoreboard's registered
answer and two-stage read port (commit ``c29af81``), so the scoreboard no
longer rests on long buffer chains. It ends at WNS -11.4 ps and TNS
-27.3 ps, inside the placement bound of -48 ps (5% of the period), with
one failing endpoint in the lanes' loop::

    place: worst slack max -11.4
    tns max -27.3
    worst slack min 34.2
    -11.4 lane[1].u_lane.state_second <- lane[1].u_lane.first_words[0]

============  =========  =========  =========  =========
Figure        place-1    place-2    place-3    place-4
============  =========  =========  =========  =========
WNS (ps)      -724.2     -75.7      -6.2       -11.4
TNS (ps)      -323,458   -3,295     -11.5      -27.3
Hold (ps)     +30.0      +39.7      +12.8      +34.2
============  =========  =========  =========  =========

4 Early sign-off on place-4
===========================

The early sign-off checks (``make early``, four modes at both corners with
ideal clocks) passed on the ``place-4`` database in 20 minutes at four
cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 27 s
    PASS  exceptions   3 of 3 items passed, 1209 s
    PASS  constrained  33 of 33 items passed, 1212 s
    PASS  sdc          44 of 44 items passed, 1214 s

5 Not checked
=============

The runs are at the slow corner with ideal clocks. The fast corner, the
other three modes, the clock tree, routing and extraction were not run. The
west-edge registers of the ingress still sit far inland, which repair
covers at placement but the clock tree may expose. The SLVT share of the
``place-4`` netlist is 7.5% of instances (14,909 of 199,376), counted once
from the netlist; the project's own script for it is not written yet.
