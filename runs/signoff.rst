.. ==========================================================================
.. signoff.rst: whole and partial sign-off runs
.. ==========================================================================

==========================
Whole sign-off: signoff-1
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 2`` ran every check on the final layout of
route-5 (a working copy whose commits were lost, ``runs/route.rst``: ``build/ctv/final/ctv.def``, ``ctv.gds`` and
the synthesized netlist of the same build), in all four modes at the SS,
TT and FF corners. It lacked the allowances and crossing entries that were added from its
findings (commit ``234cf5e`` holds them), and it read the bump feed points of the previous
outline, which lie up to 0.8 um from the present ones. The largest process
took 17.8 GB (the DRC deck, in windows). The session ended after 2 hours
14 minutes of the run, before it finished: the checks ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``drc``, ``routing``, ``gatesim``,
``goals``, ``faults``, ``record`` and ``levels`` had not reported, so the
run has no verdict.

2 Results by check
==================

The next table gives each check as the run reported it. Misses stand in
``signoff/pending`` with their figures.

=============  ======  ==========================================================
Check          Result  Figure or reason
=============  ======  ==========================================================
lock           PASS    2 of 2
size           PASS    2 of 2
design         PASS    14 of 14
structure      FAIL    20 constant AXI read fields and 95 unread reserved inputs
                       not listed; a later run with the added entries
                       passed 7 of 7
placement      PASS    4 of 4
grid           PASS    7 of 7
equiv          PASS    6 of 6
lvs            PASS    7 of 7
bench          PASS    17 of 17
coverage       PASS    3 of 3 (98.0% lines, 95.8% branches)
rtl            PASS    6 of 6
macros         PASS    15 of 15
power          PASS    5 of 5
crossings      FAIL    3 of 6, 3,336 crossings without an entry; a later run with
                       the added entries passed 13 of 13
ir             FAIL    VDD 2.67%, VSS 2.83% against 2.4%
mutants        OPEN    the check's own rewrite fails ``test=updates`` unmutated
electrical     FAIL    21 of 25, one pin at 0.3224 ns against 0.32 ns of slew
parasitics     PASS    3 of 3
slack          FAIL    75 of 84, misses in ``shift`` and ``capture`` (section 3)
corners        PASS    17 of 17
antenna        N/A     the kit has no antenna rules
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
=============  ======  ==========================================================

3 Timing
========

The next table gives the worst slack of each mode and corner, from the
reports of the ``slack`` check (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``). The count of failing endpoints is in parentheses.

=========  ======  ======================  ======================
Mode       Corner  Setup (ns)              Hold (ns)
=========  ======  ======================  ======================
func       SS      +0.0142                 +0.0097
func       TT      +0.1299                 +0.0094
func       FF      +0.1725                 +0.0017
shift      SS      -0.6910 (1)             -0.2126 (936)
shift      TT      -0.5983 (1)             -0.1752 (1,118)
shift      FF      -0.5392 (1)             -0.1550 (1,420)
capture    SS      -4.6044 (2)             +0.0097
capture    TT      -4.4611 (2)             +0.0094
capture    FF      -4.3786 (2)             +0.0017
mbist      SS      +0.0142                 +0.0097
mbist      TT      +0.1299                 +0.0094
mbist      FF      +0.1725                 +0.0017
=========  ======  ======================  ======================

The misses have three causes, all in the test modes:

- ``shift`` setup: ``scan_in[4]`` feeds the falling-edge ``u_tap.tdo``,
  which the stitching script puts first in its chain. The tester drives
  ``scan_in`` 5 ns into the 10 ns period, exactly at the falling edge.
- ``shift`` hold: the worst endpoints are functional ``D`` inputs of
  ``core_clk`` flops fed from ``pclk`` and ``tck`` registers (the MBIST
  status request, geometry, key and command). In shift every scan flop
  takes ``SI``, but the check times ``D`` as well, and the flow's
  constraints drop hold between domains, so no repair saw them. The other
  endpoints of the 936 were not examined one by one.
- ``capture`` setup: the crossing bound that capture mode now applies also
  reaches ``scan_in[4]`` and ``scan_in[7]``, ports with a 5 ns input delay
  on ``core_clk``, where they feed the ``tck`` and ``pclk`` chain heads.

Excerpt of the worst ``shift`` setup path at SS::

    Startpoint: scan_in[4] (input port clocked by core_clk)
    Endpoint: u_tap.tdo$_DFF_N_ (rising edge-triggered flip-flop clocked by tck')
                                  5.0000    5.4865 ^ input external delay
                                            5.5134   data arrival time
                                            4.8225   data required time

4 IR drop
=========

::

    FAIL  ir           0 of 2 items passed, 5246 s
            fail drop/VDD: 2.671 % (at most 2.4), 18.7 mV at u_node_cache.bank[2].u_tag.u_macro (213.668, 190.224)
            fail drop/VSS: 2.831 % (at most 2.4), 19.8 mV at lane[2].u_lane.u_stage_lo.u_macro (203.354, 44.544)

Both worst points lie on macros. route-4 thinned the macro grid's M5 and M6
straps from 2.16 and 2.70 um to the core's 5.40 um pitch so that the
router could cross the macros, and this is the price. The power check's
figures (``power/``) come from the ``test=workload`` activity with each
macro at its specified power.

5 Not run or not judged here
============================

The checks listed in section 1 had not reported when the session ended.
The own checks (``make own-checks``) ran on the same final layout: SLVT
7.69%, hold cells 7.61% (over the limit, listed as ``hold_share``), chains
as the hand-off file gives, scan wiring 3.41%, no unknown control output
after reset, MBIST through the TAP in 3,382 ``core_clk`` cycles and a shift
through all 16 chains (``runs/route.rst``).


==========================
Whole sign-off: signoff-2
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 3`` ran every check on the final layout of
route-6 with the configuration, constraints, RTL and bench of commit
``34c7a98``, in all four modes at SS, TT and FF. It started at 09:35 and
the largest process held about 22 GB. The checks ``routing``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``goals``, ``faults``, ``record``
and ``levels`` had not reported when this record was committed, about 3
hours 15 minutes into the run, so the run has no verdict yet. The early
run of the same constraints on the placed design passed ``sdc`` (44 of 44)
and ``exceptions``, and found ``scan_in`` without an input delay in
``func`` and ``mbist`` (fixed in ``01f9fa5``, before this run). A second
early run, on route-8's placement, passed ``constrained`` (33 of 33) and
``exceptions`` but failed ``sdc`` because no port entry gave ``scan_in`` a
budget in those modes; ``signoff/ctv.toml`` now has one ([0, 0] ns, as the
constraints write it), which had not been run through the early check when
it was committed.

2 Results by check
==================

The next table gives each check as the run reported it.

=============  ======  ==========================================================
Check          Result  Figure or reason
=============  ======  ==========================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
bench          PASS    17 of 17
placement      PASS    4 of 4
grid           PASS    7 of 7
coverage       PASS    3 of 3
equiv          PASS    6 of 6, with scan_en and test_mode at 0
rtl            PASS    6 of 6
lvs            PASS    7 of 7, macros as their LEF pins
crossings      PASS    13 of 13
power          PASS    5 of 5
gatesim        PASS    24 of 24, every bench run on both netlists
ir             PASS    drop under 2.4% on both rails; the only failing items
                       were the pending rows of route-5's drop, since removed
macros         PASS    15 of 15
electrical     FAIL    24 of 26: ``m_axi_rid[2]`` and ``m_axi_rid[3]`` meet
                       logic with no buffer; the other failing item was the
                       pending row of route-5's slew pin, since removed
parasitics     PASS    3 of 3
slack          FAIL    81 of 86: one hold endpoint at FF in func, shift and
                       capture (section 3); the others were pending rows of
                       route-5's shift and capture misses, since removed
corners        PASS    17 of 17
drc            PASS    3 of 3, on 190 of 946 windows drawn by the check
mutants        PASS    2 of 2, 29 of 30 over all modules caught
antenna        N/A     the kit has no antenna rules
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
=============  ======  ==========================================================

3 Timing
========

The worst setup slack over the four modes is +12.3 ps at SS and +189.8 ps
at FF, and the worst hold slack +13.7 ps at SS and -2.2 ps at FF, read from
all reports of the ``slack`` check (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``).

The shift setup miss of signoff-1 is gone with the ``tdo`` flop off the
chains, the capture setup miss with the crossing bound taken from
registers, and the 936 shift hold misses with the crossing bound on
``D`` pins in shift. One hold endpoint misses by 2.2 ps at FF::

    fail hold/func/FF: -0.002153 ns (at least 0), u_node_cache.slot_data[3][10]$_DFFE_PP_/QN
    to u_node_cache.bank[3].u_data_lo.u_macro/wd_in[10]; 1 of 115102 endpoints miss

It ends on a macro input, whose view is typical only, so the figure is an
estimate. route-8, the layout of the last commit, has no slack miss in any mode or
corner (``runs/route.rst``, section 8).

4 IR drop and power
===================

The drop, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
the run, is 13.9 mV on VDD (1.99%) and 12.7 mV on VSS (1.81%) against
2.4%. In signoff-1, with M8 and M9 straps at half the metal, it was 2.67%
and 2.83%.

5 Not run or not judged here
============================

The checks named in section 1 had not reported. The own checks of route-6
are in ``runs/route.rst``, section 6: the hold-buffer share was 7.82%, over
its limit, which route-8 brings to 6.25%.

==========================
Whole sign-off: signoff-3
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 4 --record`` ran every check on the final
layout of route-8 with the configuration, constraints, RTL and bench of
commit ``35d457d``, in all four modes at SS, TT and FF. That commit gives
``scan_in`` a 400 ps budget in ``func`` and ``mbist``; route-8's layout was
made with none (``runs/route.rst``, section 13). The run started at 15:50;
its largest process held about 18.6 GB. It was stopped after 3 hours 27
minutes, because it could not end before the session's hand-in, and to
free memory for the early run and the layout checks of route-13: the
checks ``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``goals``, ``faults``, ``record`` and ``levels`` had not reported. Their
timing audits of ``func`` and ``shift`` had taken an hour each, and those
of ``capture`` and ``mbist`` had run for 13 minutes. The run has no
verdict, and its ``--record`` wrote no ``runs/signoff.csv``.

Beside it, ``signoff run --only routing`` judged the same layout:
``routing`` passed 6 of 6 in 1,670 s (items ``rules``, ``opens``,
``shorts``, ``inside``, ``top_layer`` and ``top_supply_layer``).

2 Results by check
==================

=============  ======  ==========================================================
Check          Result  Figure or reason
=============  ======  ==========================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
bench          PASS    17 of 17
coverage       PASS    3 of 3
grid           PASS    7 of 7
placement      PASS    4 of 4
equiv          PASS    6 of 6, with scan_en and test_mode at 0
rtl            PASS    6 of 6
lvs            PASS    7 of 7, macros as their LEF pins
crossings      PASS    13 of 13
gatesim        PASS    24 of 24
power          PASS    5 of 5
ir             PASS    2 of 2
drc            PASS    3 of 3, on 190 of 946 windows drawn by the check
mutants        PASS    2 of 2; survivors 4 and 107, as in signoff-2
macros         PASS    15 of 15
electrical     OPEN    12 of 25; every failing item is under a pending row: the
                       slew pin ``load_slew88766/A`` (0.403 ns at SS, 0.397 ns
                       at TT, 0.393 ns at FF, against 0.32 ns, in every mode)
                       and the port buffers of ``m_axi_rid[2]`` and ``[3]``
parasitics     PASS    3 of 3
slack          FAIL    82 of 84: setup at SS in ``func`` and ``mbist`` (section 3)
corners        PASS    17 of 17
antenna        N/A     the kit has no antenna rules
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
routing        --      not reported in the run; passed 6 of 6 on its own
clocks         --      not reported
sdc            --      not reported
constrained    --      not reported
exceptions     --      not reported
goals          --      not reported
faults         --      not reported
record         --      not reported
levels         --      not reported
=============  ======  ==========================================================

3 Timing
========

Worst slack by mode and corner, read from the check's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=======  ======================  ======================
Mode     Setup SS / FF (ps)      Hold SS / FF (ps)
=======  ======================  ======================
func     -19.5 / +216.7          +7.7 / +3.4
shift    +199.2 / +572.2         +7.7 / +3.4
capture  +199.2 / +572.2         +7.7 / +3.4
mbist    -19.5 / +216.7          +7.7 / +3.4
=======  ======================  ======================

The two failing endpoints in ``func`` and ``mbist`` are ``SI`` pins at the
head of a chain, fed from ``scan_in[7]`` (-19.5 ps) and ``scan_in[4]``
(-3.4 ps)::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: u_apb_regs.key[242]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
     0.4913 ^ lane[3].u_lane.res_hash[228]$_DFF_P_/CLK (reference pin)
     0.8913 ^ input external delay
     0.9401 ^ u_apb_regs.key[242]$_DFFE_PP_/SI
     0.9206   data required time (max_delay 0.952, setup 0.0314)
    -0.0195   slack (VIOLATED)

The path is a crossing into ``pclk``, bounded at one ``core_clk`` period
with ``-ignore_clock_latency``, but the input delay counts from the
reference pin's arrival (491 ps at SS), so only 61 ps are left for the
port's 400 ps. The last commit gives ``scan_in`` a 200 ps budget, written
as 210 ps in the constraints, which leaves about 170 ps. Without the ``scan_in`` paths, the worst setup slack
is +18.1 ps (``m_axi_rvalid``) in ``func`` and ``mbist`` at SS.

4 IR drop
=========

The drop, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: the
lowest VDD node is at 0.686596 V, 13.4 mV or 1.92% of 0.7 V, and the
highest VSS node at 12.7 mV, 1.81%, against 2.4%.

==========================
Whole sign-off: signoff-4
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 6 --record`` ran every check on the final
layout of route-13, rebuilt by ``make final`` from commit ``e902fc3`` in a
new build folder, with that commit's configuration, constraints, RTL and
bench, in all four modes at SS, TT and FF. The rebuild gave route-13's
figures again: ECO WNS +3.0 ps and hold +3.8 ps on extracted wires, no
router violation after the last pass, the port buffers ``port_buffer88785``
and ``port_buffer88786`` on ``m_axi_rid[2]`` and ``[3]``, and scan chains
equal to ``handoff/ctv_scan_chains.txt``; ``make own-checks`` on it gave
the figures of ``runs/route.rst``, section 13. The run started at 21:56.
Although it had six cores, it ran at most two timing processes at once; the
largest process, the run itself, held about 18 GB.
It ended after 4 hours 40 minutes with SIGNOFF FAIL: 23 checks passed,
``electrical`` is open on the pending slew pin, and ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` could not run to the end: their timing
audit of ``func`` at SS was stopped by the check's time-out of 60 minutes
(patience 3), so they report an error, not a finding. The same audits took
about an hour in signoff-3. ``signoff/ctv.toml`` now sets patience 6; no
run has used it yet. ``goals`` passed 4 of 4; ``record`` wrote the run's
13 figures to ``runs/signoff.csv`` (generated by ``--record``, committed
as written) and compared nothing, since there was no earlier record;
``levels`` and ``faults`` had nothing to judge.

2 Results by check
==================

=============  ======  ==========================================================
Check          Result  Figure or reason
=============  ======  ==========================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
bench          PASS    17 of 17
coverage       PASS    3 of 3
grid           PASS    7 of 7
placement      PASS    4 of 4
equiv          PASS    6 of 6, with scan_en and test_mode at 0
rtl            PASS    6 of 6
lvs            PASS    7 of 7, macros as their LEF pins
macros         PASS    15 of 15
gatesim        PASS    24 of 24
mutants        PASS    2 of 2; survivors 4 and 107, as in signoff-2
drc            PASS    3 of 3, on 190 of 946 windows drawn by the check
crossings      PASS    13 of 13
parasitics     PASS    3 of 3
electrical     OPEN    13 of 25; the 12 failing items are the pending slew pin
                       ``load_slew88766/A`` in every mode and corner (0.4033 ns
                       at SS, 0.3965 ns at TT, 0.3931 ns at FF, against 0.32
                       ns); the port-buffer item passes
slack          PASS    84 of 84
corners        PASS    17 of 17
power          PASS    5 of 5
ir             PASS    2 of 2 (1.92% and 1.81%, section 5)
routing        PASS    6 of 6
goals          PASS    4 of 4
clocks         ERROR   the timing audit of func at SS hit the 60-minute time-out
sdc            ERROR   the same audit
constrained    ERROR   the same audit
exceptions     ERROR   the same audit
record         N/A     13 figures written to ``runs/signoff.csv``, none compared
levels         N/A     no macro is a hardened block
faults         N/A     no fault is listed
antenna        N/A     the kit has no antenna rules
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no view is listed
=============  ======  ==========================================================

3 Timing
========

Worst slack by mode and corner over all path groups, read from the
check's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=======  =========================  =========================
Mode     Setup SS / TT / FF (ps)    Hold SS / TT / FF (ps)
=======  =========================  =========================
func     +18.1 / +137.1 / +200.1    +7.7 / +4.4 / +3.4
shift    +199.2 / +454.1 / +572.2   +7.7 / +4.4 / +3.4
capture  +199.2 / +454.1 / +572.2   +7.7 / +4.4 / +3.4
mbist    +18.1 / +137.1 / +200.1    +7.7 / +4.4 / +3.4
=======  =========================  =========================

The worst setup path at SS, in ``func`` and ``mbist``, runs from the input
``m_axi_rvalid`` to ``u_axi_fill.outstanding[1]``. The hold minimum at FF
is ``u_scoreboard.u_tree.g_hash[7].value[214]`` to
``g_hash[3].value[84]``. The two ``scan_in`` paths that failed signoff-3
now pass with the 210 ps budget (SS, ``func``)::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: u_apb_regs.key[242]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
     0.4913 ^ lane[1].u_lane.g_slot[0].u_slot.g_entry[0].g_word[1].value[115]$_DFF_P_/CLK
     0.7013 ^ input external delay
     0.7501 ^ u_apb_regs.key[242]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)
     0.9206   data required time (max_delay 0.952, setup 0.0314)
     0.1705   slack (MET)

``scan_in[4]`` to ``u_tap.data_shift[1]`` keeps +186.6 ps.

4 The slew pin
==============

``load_slew88766/A`` is the input of a buffer that the ECO's repair put on
the fan-out of ``u_node_cache.bank[0].u_data_hi.u_collar.test_enable``,
the MBIST collar's test enable, towards the write-data inputs of the
macro. Its net, ``net86139``, joins ``load_slew88765`` (BUFx12f at x =
250.1 um, y = 208.2 um) to ``load_slew88766`` (x = 201.7 um, y = 209.0 um),
48 um apart along the north rows, but its route runs 229.6 um: south to
y = 136 um on the east side of the congested north channel mouth near
x = 239 um, and back up on its west side, over the macros of node-cache
bank 2. An own timing run (OpenROAD, the ECO database, extracted wires
loaded for timing, SS) gives the path through it 70.6 ps of setup slack,
so the pin costs no timing. (The 520.6 ps first written here came from a
run in which the extracted wires had not reached the timer.) In the ECO's repair it was the
only pin left over its limit from round 17 on; rounds 18 to 21 each put one
repeater near the wire and were undone, three because the worst setup
slack of the design fell to -11.8, -47.6 and -11.9 ps, and one because
its cells did not route (``build/ctv/logs/eco.log``; see
``tools/layout_excerpts.txt``).

5 IR drop
=========

The drop, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``: the
lowest VDD node is at 0.686596 V, 13.4 mV or 1.92% of 0.7 V, and the
highest VSS node at 12.7 mV, 1.81%, against 2.4%, as in signoff-3.


==========================
Whole sign-off: signoff-5
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 6 --record`` ran every check on the final
layout of route-13, the build of commit ``e902fc3`` that signoff-4 judged,
from a clean worktree of commit ``08a4678``, whose only changes since
``e902fc3`` are records and the configuration's ``patience = 6``. The run
started at 03:48. Its reports of ``slack``, ``electrical`` and ``corners``
equal signoff-4's byte for byte (every ``setup.rpt``, ``hold.rpt`` and
``max_slew.rpt`` of the four modes at SS, TT and FF), so the timing figures
of signoff-4's section 3 stand for this run too.

The run ended at 09:23, after 5 hours 35 minutes, with SIGNOFF FAIL: 26
checks passed, ``electrical`` is open on the pending slew pin, and
``clocks`` failed. With patience 6 the four timing audits ran to the end,
two at a time: ``func`` and ``shift`` from 06:28 to about 07:50, ``capture``
and ``mbist`` from about 07:50 to 09:05; ``routing`` followed. ``sdc``
(44 of 44), ``constrained`` (33 of 33) and ``exceptions`` (3 of 3) pass on
the routed layout. ``record`` wrote 17 figures to ``runs/signoff.csv``
(committed as generated) and, as the check says, compared none.
``levels``, ``faults``, ``antenna``, ``frozen`` and ``rebuilt`` had
nothing to judge.

2 Results by check
==================

=============  ======  ==========================================================
Check          Result  Figure or reason
=============  ======  ==========================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
bench          PASS    17 of 17
coverage       PASS    3 of 3
placement      PASS    4 of 4
equiv          PASS    6 of 6, with scan_en and test_mode at 0
rtl            PASS    6 of 6
gatesim        PASS    24 of 24
mutants        PASS    2 of 2; survivors 4 and 107, as in signoff-2
lvs            PASS    7 of 7, macros as their LEF pins
grid           PASS    7 of 7
drc            PASS    3 of 3, on 190 of 946 windows drawn by the check
macros         PASS    15 of 15
crossings      PASS    13 of 13
power          PASS    5 of 5
ir             PASS    2 of 2
parasitics     PASS    3 of 3
electrical     OPEN    13 of 25; the 12 failing items are the slew pin
                       ``load_slew88766/A`` in every mode and corner (0.4033 ns
                       at SS, 0.3965 ns at TT, 0.3931 ns at FF, against 0.32
                       ns), listed in ``signoff/pending`` at ``08a4678``
slack          PASS    84 of 84
corners        PASS    17 of 17
routing        PASS    6 of 6
goals          PASS    4 of 4
exceptions     PASS    3 of 3
constrained    PASS    33 of 33
sdc            PASS    44 of 44
clocks         FAIL    38 of 44. Clock-pin slew at TT over 60 ps in every mode:
                       278 of 56,341 pins, worst 84.763 ps at
                       ``u_node_cache.slot_data[2][86]/CLK``. Port skew of
                       ``core_clk`` at SS in ``func`` and ``mbist``: 12 of 1,381
                       port registers more than 47.6 ps from the mean, worst
                       ``u_axi_fill.rsp_data[248]/CLK`` at 511.9 ps against
                       458.1 ps (53.76 ps). Both now stand in ``signoff/pending``
record         N/A     17 figures written, none compared
=============  ======  ==========================================================

3 What follows
==============

The slew pin of ``electrical`` is gone on route-14 (``runs/route.rst``,
section 14), which sign-off's ``electrical`` and ``slack`` checks passed on
their own. The two ``clocks`` misses belong to the clock tree, which
route-14 keeps; their cause has not been analysed yet. No whole run has
judged route-14.

==========================
Whole sign-off: signoff-6
==========================

1 The run
=========

``signoff run signoff/ctv.toml -j 6 --record`` ran every check on the final
layout of route-18, from a clean worktree of commit ``7586a94`` (the flow of
``fe327f7``; the pending list emptied, because sign-off fails a check under
a row that matches nothing). The layout was built by ``make final`` from a
clean checkout, and a later rebuild from a clean checkout of ``018e5f6``
with an empty build folder gave it again byte for byte (``runs/route.rst``,
section 18). The run started at 16:28 and ended at 21:59, after 5 hours 31 minutes, with
SIGNOFF PASS: 28 checks passed and six had nothing to judge.

The timing audits ran two at a time: ``func`` and ``shift`` from about
18:35 to 20:05, ``capture`` and ``mbist`` from about 20:10 to about 21:45.
``record`` wrote 17 figures to ``runs/signoff.csv`` (committed as
generated). ``levels``, ``faults``, ``antenna``, ``frozen`` and ``rebuilt``
had nothing to judge.

2 Results by check
==================

The next table gives each check's result, in the order the run finished
them.

=============  ======  =========================================================
Check          Result  Figure or reason
=============  ======  =========================================================
lock           PASS    2 of 2
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no [[rebuilt]] view is listed
size           PASS    2 of 2
antenna        N/A     the kit has no antenna rules
bench          PASS    17 of 17
structure      PASS    7 of 7
design         PASS    14 of 14
placement      PASS    4 of 4
coverage       PASS    3 of 3
equiv          PASS    6 of 6, with scan_en and test_mode at 0
rtl            PASS    6 of 6
gatesim        PASS    24 of 24
mutants        PASS    2 of 2; survivors 4 and 107, as before
                       (``doc/design_review.rst``)
crossings      PASS    13 of 13
drc            PASS    3 of 3
lvs            PASS    7 of 7
grid           PASS    7 of 7
parasitics     PASS    3 of 3
electrical     PASS    25 of 25
slack          PASS    84 of 84; worst setup +37.6 ps at SS
                       (``m_axi_rid[1]`` to ``u_axi_fill.rsp_valid``), worst
                       hold +1.0 ps at FF (a scan path between two gated
                       scoreboard branches), +17.6 ps at SS
corners        PASS    17 of 17
power          PASS    5 of 5; 222.3 mW on ``test=workload`` at TT
exceptions     PASS    3 of 3
constrained    PASS    33 of 33
clocks         PASS    44 of 44; worst clock-pin slew at TT 28.3 ps, none
                       over 60 ps; farthest core_clk port register
                       (``u_scoreboard.u_chunk_merge.g_hash[1].hash[182]``)
                       +39.3 ps at SS, +34.7 ps at TT, +32.0 ps at FF from
                       the mean, 0 of 1,381 over 47.6 ps
sdc            PASS    44 of 44
macros         PASS    15 of 15
ir             PASS    2 of 2; VDD 1.83%, VSS 1.82% (at most 2.4%)
routing        PASS    6 of 6
levels         N/A     no macro is a hardened block with a gds and no netlist
goals          PASS    5 of 5
faults         N/A     no [[fault]] is listed for this run
record         N/A     17 figures were written to runs/signoff.csv, not compared
=============  ======  =========================================================


3 What it settles
=================

Both ``clocks`` misses of signoff-5 are gone on route-18. The worst
clock-pin slew at TT fell from 84.8 ps to 28.3 ps, and the farthest
``core_clk`` port register from +53.8 ps to +39.3 ps at SS, the register
and the figure that the own timing on extracted wires had given (+39.5 ps,
``runs/route.rst``, section 18). The hold margin at FF is thin: +1.0 ps
against the own extraction's +3.0 ps, on a scan path (``QN`` to ``SI``)
between the gated clocks of two scoreboard hash registers, where the
clock reconvergence pessimism is 14.7 ps. The power of the workload rose
from 220.9 mW (signoff-5) to 222.3 mW, and the SRAM power figures of the
hand-off (``handoff/ctv_sram_power.csv``) are regenerated from this run.

==========================================
Release run of release 1.0: signoff-7
==========================================

1 The run
=========

``make release`` ran ``signoff run signoff/ctv.toml -j 6 --release`` and
then ``make own-checks`` on the final layout of route-18, from a clean
worktree of the release commit ``93e4cd3``, with the build folder of a
clean build of the same flow inputs (``runs/route.rst``, section 18).
The release bars allow nothing to be open, and the run compares its
figures with the record of signoff-6 in ``runs/signoff.csv``, since
sign-off refuses ``--record`` under ``--release``. The run started at
22:54 and ended at 04:59, after 6 hours 4 minutes, with PASS. ``make handoff`` ran beside it
from a clean worktree of ``e0ba04a`` (the same layout and hand-off
scripts) and built and read back every view.

2 Results by check
==================

The next table gives each check's result, in the order the run finished
them. Every figure and item equals that of signoff-6 unless the table says
otherwise.

=============  ======  =========================================================
Check          Result  Figure or reason
=============  ======  =========================================================
lock           PASS    2 of 2
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no [[rebuilt]] view is listed
size           PASS    2 of 2
antenna        N/A     the kit has no antenna rules
placement      PASS    4 of 4
bench          PASS    17 of 17
design         PASS    14 of 14
structure      PASS    7 of 7
coverage       PASS    3 of 3
grid           PASS    7 of 7
rtl            PASS    6 of 6
equiv          PASS    6 of 6
gatesim        PASS    24 of 24
mutants        PASS    2 of 2; survivors 4 and 107, as before
drc            PASS    3 of 3
crossings      PASS    13 of 13
lvs            PASS    7 of 7
power          PASS    5 of 5; 222.3 mW on ``test=workload`` at TT
macros         PASS    15 of 15
parasitics     PASS    3 of 3
electrical     PASS    25 of 25
slack          PASS    84 of 84; setup +37.6 ps at SS, hold +1.0 ps at FF
corners        PASS    17 of 17
ir             PASS    2 of 2; VDD 1.83%, VSS 1.82%
exceptions     PASS    3 of 3
constrained    PASS    33 of 33
clocks         PASS    44 of 44; slew 28.3 ps at TT, port register +39.3 ps
sdc            PASS    44 of 44
routing        PASS    6 of 6
levels         N/A     no macro is a hardened block with a gds and no netlist
goals          PASS    5 of 5
faults         N/A     no [[fault]] is listed for this run
record         PASS    19 of 19; each of the 17 recorded figures equal
=============  ======  =========================================================

The only figure that differs from signoff-6 is the RTL simulation time
(14.0 s against 12.6 s). The timing audits of ``capture`` and ``mbist``
took about 95 minutes each, as in signoff-6.

3 What it settles
=================

Release 1.0 is commit ``93e4cd3``: it passes sign-off under the release
bars, with nothing open, on the layout that its own flow builds, and its
own checks pass on that layout (``make own-checks`` after the run: route
check with setup +24.5 ps at SS and hold +3.0 ps at FF on the own
extraction, 115 lockups traced, scan wiring 5.36%, gate-level reset, MBIST
in 4,433 cycles and 10,611 shifts). The bench of this run does not stream
the extent lengths of finding TP-1 (``doc/design_review.rst``), which was
analysed while the run went on. The bench that does now fails on the same
RTL, so the release carries that throughput defect.

==========================================
Checks on the mended design (route-19)
==========================================

1 The runs
==========

The mended RTL (commits ``9608391`` and ``14dc89e``) and its layout
route-19 have had no whole sign-off run. The next table gives the ``signoff
run --only`` runs made on them, each with its own output folder, beside the
flow. The bench and layout of each run are those of the named commit.

=============  ========  ==============================  =============================================
Run            Commit    Checks                          Result
=============  ========  ==============================  =============================================
so-early1      9608391   design, structure, crossings,   all pass (RTL before the TP-1 mend, on an
                         rtl                             intermediate layout)
so-func1       14dc89e   lock, design, bench, coverage,  lock and design pass; bench 17 of 18,
                         mutants                         coverage 3 of 4, mutants 2 of 3, each failing
                                                         only on its pending row, which had nothing
                                                         left to hold
so-gate1       c5bad21   gatesim (route-19 netlists)     24 of 26: all 24 runs pass on the synthesized
                                                         and final netlists; the two failures are the
                                                         pending rows of ``backpressure``
so-early2      34b97fb   design, structure, crossings,   all pass
                         rtl
so-layout-ci   8de03c1   placement, grid (route-19)      placement 4 of 4, grid 7 of 7
so-early-ci    8de03c1   ``--early`` on route-19's       lock, placement 2 of 2, sdc 44 of 44,
                         placed DEF                      constrained 33 of 33, exceptions 3 of 3
                                                         (ideal clocks, no parasitics)
so-misc1       6d4bfe9   size, frozen, macros, antenna,  size 2 of 2, macros 15 of 15; frozen,
                         levels (route-19)               antenna and levels have nothing to judge
so-func2       ed78015   lock, design, bench, coverage,  all pass: bench 17 of 17, coverage 3 of 3
                         mutants                         (98.5% lines, 96.5% branches), mutants 27
                                                         of 30 and 18 of 20
so-misc2       ed78015   equiv, lvs, power, ir           all pass on route-19: equiv 6 of 6, lvs 7 of
                         (route-19)                      7, power 5 of 5 (222.5 mW on the workload at
                                                         TT), ir 2 of 2 (VDD 1.88%, VSS 1.81%)
so-func3       7cc9dc0   lock, design, bench, coverage,  all pass: bench 17 of 17, coverage 3 of 3
                         mutants                         (99.1% lines, 97.1% branches), mutants 29
                                                         of 30 and 18 of 20
so-gate2       7cc9dc0   gatesim (route-19 netlists)     24 of 24
=============  ========  ==============================  =============================================

Every pending row that TP-1 had opened (``bench``, ``coverage``,
``mutants`` and the two gate-level ``backpressure`` runs) is removed,
since each run reported it stale; ``signoff/pending`` is empty again.

2 Figures
=========

so-func1 gives the bench figures of the goals (16.00 B/cycle on the
workload, 4 cycles of passthrough, 5 cycles of update acknowledge, MBIST
in 4,433 cycles), coverage of 98.5% of lines and 96.5% of branches, and
mutants 27 of 30 and 17 of 20 caught, with survivors 0, 4, 30, 92, 109 and
111 (``doc/design_review.rst``). so-func2, at the commit with the cases
added since, passes with nothing pending: mutant 92 is caught there, and
0, 4, 30, 109 and 111 survive. so-func3 and so-gate2 judge the commit that
adds the review cases ``left_chunk_late`` and ``full_tree_table``, which
catch mutants 0 and 30: 4, 109 and 111 survive. so-gate1 took 46.5 minutes
with four jobs for the 96 gate-level runs, so-gate2 51 minutes with three. ``rtl`` in so-early2 compared 171,447 points
and left 177 on 20,000 random cycles (the constant top bits of the lanes'
chunk tags), as in the runs on route-18.

==========================================
Whole sign-off of route-19: signoff-8
==========================================

1 The run
=========

``signoff run signoff/ctv.toml -j 9 --record`` ran every check on the final
layout of route-19, from a clean worktree of commit ``2be3f70``, with the
build folder of a clean build of the same flow inputs on a new machine
(``make`` from an empty build folder, 23 minutes). That build gave
route-19's figures again: setup +12.6 ps at SS and hold +4.6 ps at FF in
the final stage, 0 router markers, the committed chain file and pin table
byte for byte. The run started at 18:22 and ended at 23:53, after 5 hours
31 minutes, with SIGNOFF PASS: 28 checks passed and six had nothing to
judge. The four timing audits ran two at a time, ``func`` and ``capture``
from 20:36 to about 22:10, ``shift`` and ``mbist`` from about 22:10 to
23:32; ``routing`` followed. ``record`` wrote 17 figures to
``runs/signoff.csv`` (committed as generated).

2 Results by check
==================

The next table gives each check's result, in the order the run finished
them.

=============  ======  =========================================================
Check          Result  Figure or reason
=============  ======  =========================================================
lock           PASS    2 of 2
frozen         N/A     the configuration freezes nothing
rebuilt        N/A     no [[rebuilt]] view is listed
size           PASS    2 of 2
antenna        N/A     the kit has no antenna rules
bench          PASS    17 of 17
design         PASS    14 of 14
structure      PASS    7 of 7
coverage       PASS    3 of 3; 98.5% lines, 96.5% branches
placement      PASS    4 of 4
equiv          PASS    6 of 6, with scan_en and test_mode at 0
mutants        PASS    2 of 2; 27 of 30 and 18 of 20, survivors 0, 4, 30,
                       109 and 111 (the bench of ``2be3f70``)
rtl            PASS    7 of 7; 177 of 171,447 points on 20,000 random cycles
grid           PASS    7 of 7
gatesim        PASS    24 of 24
drc            PASS    3 of 3; 0 violations on 190 of 946 windows
crossings      PASS    12 of 12
lvs            PASS    7 of 7
power          PASS    5 of 5; 222.5 mW on ``test=workload`` at TT
macros         PASS    15 of 15
electrical     PASS    25 of 25
parasitics     PASS    3 of 3
slack          PASS    84 of 84; worst setup +26.5 ps at SS
                       (``lane[2].u_lane.state_second[1]`` to
                       ``state_first[152]``), worst hold +3.7 ps at FF (a
                       scan path between two slot registers of lane 3),
                       +17.4 ps at SS
corners        PASS    17 of 17
ir             PASS    2 of 2; VDD 1.88%, VSS 1.81% (at most 2.4%)
exceptions     PASS    3 of 3
constrained    PASS    33 of 33
clocks         PASS    44 of 44; worst clock-pin slew at TT 30.5 ps, none
                       over 60 ps; farthest core_clk port register 23.5 ps
                       from the mean at SS, 16.5 ps at TT, 15.3 ps at FF,
                       0 of 1,385 over 47.6 ps
sdc            PASS    44 of 44
routing        PASS    6 of 6
levels         N/A     no macro is a hardened block with a gds and no netlist
goals          PASS    5 of 5; die 89,764 um2 (at most 90,110)
faults         N/A     no [[fault]] is listed for this run
record         N/A     17 figures were written to runs/signoff.csv, not compared
=============  ======  =========================================================

3 What it settles
=================

The mended RTL and its layout route-19 are signed off. Against route-18
(signoff-6) setup fell from +37.6 ps to +26.5 ps at SS and hold at FF rose
from +1.0 ps to +3.7 ps. The clock-pin slew that route-19's clock stage
had estimated at 55.6 ps on three clock-gate pins of lane 3 reads 30.5 ps
on extracted wires, and the farthest port register moved from +39.3 ps to
23.5 ps. Power on the workload is 222.5 mW (222.3 mW on route-18), and
the SRAM power figures of the hand-off (``handoff/ctv_sram_power.csv``)
are regenerated from this run. The bench cases added after ``2be3f70``
(``left_chunk_late`` and ``full_tree_table``) were judged by so-func3 and
so-gate2, above, on the same RTL and layout.


==========================================
Whole sign-off of route-20: signoff-9
==========================================

1 The run
=========

``signoff run signoff/ctv.toml -j 12 --record`` ran every check on the
final layout of route-20, from a clean worktree of commit ``d036953``
(the RTL that mends PF-8 and PF-9, with its bench cases), with a copy of
the final and synthesis folders of the build that ``make`` made of the
same flow inputs (``runs/route.rst``, section 20). The run started at
01:26 and ended at 07:26, after 6 hours, with SIGNOFF PASS: 28 checks
passed and six had nothing to judge.
Twelve cores brought the checks before the timing audits forward, so
``slack`` passed after 2 hours 18 minutes, but the four audits still ran
two at a time, ``shift`` and ``capture`` from about 03:44 to 05:20 and
``func`` and ``mbist`` from about 05:20 to 07:20, and ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``ir`` and ``routing`` waited
for them. The bump feed points that it read
(``signoff/ctv_bumps.toml`` at ``d036953``) were route-19's, 0.162 um
to the right of route-20's; its ``power`` and ``ir`` were run again on
the same layout with route-20's points (so-ir1, below).
``record`` wrote 17 figures to ``runs/signoff.csv``
(committed as generated). The figures below come from the run's own
report (``report.json`` of its output folder).

2 Results by check
==================

The next table gives each check's result, in the order the run finished
them.

=============  ======  ========================================================================
Check          Result  Figure or reason
=============  ======  ========================================================================
frozen         N/A     the configuration freezes nothing
lock           PASS    2 of 2
rebuilt        N/A     no [[rebuilt]] view is listed
size           PASS    2 of 2
antenna        N/A     the kit has no antenna rules
bench          PASS    17 of 17
design         PASS    14 of 14
structure      PASS    7 of 7
coverage       PASS    3 of 3; 99.1% lines, 97.2% branches
grid           PASS    7 of 7
mutants        PASS    2 of 2; 29 of 30 and 18 of 20, survivors 4, 109 and 111
equiv          PASS    6 of 6
gatesim        PASS    24 of 24
drc            PASS    3 of 3
rtl            PASS    7 of 7
crossings      PASS    12 of 12
placement      PASS    4 of 4
lvs            PASS    7 of 7
electrical     PASS    25 of 25
parasitics     PASS    3 of 3
slack          PASS    84 of 84; setup +33.3 ps at SS, hold +3.1 ps at FF, +15.6 ps at SS
corners        PASS    17 of 17
power          PASS    5 of 5; 226.3 mW on ``test=workload`` at TT
macros         PASS    15 of 15
ir             PASS    2 of 2; VDD 1.91%, VSS 1.82% (at most 2.4%)
exceptions     PASS    3 of 3
constrained    PASS    33 of 33
clocks         PASS    44 of 44; clock-pin slew 28.9 ps at TT; port register skew 18.3 ps at SS
sdc            PASS    44 of 44
routing        PASS    6 of 6
levels         N/A     no macro is a hardened block with a gds and no netlist
goals          PASS    5 of 5; die 89,695 um2 (at most 90,110)
faults         N/A     no [[fault]] is listed for this run
record         N/A     17 figures were written to runs/signoff.csv, not compared
=============  ======  ========================================================================

3 What it settles
=================

The RTL that mends PF-8 and PF-9 and its layout route-20 are signed off.
Against route-19 (signoff-8) setup rose from +26.5 ps to +33.3 ps at SS
(``lane[1].u_lane.second_message[13]`` to ``state_first[145]``, in a lane's
compression loop), and hold at FF fell from +3.7 ps to +3.1 ps, on a scan
path from ``u_scoreboard.u_chunk_merge.g_hash[10].hash[201]`` to
``u_scoreboard.u_tree.write_hash[201]``. The clock-pin slew reads 28.9 ps
at TT (``u_scoreboard.u_tree.sibling[25]``), and the farthest ``core_clk``
port register, ``u_ingress.a_data[8]``, lies 18.3 ps from the mean at SS
(23.5 ps on route-19). IR drop is 1.91% on VDD and 1.82% on VSS, on
226.3 mW for the workload (222.5 mW on route-19). The same mutants are
drawn as in signoff-8 and so-func3, with the same survivors, and coverage
is 99.1% of lines and 97.2% of branches. The SRAM power figures of the
hand-off (``handoff/ctv_sram_power.csv``) are regenerated from this run.
Six hours is longer than a session can give a run and its records, so
the next whole run should start in the first minutes of a session.


==========================================
Power and IR of route-20: so-ir1
==========================================

``signoff/ctv_bumps.toml`` was regenerated by ``make bumps`` for
route-20's outline at commit ``ccd3339`` (the die is 421.578 um wide
against route-19's 421.90, so every feed point moves 0.162 um left).
``signoff run signoff/ctv.toml --only power,ir -j 4 --out
build/signoff/ir10`` then ran from a clean worktree of ``ccd3339`` on
the same copy of route-20's final and synthesis folders that signoff-9
judged. It ran from 07:51 to 08:31 and ended SIGNOFF PARTIAL, with both
checks passing:

=============  ======  ========================================================================
Check          Result  Figure or reason
=============  ======  ========================================================================
power          PASS    5 of 5; 226.3 mW on ``test=workload`` at TT
ir             PASS    2 of 2; VDD 1.91% (13.4 mV), VSS 1.82% (12.7 mV) (at most 2.4%)
=============  ======  ========================================================================

The script of the ``ir`` check shows the new points (the first VDD pad
at x = 13.839 to 15.239 um). The worst drops, at the macros
``lane[2].u_lane.u_stage_hi`` (VDD) and ``lane[2].u_lane.u_stage_lo``
(VSS), equal signoff-9's to the fourth digit: each feed point is a
1.4 um box over the same M9 straps either way. No other check reads the
bump points.

