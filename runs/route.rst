.. ==========================================================================
.. route.rst: clock tree and routing runs route-1 to route-13
.. ==========================================================================

==============================
Clock tree and routing runs
==============================

1 route-1: first tree and route
===============================

The first clock tree and route were made on a placement of the previous
RTL, before the scan chains were stitched. The tree builder gave core_clk
a skew of 27 ps at 467 to 494 ps of latency, and setup met at +12 ps after
repair with ideal-wire estimates. The first global route failed with 65
gcell edges short of tracks, all at the north edge near x = 227 um. The
fill bus (m_axi_r*, 330 pins) had been packed into 33 um of the edge,
because the pin groups were placed at the minimum pitch. Spread at three
tracks a pin over 46% of the north edge, the same placement routed
globally without overflow, but the detailed router stopped with 1,615
violations after seven rounds, most of them at the mouths of the cache
channels, and global-route timing read -371 ps.

2 route-2 and route-3: cache channels
=====================================

With the chains stitched and the current RTL, the trial global route of
the placement had 109 short edges, the tightest at (191.5, 184.7) um: the
21.6 um channel between the tag macros, where four macros' pins (about 560)
face each other. route-2 failed its second global route there. route-3
widened the five cache channels to 30 um and moved the cache field 10.8 um
west. Its placement showed one short edge, but the detailed router left
4,414 violations after six rounds. It named the cause itself (log line in
``tools/layout_excerpts.txt``): the count fell too slowly, from 7,117 to
6,030 in 16 passes, with most wires over
``u_node_cache.bank[2].u_data_lo.u_macro``, and it asked for fewer wires
over the macros or thinner supply straps across them.

The macro grid's M5 and M6 straps stood 2.16 and 2.70 um apart over the
macros, against 5.40 um in the core grid, and took about a quarter of M5
and over a third of M6 there.

3 route-4: macro grid at the core pitch
=======================================

With the macro straps at the core grid's pitch, the trial global route of
the placement fell from 19.6% to 15.8% of the die above what the detailed
router can fill. The detailed route reached 59 violations after 25 rounds
(29 minutes, four threads), all within (230 to 250, 190 to 212) um, where
fill-bus pins land above the data macro of bank 2. Global-route setup slack
was -141 ps (nine endpoints), and on extracted wires -48.6 ps with hold met.

Two faults showed in this run and were fixed for the next:

- The hold repair added 65,049 buffers, 12.7% of the cell area against a
  limit under 7% (``scripts/check_netlist.py``). Every scan hop from a flop
  to its neighbour needed delay, and the delay cells were barred with the
  other fractional cells. They are now freed for hold repair, and the hold
  margin is 3 ps instead of 10.
- The equivalence check of the routed netlist found 8 of the 21 macro clock
  pins behind clock gates: the clock stage had hung each macro on the
  nearest leaf net with scan flops. It now takes only leaf nets of the
  macro's own ungated tree.

The capture check (``make capture-check``) ran on this layout: with the
three clocks pulsed together, 2,228 of the 2,286 crossing endpoints have
under 50 ps of hold slack, the worst -298.7 ps, because pclk and tck reach
their flops about 300 ps before core_clk. The capture procedure pulses one
clock per cycle for that reason (review case R2-6).

4 route-5: delay cells for hold, and the ECO stage
==================================================

route-5 (commit ``641212b``) is the run that sign-off judged. It frees the
delay cells for hold repair, lowers the hold margin to 3 ps, lets north and
south pins use M7 as well as M5, hangs the macro clock pins only on their
own ungated tree, and adds the ECO stage. The figures by stage:

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Placement (ideal clocks, SS)        WNS +15.9 ps, 64% of the core
Clock trees                         core_clk 421 to 468 ps, skew 46 ps, 8,095
                                    leaf buffers, 284 mm of clock wire
Global route, after two repairs     WNS -75.3 ps (4 endpoints), hold +6.4 ps,
                                    19.0% of the die above the router's reach
Detailed route (20 rounds)          319 violations left
ECO: router clean-up (8 rounds)     162 violations left
ECO: repair on extracted wires      round 1 kept (setup -44.0 to -1.4 ps),
                                    round 2 kept (+3.4 ps, hold +3.9 ps)
ECO: last router pass               1 violation left
Final netlist against the RTL       EQUIVALENT in 44 s (``tools/equiv_excerpt.txt``)
==================================  ==========================================

The ECO stage's repair read, on extracted wires, setup -44.0 ps (total
-115.5 ps) and 114 pins at or over their limits as routed; round 1 kept
-1.4 ps with 5 pins, round 2 kept +3.4 ps with none, hold +3.9 ps (log
lines in ``tools/layout_excerpts.txt``).

The project's own checks on the final DEF:

===============  ====================================================  ========
Check            Figure                                                Limit
===============  ====================================================  ========
SLVT share       19,465 of 253,067 logic instances, 7.69%              32%
Hold buffers     45,299 cells, 2,976 of 39,117 um2, 7.61%              under 7%
Chains           16 of 3,520 or 3,521 flops, 2 lockups, order and      within
                 inversions as the hand-off file gives                 one flop
Scan wiring      90,281 of 2,649,797 um, 3.41%                         6%
===============  ====================================================  ========

The hold-buffer share fell from 12.7% to 7.61%, still 0.6 points over.

A trial that kept north pins off the cache macros (pins only over the
channels and the logic between them) made the detailed route far worse:
7,513 violations after six rounds, against 1,615 or fewer in the other
runs at that point. It was dropped and is not in the table of runs.

5 Table
=======

=========  =========  ===========  ===========  ==========  ===========
Run        Channel    Macro M5/M6  Trial GR     Router      GR setup
           (um)       pitch (um)   above 100%   violations  slack (ps)
=========  =========  ===========  ===========  ==========  ===========
route-1    21.6       2.16 / 2.70  n/a          1,615       -371
route-2    21.6       2.16 / 2.70  19.9%        not routed  n/a
route-3    30.0       2.16 / 2.70  19.6%        4,414       -443
route-4    30.0       5.40 / 5.40  15.8%        59          -141
route-5    30.0       5.40 / 5.40  16.3%        319, 1      -75
                                                after ECO
=========  =========  ===========  ===========  ==========  ===========

The trial global route is the one made after placement; route-1's
placement was of the previous RTL and is not comparable. Runs route-1 to
route-5 were made from working copies whose commits did not reach the
repository. Their scripts are those of the commit "Flow to GDS" (``28c7157``
in the table of runs) except for the changes that route-6 lists.

6 route-6: the sign-off findings of route-5
===========================================

route-6 (commit ``0185e88``) answers the misses of the first whole sign-off
run (``runs/signoff.rst``). The placement, tree and route are of one run, and
its ECO stage was made again with the extra repair rounds:

- The TAP's falling-edge ``tdo`` flop stays off the chains. At the head of
  chain 4 it took ``scan_in`` on the edge where the tester changes it
  (shift setup -691 ps).
- M8 and M9 straps at 5 um instead of 10 um for each rail (IR drop 2.67%
  and 2.83% against 2.4%), with the bump feed points regenerated.
- Repair keeps 5% of each slew and load limit in hand, and the ECO's
  repair gets its extra rounds for limits.
- The shift and capture constraints were changed as ``runs/signoff.rst``
  describes. They do not enter the layout flow.

The figures by stage:

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Placement (ideal clocks, SS)        WNS +0.5 ps, hold -6.7 ps before the
                                    tree, 64% of the core
Clock trees                         core_clk 431 to 471 ps, skew 39 ps,
                                    316 mm of clock wire; 32,928 hold buffers
Global route, after two repairs     WNS -53.2 ps (4 endpoints), no overflow,
                                    3,138 mm of wire
Detailed route (20 rounds)          319 violations left
ECO: router clean-up (8 rounds)     0 violations
ECO: repair on extracted wires      from -30.7 ps and 122 pins over limits to
                                    +1.6 ps (8 pins), +4.1 ps (4 pins) and
                                    +4.1 ps with none, hold +2.6 ps
ECO: last router pass               0 violations
==================================  ==========================================

The ECO stage's repair read setup -30.7 ps (total -75.7 ps) with 122 pins
at or over their limits as routed, and kept three rounds: +1.6 ps (8 pins),
+4.1 ps (4 pins) and +4.1 ps (none), hold +2.6 ps throughout (log lines in
``tools/layout_excerpts.txt``).

The first ECO of this layout, with two rounds only, ended at +1.6 ps with
eight pins over their slew limit, the worst (``_203054_/A``, 498 ps against
320 ps) on a 50 um net that the router took round the cache field.

The project's own checks on the final DEF (``make own-checks``):

===============  ====================================================  ========
Check            Figure                                                Limit
===============  ====================================================  ========
SLVT share       15,310 of 253,352 logic instances, 6.04%              32%
Hold buffers     46,666 cells, 3,066.7 of 39,231.6 um2, 7.82%          under 7%
Chains           16 of 3,520 or 3,521 flops, 2 lockups, order and      within
                 inversions as the hand-off file gives                 one flop
Scan wiring      87,148 of 2,597,142 um, 3.36%                         6%
Gate-level       no unknown control output after reset; MBIST DONE     40,000
                 after 3,382 cycles; 10,611 shifts through 16 chains   cycles
===============  ====================================================  ========

Of the 46,666 hold cells, 40,655 (87%) lead to an ``SI`` pin: they delay
scan hops, one for nearly every hop whose two flops sit on different leaf
nets of the tree (41,255 of 56,303 hops in runs between lockups).

7 route-7: ordering the chains by clock leaf
============================================

route-7 reordered the flops of each run between lockups after the tree so
that the flops of one leaf net follow each other, leaves in the order of
their mean position in the placed chain. Hops on one leaf rose from 15,048
to 44,326, and hold repair after the tree inserted 8,126 buffers instead of
32,928. But the flops of a leaf lie spread over the leaf's 20 um cluster,
among other leaves' flops, and the hop length grew from 16,716 um to
136,727 um before routing (1,729 hops over 20 um). The global route read
-225.9 ps, the detailed route ended with 340 violations, and the ECO undid
its first round (671 router violations after it). A trial with clusters of
at most 6 um gave 33,155 hops on one leaf at 105,138 um of hop length, no
better. The run was stopped and its ordering dropped.

8 route-8: nearest neighbour with a preference for the leaf
===========================================================

route-8 orders each run again after the tree, from its first flop, by
nearest neighbour: the next flop is the nearest one on the same leaf, unless
a flop on another leaf lies nearer by more than 2 um. The last flop of each
run stays last. On the placement of route-6 this gives 30,361 hops on one
leaf at 21,252 um of hop length (14,846 um in route-6's order), and hold
repair after the tree inserted 23,307 buffers instead of 32,928.

The figures by stage, on the placement and tree settings of route-6:

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Clock trees                         as route-6; 23,307 hold buffers after
                                    the tree, 161 repair buffers
Global route, after two repairs     WNS -109.5 ps, no overflow; the worst
                                    paths end at cache data macro inputs
                                    behind hold buffers
Detailed route (20 rounds)          290 violations left
ECO: repair on extracted wires      from -86.9 ps and 109 pins over limits to
                                    +3.0 ps and one pin (round 17 of 22;
                                    later rounds undone), hold +3.8 ps
ECO: last router pass               0 violations
==================================  ==========================================

The pin left over its limit is ``load_slew88766/A``, 31% over. The rounds
that tried to mend it broke routing rules and were undone.

The project's own checks on the final DEF:

===============  ====================================================  ========
Check            Figure                                                Limit
===============  ====================================================  ========
SLVT share       20,084 of 243,860 logic instances, 8.24%              32%
Hold buffers     36,808 cells, 2,407.8 of 38,510.3 um2, 6.25%          under 7%
Chains           16 of 3,520 or 3,521 flops, 2 lockups, walked from    within
                 scan_in to scan_out as the hand-off file gives        one flop
Scan wiring      102,692 of 2,604,393 um, 3.94%                        6%
Gate-level       no unknown control output after reset; MBIST DONE     40,000
                 after 3,382 cycles; 10,611 shifts through 16 chains   cycles
===============  ====================================================  ========

Sign-off's ``slack`` and ``electrical`` checks were run on this layout alone
(``signoff run --only slack,electrical``). Every slack item of the four
modes passes at SS, TT and FF: worst setup +18.1 ps (SS), worst hold
+3.4 ps (FF). The electrical check fails on the one slew pin, 0.403 ns at SS
against 0.32 ns in every mode, and on the two read-ID ports without a
buffer (``signoff/pending``). route-8 had no whole sign-off run then (signoff-3 judged it later).

9 route-9: port buffers held, and the scan_in budget
=====================================================

route-9 is route-8's flow with three changes: ``scan_in`` counts from
``core_clk`` with the stream ports' 400 ps in ``func`` and ``mbist`` (the
early sign-off had refused a zero budget), every port gets a
``BUFx2_ASAP7_75t_R`` of its own (without a cell named, ``buffer_ports``
took the hold delay cell ``HB1xp67``), and those 953 buffers are marked
dont-touch so that setup repair can no longer fold them into a rebuilt
gate, as it did with ``m_axi_rid[2]`` and ``[3]`` in route-8. Each stage
report now lists the switching ports that meet anything but one buffer or
inverter; on route-8's final database that list is exactly those two ports,
and on every stage of route-9 it is empty.

Global placement was the same as route-8's (the same overflow and TNS at
every reported iteration). The figures:

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Placement                           WNS +6.1 ps (estimates)
Clock trees                         WNS -4.9 ps
Global route, after two repairs     WNS -48.8 ps, no gcell edge short
Detailed route (20 rounds)          303 violations left
ECO: clean-up route                 44 left: 32 shorts on M6, 5 on M4 and
                                    7 spacing markers, all within
                                    x = 236 to 242 um, y = 185 to 212 um
ECO: repair on extracted wires      not possible: extraction refused the
                                    layout with 73 faults, so
                                    the reports fall back on estimates
                                    (WNS -14.0 ps)
==================================  ==========================================

A second ECO from the same routed database, with the clean-up bounded at
20 rounds instead of 8, stopped after 7 rounds with the same 44 violations,
so the bound was not the cause. The router called each place "more nets
than tracks". The fill bus (``m_axi_ar*`` and ``m_axi_r*``, 330 pins) was
packed at three tracks a pin into x = 220 to 280 um (139 pins in the 20 um
from 240 um), partly above the bank-2 data macro (x = 226 to 243 um), which
stands against the north edge. The wires of the pins above the macro turn
east along the edge to the channel at 243 um, and the shorts sit at that
channel's mouth. route-8 had the same pins and the same hot spot (its trial
global route peaked at 145% near x = 239 um) but ended its clean-up with no
violation.

10 route-10: fill pins at six tracks
====================================

route-10 laid every pin group out at six tracks a pin instead of three,
which spread the fill bus over x = 160 to 280 um (about 70 pins in each
20 um). The placement changed with the pins and timed far worse
(placement -61.5 ps, clock trees -113.3 ps, global route -154.8 ps; the
worst paths run from the bank-0 MBIST collar to its data macro and through
the scoreboard's tree). The detailed route left 66 violations and the ECO's
clean-up 10 to 12, now at x = 205 to 210 um, the west edge of the bank-2
tag macro and the mouth of the tag channel. The repair rounds ended at
-148.5 ps with 45 router violations; most rounds were undone. The run was
dropped. Both runs point at one cause: fill pins that stand above macros.

11 route-11: fill pins above the channels
=========================================

route-11 kept three tracks a pin and stood the fill pins only above the
two channels beside the fill logic, found from the placed macros: the read
address and the low data half above the tag channel (x = 176 to 204 um),
the high half and the response above bank 2's data channel (x = 244 to
272 um). The trial global route still peaked at 145% near x = 239 um, 16%
of the die over its capacity (13% in route-9), and global-route timing read
-94.8 ps. The detailed router stopped after 7 of 20 rounds with 2,106
violations, 610 of them shorts on M6, at x = 239 to 240 um, 206 to 210 um
and 170 um: the edges of the macros on either side of both channels. Each
30 um channel already carries the pins of the two macros that face into
it, so the fill wires added there crowd it further. The run was stopped.

12 route-12: route-8's flow with the port buffers restored by the ECO
=====================================================================

Since the pins and the placement of route-8 are the only ones of these
that routed clean, route-12 went back to them. It kept route-9's
``scan_in`` budget and stage reports, but not the held buffers, and added
one step to the ECO: after the last router pass, each switching port that
no longer meets a lone buffer or inverter gets a ``BUFx2_ASAP7_75t_R``
beside its pin. The fillers are taken out, the buffer is placed and
legalised, the changed nets are routed again incrementally, and the
fillers go back in. On route-8's ECO database the step found
``m_axi_rid[2]`` and ``[3]``, added ``port_buffer88785`` and
``port_buffer88786``, and the router ended with no violation; the list of
ports without a buffer was then empty.

route-12 itself was stopped after its clock stage: the 400 ps ``scan_in``
budget had changed placement repair (206,511 placed components against
route-8's 205,665) and, through the tree, the scan chains, so its route
would not have been route-8's.

13 route-13: route-8's placement, with the ECO's port buffers
==============================================================

route-13 gives ``scan_in`` no outside share in the layout flow's
constraints, as route-8 had, while sign-off's ``func`` and ``mbist`` give
it 210 ps against a 200 ps budget. Its placed DEF and its scan chains after placement are route-8's
byte for byte.
Its ECO repeated route-8's (WNS +3.0 ps, hold +3.8 ps on extracted
wires, no router violation after the last pass) and then found
``m_axi_rid[2]`` and ``[3]`` without a buffer, added ``port_buffer88785``
and ``port_buffer88786`` and routed them with no violation left; the
stage report then lists no port without a buffer. Its final netlist is
the one that the trial on route-8's ECO database gave, and only the wires
of the two port nets differ from it. An own timing run (OpenROAD, extracted
wires, ``ctv_func.sdc`` at SS) on that trial layout put the new buffers'
cost at 35 ps on ``m_axi_rid[2]`` and 30 ps on ``[3]``, which keep 69.5 ps
and 73.3 ps there, while every other reported path moved by under 0.1 ps.

Sign-off's early run on route-13's placement (``signoff run --early``,
the constraints of ``132d204``) passes ``sdc`` 44 of 44, ``constrained``
33 of 33 and ``exceptions`` 3 of 3. On route-13's final layout, sign-off's
``placement`` and ``grid`` checks
pass (``signoff run --only placement,grid``: 4 of 4 and 7 of 7), the
equivalence tool proves the final netlist equal to the RTL with
``scan_en`` and ``test_mode`` at 0 (``make equiv``), and the project's own
checks pass (``make own-checks``): SLVT 8.24%, hold buffers 6.25%, chains
of 3,520 or 3,521 flops with 2 lockups, scan wiring 3.94%, no unknown
control output after reset, MBIST done after 3,382 cycles, 10,611 scan
shifts. The chains are those of ``handoff/ctv_scan_chains.txt``, unchanged.

route-13 was built again from commit ``e902fc3`` in a new build folder
(``make final``, four threads). The rebuild repeated its figures: ECO WNS
+3.0 ps and hold +3.8 ps, no router violation, the same two port buffers,
the same scan chains, and the same own-check figures. That build is the
layout of the whole sign-off run signoff-4 (``runs/signoff.rst``); the
layout picture ``runs/ctv_routed.png`` is drawn from it (``make picture``).

14 route-14: the slew net routed again
======================================

route-14 is route-13's flow with one stage added between the ECO and the
final database (``flow/ctv/reroute.tcl``, commit ``c7bcd23``). The stage
extracts the wires, reads the pins over their slew limit, takes the wires
of their nets away and routes those nets again, globally and in detail; it
adds no cell and moves none. On route-13's ECO database it found one pin,
``load_slew88766/A``, whose net ``net86139`` ran 229.6 um for two buffers
48 um apart, over and round the macros of node-cache bank 2, as the ECO's
incremental routing had laid it. Routed again, the net runs 58.4 um.

The build was made from route-13's build folder, so that only the new
stage and the final stage ran (``make final``, four threads):

==================================  ==========================================
Stage                               Result
==================================  ==========================================
Reroute: pins over a slew limit     1 before (``load_slew88766/A``), 0 after
Reroute: router                     0 violations; 355 nets' wires differ
                                    from route-13's final DEF
Reroute: own timing (extracted      WNS +2.9 ps (route-13: +3.0 ps), TNS 0,
wires, layout constraints)          hold +3.8 ps (route-13: +3.8 ps)
Final netlist                       byte for byte route-13's
==================================  ==========================================

An own timing run on a trial of the same step (the net's load pin
reconnected instead of its last pin, 56.1 um of wire) gave the path through
the pin 266.1 ps of setup slack at SS, against 70.6 ps on route-13's
ECO database, and a slew of 18.8 ps at the pin against 418.9 ps.

The project's own checks pass on route-14's final DEF (``make
own-checks``): SLVT 20,084 of 243,862 logic instances (8.24%), hold buffers
6.252%, chains of 3,520 or 3,521 flops with 2 lockups as in the hand-off
file, scan wiring 102,692 of 2,604,174 um (3.94%), no unknown control
output after reset, MBIST done after 3,382 cycles, 10,611 scan shifts.

Sign-off's ``electrical`` and ``slack`` checks were run on route-14's final
layout alone (``signoff run --only electrical,slack -j 2``, run r14-elec,
2 h, beside the whole run signoff-5 on route-13). ``slack`` passes 84 of 84
items: worst setup +17.9 ps at SS (``m_axi_rvalid`` to
``u_axi_fill.outstanding[1]``, ``func`` and ``mbist``; route-13: +18.1 ps),
worst hold +3.4 ps at FF. Every ``electrical`` item of the design passes
in all four modes and three corners: no pin over its slew limit (the worst
is ``rebuffer81052/A``, 0.307 ns at SS against 0.32 ns), none over its
capacitance limit (worst 15.33 of 23.04 fF), and every port meets a buffer.
The check's only failing item was the pending row for the slew pin, which
no longer matched anything ("nothing fails under the pending row: remove
the row"); the row has since been removed.

15 route-15: the clock tree rebuilt, routed on the old floorplan
================================================================

15.1 Cause of the clock misses
------------------------------

signoff-5 failed ``clocks`` on two items. Both came from one cause: each of
the 21 macro clock pins had been hung on the nearest register leaf net after
the tree was built. A macro clock pin loads 25 fF, as much as about 40 flop
clock pins, and the leaf buffers are ``BUFx4``. An own timing run on
signoff-5's database and TT parasitics listed 284 clock pins over 60 ps at
TT. They sit on 22 leaf nets, and 21 of those are the leaves that carry a
macro pin (12 to 16 flops and one macro each, worst 84.8 ps). The 22nd is a
``BUFx12`` net that feeds four clock gates of the scoreboard over 164 um
(``clknet_leaf_16_core_clk``, 55.5 ps). Every other leaf has 5 sinks in the
median and stays under 54 ps. The 12 port registers that arrived late at SS
(``u_axi_fill.rsp_data[*]``, up to 511.9 ps against a mean of 458.1 ps) all
share ``clknet_leaf_387_core_clk`` with the clock pin of
``u_node_cache.bank[2].u_data_lo``. No port register outside the macro
leaves was more than 48 ps from the mean.

15.2 Fix and trials at the clock stage
--------------------------------------

Each macro now gets a ``BUFx8`` leaf buffer of its own beside its clock pin,
fed from the net that feeds the nearest register leaf, so the macro sits at
the same tree depth as the registers. Repeaters at most 150 um apart
(``clock_buffer_distance``) split the long nets that feed clock gates. The
clock stage now reports, at SS, TT and FF in each of the four modes, the
worst clock-pin slew with the count over 54 ps and the farthest arrival of
the ``core_clk`` port registers from their mean (``flow/ctv/clock_report.tcl``,
placement estimates). On route-14's placed database the report read 84.6 ps
and 298 pins over 54 ps at TT, and a farthest port register at +38.9 ps at
SS, close to what sign-off measured on the routed layout (84.8 ps, 300 pins
over 54 ps).

The next table gives the trials, each a clock stage on route-14's placement
in ``func`` mode.

=========  ====================================  =========  ========  ===========  ===========  =========
Trial      Tree settings                         TT slew    Over 54   Spread TT    Spread SS    Mean TT
                                                 (ps)       ps (TT)   (ps)         (ps)         (ps)
=========  ====================================  =========  ========  ===========  ===========  =========
route-14   macros on register leaves             84.6       298       +27.9        +38.9        328.3
clock-1    macro leaf buffers                    51.0       0         +14.4        +20.2        328.3
clock-2    clock-1, sink slew 60 ps              51.0       0         +14.4        +20.2        328.3
clock-3    clock-1, repeaters 80 um apart        42.7       0         -7.7         +8.2         429.0
clock-4    clock-1, aim slew 45 ps               49.9       0         +17.1        +20.6        321.5
clock-5    clock-1, repeaters 150 um apart       44.0       0         +8.0         +13.6        330.7
=========  ====================================  =========  ========  ===========  ===========  =========

clock-2 built the same tree as clock-1. clock-3 met both limits best but
added about 100 ps of insertion delay to the whole tree, so clock-5 was
taken. Its setup slack at the clock stage was +5.8 ps against +0.2 ps on
route-14, for 133 um2 more cell area.

15.3 Routed result
------------------

route-15 is commit ``ef69f30``'s flow (clock-5) on route-14's floorplan,
built from synthesis in a new folder. Its placement is route-14's, and the
clock reports read as clock-5 in every mode (worst TT slew 44.0 ps, port
registers within +13.8 ps at SS). The route did not close. The first global
route put its tightest area at (239.4, 191.5) um, 123% of what detailed
routing can fill, the north channel mouth again. The detailed route left 278
violations after 20 rounds (route-14: 290), which the ECO's first pass
cleared, but on extracted wires the ECO read setup slack near -230 ps and 87
pins over their slew limit, and undid each of its three rounds. The nets
behind those pins ran 150 to 270 um along the north edge, at x = 186 to 262
um and y = 190 to 211 um, between pins that lie 45 to 70 um apart. The
reroute stage took 50 of them up and routed them again (to 54 to 159 um),
but its 6-round detailed route left 3,397 violations. The new route check
fails the layout on them::

    FAIL route: 3397 violations left by the detailed router in reroute.drc.rpt: ...
    PASS route: setup at SS (slow) on extracted wires, worst slack +14.053 ps, no endpoint below zero
    PASS route: hold at FF (fast) on extracted wires, worst slack +3.455 ps, no endpoint below zero

route-15 is therefore not a candidate. It shows review finding RV-2 on a new
tree, which the floorplan change of route-16 addresses, and the reroute
stage now gives its detailed route the main route's 20 rounds when the
short pass leaves violations.

16 route-16: the north strip
============================

route-16 is commit ``eac09f6``: route-15's flow with the cache field and
the verdict queue 5.4 um below the north core edge. The strip holds no
rows, so it carries only wires (``north_strip`` in ``flow/ctv/setup.tcl``,
``flow/ctv/macros.tcl``); the die is unchanged and the corridor narrows
from 61.4 to 56.0 um. Measured with a global route stopped before rip-up on
the clocked database, the overflow of the first route-stage global route
fell from 14,975 to 596 tracks (M2, M4 and M6), and the gcells over
capacity in the mouth (x = 225 to 262 um, y = 100 to 214 um) from 1,594,
1,572 and 1,793 to 23, 42 and 22 on M2, M4 and M6. Both routes close with
no overflow. The tightest area of the first global route moved from the
mouth, (239.4, 191.5) um on route-15, to (90.1, 50.2) um in the south lane
row, at 122%.

==================================  ===============  ===============
Figure                              route-15         route-16
==================================  ===============  ===============
Placement WNS (estimates)           +0.5 ps          +12.4 ps
Clock stage WNS (estimates)         +5.8 ps          +2.6 ps
Global route WNS                    -26.0 ps         +21.7 ps
ECO: slew pins, rounds undone       87, 3 of 3       0, none
Router violations after reroute     3,397            0
Setup at SS, own extraction         +14.1 ps         +24.5 ps
Hold at FF, own extraction          +3.5 ps          -0.7 ps
Hold buffers                        n/a              5.73%
==================================  ===============  ===============

The route check failed route-16 on one hold endpoint at FF::

    FAIL route: hold at FF (fast) on extracted wires, worst slack -0.697 ps, 1 endpoint below zero;
    not pending: hold/fast/u_axi_fill.rsp_data[138]$_DFF_P_/D (-0.697 ps)

The ECO, which loads both corners, had read +3.5 ps there. The port
budgets count from one reference register, which the constraints pick from
all corners loaded, so a session with both corners and sign-off's session
with one give different FF budgets at the ports. A hold stage was added
after the ECO that times FF alone (``flow/ctv/hold.tcl``). route-16's clock
stage reported four clock-gate pins at 59.8 ps at TT (estimates), on a
137 um net from one ``BUFx12`` to four gates of lane 0, which repeaters
150 um apart do not split.

17 route-17: lockups at root-branch crossings
=============================================

route-17 is commit ``47dc14d``: route-16 with the chains regrouped by root
branch after the tree, a ``DLLx1`` lockup at each crossing (plan, section
12.1), and the first hold stage, which ran a full hold repair with the fast
corner alone. The clock stage found 6 root branches of ``core_clk`` with
scan flops, 7 of ``pclk`` and 1 of ``tck``. Crossings per chain fell from
172 to 2,032 to 4 to 12, each with a lockup, 87 lockups in all (route-16:
2). The chain check traced every crossing in the final netlist, the scan
wiring is 4.98% of the routed wire (limit 6%), and the netlist shift run
passed on all 16 chains (10,611 shifts), as did the netlist MBIST run
(4,433 cycles).

The hold stage read +2.12 ps at FF with the fast corner alone and added
6,132 hold buffers for three endpoints. Blind to SS, it left setup at
-8.8 ps on four passthrough endpoints, which the route check stopped::

    FAIL route: setup at SS (slow) on extracted wires, worst slack -8.845 ps, 4 endpoints below zero;
    not pending: setup/slow/u_passthrough.g_stage[0].u_stage.skid_data[38]$_DFFE_PP_/D (-8.845 ps), ...

The hold stage now puts one delay cell (``HB1xp67``) in front of each
endpoint under the 3 ps hold margin at FF, and nothing else. Run again on
route-17's ECO database, it added three delay cells and gave, on own
extraction, setup +31.0 ps at SS, hold +5.8 ps at SS and +3.16 ps at FF.

18 route-18: repeaters 100 um apart
===================================

Two more clock-stage trials on route-17's placement (with the lockups)
judged the repeater distance against the 137 um net of route-16, in
``func`` mode on placement estimates:

=========  ===========  =========  ========  ===========  ===========  =========
Trial      Repeaters    TT slew    Over 54   Spread TT    Spread SS    Mean TT
                        (ps)       ps (TT)   (ps)         (ps)         (ps)
=========  ===========  =========  ========  ===========  ===========  =========
route-17   150 um       59.8       4         +13.5        +15.0        325.9
clock-6    120 um       54.8       2         -9.0         -9.6         367.2
clock-7    100 um       49.8       0         +19.4        +22.0        361.4
=========  ===========  =========  ========  ===========  ===========  =========

clock-7 was taken (commit ``b166d55``). It adds 36 ps to the mean arrival,
which the port budgets follow, and it keeps every port register within the
40 ps aim with 18 ps in hand at SS. route-18 is commit ``fe327f7``: this
tree, the lockups, and the hold stage with delay cells.

route-18 was built by ``make final`` in a new build folder (four threads).
Its placement is route-16's byte for byte. The clock stage reports the same
figures in all four modes (placement estimates):

==================================  ==========================================
Figure                              route-18
==================================  ==========================================
Worst clock-pin slew at TT          49.8 ps (lane 3 clock gate), none over
                                    54 ps; 60.7 ps at SS
Port registers from their mean      +22.0 ps at SS, +19.4 ps at TT, +18.1 ps
                                    at FF (1,383 in func and mbist, 1,399 in
                                    shift and capture)
Root branches with scan flops       core_clk 8, pclk 2, tck 1
Lockups                             115 (7 a chain; 8 and 9 on the chains
                                    that also cross into tck and pclk)
Clock stage WNS (estimates)         +4.3 ps
Global route WNS                    +13.5 ps; tightest area (176.7, 42.2) um,
                                    123%, in the south lane row
ECO                                 WNS +24.5 ps, no slew pin, 0 router
                                    violations
Hold stage (FF alone)               +2.50 ps before, two delay cells,
                                    +3.01 ps after
==================================  ==========================================

The project's own checks pass on route-18's final layout (``make
own-checks``, with the hand-off chain file of commit ``b19c1ae``):

==================================  ==========================================
Check                               Result
==================================  ==========================================
Route check                         0 router violations, 0 unrouted nets of
                                    240,080; setup +24.5 ps at SS, hold
                                    +15.8 ps at SS and +3.0 ps at FF
SLVT share                          10.21% (limit 32%)
Hold buffers                        4.96% of cell area (limit 7%)
Chains                              16 of 3,520 or 3,521 flops, 115 lockups,
                                    every change of root branch traced in the
                                    netlist
Scan wiring                         5.36% of the routed wire (limit 6%)
Netlist runs                        reset: 28 control outputs known; MBIST
                                    4,433 cycles; shift 10,611 shifts through
                                    16 chains; both bad netlists fail
Equivalence with the RTL            equivalent (``make equiv``, 49 s)
==================================  ==========================================

Not run on route-18: any sign-off check. The clock figures above are the
clock stage's placement estimates; on route-13 those estimates read
84.6 ps where sign-off measured 84.8 ps at the leaves, but a clock-gate
pin that the estimate put under 54 ps measured 55.5 ps on extracted wires
(``u_scoreboard.u_tree.u_compare_gate``, route-14), so the 4 ps left at
TT on route-18 is the margin that a sign-off run must confirm.

Two readings on extracted wires support the clock figures. An own timing
run on route-18 with the hand-off SPEF (OpenROAD's extraction of the final
DEF, which matched sign-off's to 0.01% on route-14) gave a worst clock-pin
slew at TT in ``func`` of 52.4 ps, at the same lane 3 clock gate, and none
over 54 ps. The sign-off run ``r16-ces`` (``signoff run --only
clocks,electrical,slack`` on route-16, the 150 um tree, started beside this
work and not finished when the session ended) had written its ``func``
timing facts at SS and TT: the worst register or macro clock-pin slew at TT
is 31.0 ps (route-13: 84.8 ps), and every ``core_clk`` register arrives at
SS between 420.2 and 492.2 ps against a mean of 451.9 ps, so no port
register is more than 40.3 ps from it (limit 47.6 ps). These are readings
of an unfinished run, not a verdict.

The same own timing at SS shows where the estimates fall short. Read with
the hand-off SPEF in place of placement estimates, the clock report gives
route-18's ``core_clk`` port registers a mean arrival of 497.2 ps at SS and
the farthest, ``u_scoreboard.u_chunk_merge.g_hash[1].hash[182]`` (behind a
clock gate), at +54.2 ps from that mean (+44.5 ps at TT), where the
estimate read +22.0 ps. Sign-off measures port skew from the mean arrival
of all registers of the clock (on signoff-5 its stated mean, 458.1 ps, is
that of all 55,911 ``core_clk`` registers), which the own run puts at
511.9 ps at SS: the same register is then +39.5 ps from it, under the
47.6 ps limit but with almost none of the 40 ps aim to spare. The clock
report measures from the port registers' own mean and on estimates, so it
understated this spread; both are open for the next tree.

From commit ``ca73c6f`` on, the flow calls the layout tool's own commands
through ``tools/layout.tcl`` (same commands, same arguments). Two rebuilds
gave route-18 again. The first ran ``make final`` at ``ca73c6f`` in a new
build folder from route-18's synthesis result. The second ran ``make
final`` in a clean checkout of ``018e5f6`` with an empty build folder,
synthesis included, in 16 minutes. In both, the synthesized netlist, the
placed, clocked, routed, ECO and final DEFs and the final netlist equal
route-18's byte for byte, as do the final stage's route and slack reports
(first rebuild), and KLayout's ``strmcmp`` finds the GDS files equal
(they differ only in the time stamps of their headers). The layout that
the whole sign-off run of ``runs/signoff.rst`` judges is thus the one that
``make`` builds from a clean checkout of ``018e5f6``.

From commit ``82c6dde`` the clock stage's report measures each port
register from the mean arrival of all 55,932 ``core_clk`` registers, as
sign-off does, and prints both means. route-18 rebuilt at that commit is
again byte for byte the same layout. On placement estimates its farthest
port register (``u_scoreboard.u_chunk_merge.g_hash[1].hash[182]``) is now
+18.1 ps at SS, +17.9 ps at TT and +17.8 ps at FF, in every mode, against
+39.5 ps at SS on extracted wires. The estimate of the clock wires, not the
choice of mean, makes most of the difference, so the clock report is no
gate for port skew; a reading on extracted wires in the final stage is the
step still open.

The clock report's line per mode and corner reads::

    clock_tree func SS: core_clk port registers 1383 (mean 489.5 ps), registers 55932 (mean 493.4 ps), farthest port register +18.1 ps at u_scoreboard.u_chunk_merge.g_hash[1].hash[182]$_DFF_P_/CLK

19 route-19: the mended RTL
===========================

route-19 is the first layout of the RTL that mends the faults at the ports
(PF-1 to PF-5) and finding TP-1 (``doc/design_review.rst``). It was built
by ``make`` at commit ``14dc89e`` with the flow of route-18 unchanged, four
threads, in a new build folder. The lane tags no longer carry the extent
number, which synthesis drops, so the netlist is smaller than route-18's
and the outline, derived from it at 62%, shrinks with it:

==================================  ====================  ====================
Figure                              route-18              route-19
==================================  ====================  ====================
Synthesized cells                   173,120               170,559
Core (um)                           418.12 x 208.98       417.58 x 208.44
Placement WNS (estimates)           +12.4 ps              +5.4 ps
Clock stage WNS (estimates)         +4.3 ps               +3.3 ps
Global route WNS                    +13.5 ps              +12.9 ps
Overflow after rip-up               0                     0
Final setup at SS                   +24.5 ps              +12.6 ps
Final hold at SS and FF             +15.8 ps, +3.0 ps     +17.2 ps, +4.6 ps
Hold delay cells                    2                     0
Worst clock-pin slew, TT and SS     49.8 ps, 60.7 ps      55.6 ps, 68.4 ps
Farthest port register, SS          +18.1 ps              +10.8 ps
==================================  ====================  ====================

The worst setup path at SS ends at ``lane[2].u_lane.state_first[212]``, in
a lane's compression loop, as before. The clock figures are the clock
stage's placement estimates; three clock-gate pins of lane 3's slot
entries read 54.5 to 55.6 ps at TT against the 54 ps aim, under
sign-off's 60 ps, which only a sign-off run can confirm on extracted wires.

``make own-checks`` passes on route-19: 0 router violations and 0 unrouted
nets of 238,548; setup +12.6 ps at SS, hold +17.2 ps at SS and +4.6 ps at
FF; SLVT 7.68%; hold buffers 5.16% of cell area; 16 chains of 3,504 or
3,505 flops with 61 lockups, each traced in the netlist; scan wiring
4.46%; the reset, MBIST (4,433 cycles) and shift (10,563 shifts) runs on
the final netlist, and the two bad netlists fail. The chain hand-off file
is regenerated from it.

Sign-off checks run on route-19 are listed in ``runs/signoff.rst``; the
whole sign-off has not been run on it.


20 route-20: openness at the first beat, epoch ended flags
==========================================================

route-20 is the layout of the RTL that mends findings PF-8 and PF-9
(``doc/design_review.rst``). It was built by ``make`` from the committed
flow with four threads, in the build folder of route-19, so every stage
from synthesis on ran again. The ingress gains a copy of the open-update
table (250 flops), the chunk-merge table a three-deep history of ``MARK``
fan-out, and the tree table loses its two open-table comparisons, so the
netlist is 1,629 cells smaller and the outline shrinks by 0.32 um in x:

==================================  ====================  ====================
Figure                              route-19              route-20
==================================  ====================  ====================
Synthesized cells                   170,559               168,930
Core (um)                           417.58 x 208.44       417.26 x 208.44
Placement WNS (estimates)           +5.4 ps               +16.3 ps
Clock stage WNS (estimates)         +3.3 ps               +6.9 ps
Global route WNS                    +12.9 ps              +16.2 ps
Overflow after rip-up               0                     0
Final setup at SS                   +12.6 ps              +17.5 ps
Final hold at SS and FF             +17.2 ps, +4.6 ps     +14.6 ps, +3.2 ps
Hold delay cells                    0                     1
Worst clock-pin slew, TT and SS     55.6 ps, 68.4 ps      53.1 ps, 65.4 ps
Farthest port register, SS          +10.8 ps              +9.4 ps
==================================  ====================  ====================

The worst setup path at SS ends at ``lane[1].u_lane.state_first[145]``, in
a lane's compression loop, as before. The worst hold at FF is a scan path
into ``u_scoreboard.u_chunk_merge.g_hash[22].hash[0]``; the hold stage put
one delay cell in front of ``g_hash[0].hash[195]`` and raised the worst
hold at FF from +2.8 ps to +3.2 ps. Two clock gates of the chunk-merge and
tree tables (``g_hash[14]`` and ``g_group[2]``) now hang directly from
``core_clk``'s root net, so the chains cross root branches more often and
carry 112 lockup latches in place of 61.

``make own-checks`` passes on route-20: 0 router violations and 0 unrouted
nets of 239,185; setup +17.5 ps at SS, hold +14.6 ps at SS and +3.2 ps at
FF; SLVT 11.23%; hold buffers 4.75% of cell area; 16 chains of 3,525 or
3,526 flops with 112 lockups, each traced in the netlist; scan wiring
4.57%; the reset, MBIST (4,433 cycles) and shift (10,626 shifts) runs on
the final netlist, and the two bad netlists fail. Its first run failed the
chain check, which compared the escaped names of those two clock gates in
the chain file with the plain names traced in the netlist; the check now
reads both without escapes (case ``chains_branch_escaped_netlist``).
``make port-timing`` gives input hold +24.1 ps at SS and +13.4 ps at FF
(``scan_in[2]``), and input setup +36.7 ps at SS (``m_axi_rdata[203]``).
``make equiv`` on the final netlist passes. No ECO or metal change outside
the build is needed, and none is kept.
