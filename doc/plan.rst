.. ==========================================================================
.. plan.rst: structure, sizes and budgets of ctv
.. ==========================================================================

=====================================
Checksum tree verifier: specification
=====================================

1 Design
========

The checksum tree verifier (``ctv``) sits on the scrub path of a storage-array
controller, between the scrub reader at its west edge and the RAID engine at
its east edge. The controller contains two of them, one for each drive
complex. Every beat of the 128-bit scrub stream passes through to the east
unchanged. While verification is enabled, the block also cuts each extent of
the stream into 1 KiB chunks of 64-byte blocks and hashes it with keyed BLAKE3
in four hash lanes. The extent hashes are the leaves of a binary checksum
tree, whose stored node hashes are read over a 256-bit AXI4 master into a
tree-node cache. Each computed node is compared with its stored copy, level by
level, and a failing subtree is traced down to its extents and reported as a
verdict record. Update records from the host mark the extents that are being
rewritten, so that no stale hash is judged.

What is seen at the ports and registers is given in the interface
specification. This document gives the structure behind it and derives the
main sizes and margins. Figures marked as estimates rest on the kit's Liberty
and LEF views and on first size estimates. The frozen netlist and the routed
design replace them.

The block is one flat level on ASAP7, with about 83,000 cells and 21 SRAM
macros, and closes at 1.05 GHz at the slow corner (SS, 0.63 V, 100 C). The
sizing parameter ``LANES`` is 4. Trial synthesis may move it within 2 to 5,
but only four lanes give the 21 macros of section 6, and fewer cannot carry
the stream at full rate (section 4).

2 Units and hierarchy
=====================

The RTL has one module per file. Macros, clock gates and synchronizers are
reached only through the wrappers ``sram_256x64``, ``sram_256x128``,
``sram_64x256``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each SRAM
wrapper contains an MBIST collar (``mbist_collar``) and the macro, whose
instance is ``u_macro``.

The next table lists the units under ``ctv`` with their instance names and
first size estimates, which trial synthesis replaces. The figures of the
ingress and passthrough, and of the node cache and fill engine, are given
together.

=====================  =================  ===================================  ============  ============  ============
Instance               Module             Contents                             Macros        Flops (est.)  Cells (est.)
=====================  =================  ===================================  ============  ============  ============
``u_ingress``          ``ingress``        West slave, extent checks, chunker,  none          2,500         5,000
                                          lane choice, staging writes
``u_passthrough``      ``passthrough``    Four skid stages (``skid_stage``)    none
                                          from west to east
``lane[k].u_lane``     ``hash_lane``      Two chunk slots (``lane_slot``),     2 x 256x64    5,800 each    12,000 each
                                          the half-step loop
                                          (``blake3_round``), staging pair
                                          ``u_stage_lo`` and ``u_stage_hi``
``u_scoreboard``       ``scoreboard``     Chunk-merge table, tree ordering     none          10,000        14,000
                                          table, update holds
``u_node_cache``       ``node_cache``     1,024 stored node hashes,            8 x 256x128,  1,800         4,500
                                          open-update table, path walk         4 x 256x64
``u_axi_fill``         ``axi_fill``       AXI4 read master for fills           none
``u_localizer``        ``localizer``      Comparison, trace-down, verdict      1 x 64x256    1,200         3,500
                                          queue and port
``u_apb_regs``         ``apb_regs``       APB3 slave on ``pclk``,              none          1,000         2,500
                                          configuration, counters, crossings
``u_mbist``            ``mbist``          March C- controller. The estimate    none          600           5,000
                                          includes the collars in the
                                          wrappers
``u_tap``              ``tap``            IEEE 1149.1 TAP on ``tck``           none          120           400
``u_*_reset_sync``     ``reset_sync``     One synchronizer for each reset      none          6             6
Total                                                                          21            about 40,000  about 83,000
=====================  =================  ===================================  ============  ============  ============

The lanes are ``lane[0]`` to ``lane[3]``. The reset synchronizers are
``u_core_reset_sync``, ``u_apb_reset_sync`` and ``u_tap_reset_sync``.

3 Pipeline and latencies
========================

A beat accepted at the west enters the first of four passthrough stages. Each
stage is a two-entry skid buffer with a registered ready, and the stages are
spread across the die (section 9). When the beat's extent is hashed, the
chunker also writes it into a staging buffer of the lane chosen for its chunk.
A lane is chosen by load among those with a free chunk buffer at the
chunk's first beat: first a lane that took no burst of 16 beats or more in
the last 32 cycles, since a burst holds its single staging port, then the
lane with the fewest long chunks, then the one whose last long chunk ended
longest ago. The chunk is taken only against a free chunk-merge credit
(section 5). The staging write bus is registered once more at each
lane. After the chunk's last write, a chunk descriptor goes to the lane.

Each lane has two chunk slots that share one half-step loop. A slot reads a
block from staging as four 128-bit words and keeps three blocks queued ahead
of the block in the loop. The chaining value of each chunk goes with its tag
to the scoreboard's chunk-merge table, which merges the chunks of an extent in
BLAKE3's left-balanced tree by sending parent jobs back to the lanes. A parent
job needs no staging read. A slot takes parent jobs into its free queue
entries once its chunk has been read out, and a chunk merge that waits for
a lane keeps new chunks off such slots until a lane takes it, because the
merge table returns no credits meanwhile; a waiting tree parent does the
same after 16 cycles. The
extent hash then becomes a leaf in the tree ordering table. The table looks up
the stored hash in the node cache, which fetches a miss over the AXI4 master,
pairs siblings, and releases a parent to a lane once both children are
compared and no open update lies under it. The localizer compares each
computed node with its stored copy, traces failing subtrees down and queues
verdict records for the north port.

The next table gives the latencies that this structure fixes. The latencies
seen at the ports are given in the interface specification, sections 3.1, 6.2
and 8.

=====================================================  ================
Step                                                   Cycles
=====================================================  ================
Staging read of one block (four words, read latency)   5
One block in its slot (7 rounds, 2 layers, 2 halves)   28
Block rate of one lane (two slots interleaved)         one every 14
Chunk of 16 blocks in one slot                         448
Parent compression in one slot                         28
MBIST collar, from read to failure flag                3
Cache initialization sweep after reset or MBIST        at least 256
=====================================================  ================

The sweep takes at least 256 cycles, because each tag macro has 256 words and
one port.

4 Throughput
============

4.1 Full-rate condition
-----------------------

A lane finishes one compression every 14 cycles, so the four lanes give
4/14 = 0.286 compressions a cycle. At full rate the stream brings one 16-byte
beat a cycle. An extent of ``L`` bytes needs ``ceil(L/64)`` chunk
compressions, ``ceil(L/1024) - 1`` chunk parents and, on average, one
checksum-tree parent. The stream keeps its full rate while an extent needs at
most 4/14 compressions a beat::

    14 * (ceil(L/64) + ceil(L/1024)) <= 4 * (L/16)

Full rate also needs each fill to return within about twice the extent's
length in beats, in cycles, because four fills can be outstanding and an
extent needs about two.

The next table gives the load on the four lanes for some lengths.

============  ============  ============  ==================
Length        Compressions  Beats         Load on four lanes
============  ============  ============  ==================
512 B         9             32            98%
1 KiB         17            64            93%
1,040 B       19            65            102%
1,056 B       19            66            101%
1,104 B       20            69            101%
1,168 B       21            73            101%
1.5 KiB       26            96            95%
4 KiB         68            256           93%
64 KiB        1,088         4,096         93%
============  ============  ============  ==================

Of the 4,096 legal lengths (16 B to 64 KiB in 16-byte steps), 40 fail the
condition. They are all lengths up to 432 B, the nine lengths 464, 480, 496,
528, 544, 592, 608, 656 and 720 B, and the four lengths 1,040, 1,056, 1,104
and 1,168 B. Any other length holds the full rate, including each whole
number of 512-byte sectors. Lengths that fail the condition are hashed
correctly at a rate that is not specified.

The tree parent is an average. The parents of a subtree are released together
once its last leaf is compared, and they use the 7% of lane capacity that a
full-rate stream of long extents leaves free.

4.2 Staging queue
-----------------

Each lane's staging is two 256x64 macros that are read and written together as
256 words of 128 bits, which gives four chunk buffers of 64 beats. The port is
single. A chunk arrives as a burst of 64 writes that occupies the port for
64 cycles, so writes take priority and reads wait.

Each slot keeps three blocks queued, which is 3 x 28 = 84 cycles of work ahead
of the block in its loop. A burst that starts as a slot has just taken a block
into the loop holds off its reads for 64 cycles, and the read that follows
takes 5 cycles. The slot therefore needs 69 cycles of work and holds 84. When
both slots wait, the second read ends 73 cycles after the burst started, which
leaves 11 cycles of margin. Two queued blocks (57 cycles) would leave the slot
idle for about 12 cycles (the design review, DR-7).

5 Tree tables
=============

The rules for updates, fills, release, comparison and verdicts are given in
the interface specification, sections 5 to 7. They are model-checked at the
smallest size at which requests collide (``make model``). The next table lists
the tables that hold this state and what sets their size.

=====================  ==================  ==============  ===================================
Table                  Instance            Entries         Size set by
=====================  ==================  ==============  ===================================
Chunk-merge table      ``u_scoreboard``    24, credited    16 staging buffers and 7 open
                                                           merge nodes (below)
Tree ordering table    ``u_scoreboard``    32, reserved    24 levels at ``D`` = 24 and 8
                                                           nodes in flight (below)
Open-update table      ``u_node_cache``    8               the interface specification,
                                                           section 6.3
Node cache             ``u_node_cache``    1,024           4 banks of 256 sets
Outstanding fills      ``u_axi_fill``      4               AXI IDs 0 to 3
Verdict queue          ``u_localizer``     64              one 64x256 macro
=====================  ==================  ==============  ===================================

The chunk-merge table holds an entry for each chunk from its first beat until
its chaining value is merged. The ingress takes a chunk only against a credit,
and the scoreboard returns the credit when the entry is freed. Entries of
chunks that are in the lanes, and of extents whose last chunk has arrived, are
freed without further input from the stream. Only the unmerged nodes of the
open extent wait for chunks that have not arrived. An extent has at most 64
chunks, and a merge that could give its root waits until more chunks are known
to follow, so at most 7 such nodes exist (one for each level of a 64-leaf tree
and the newest chunk). At least 17 of the 24 credits therefore always return,
and the table cannot deadlock. At full rate the 16 staging buffers and the 7
open nodes take 23 entries. A chunk that has left staging but is still in its
slot also holds an entry, so the credits can hold back the west port slightly
before the buffers do. That costs no rate, because the lanes then have at
least 17 chunks or merges in hand.

The tree ordering table is admitted by reservation. The first beat of a
hashed extent takes an entry for the extent's leaf (a credit that the table
returns whenever an entry leaves), so a leaf always finds room and the
table holds at most 32 entries and reservations together. In a pass without
updates the computed nodes that wait for a sibling whose extents have not
started number at most one for each level, which is 24 at ``D`` = 24. Every
other entry belongs to extents and parents in flight, which finish in the
lanes and then pair or retire, so the table never fills in such a pass and
no node is pushed out before its parent is formed. Without the reservation,
a clean pass of 256-byte extents filled the table from ``D`` = 7 on, because
small extents keep up to 24 chunks and 8 parents in flight (bench run
``test=review``, case ``deep_pass``). The reservation holds back the west
port only when small extents are far ahead of the lanes, which already
limit them below full rate. When the table is full of entries held by open
updates, its oldest STALE entry retires as the interface specification,
section 6.3, gives, so the stream does not wait on a slow updater.

Openness is judged once for each chunk, at its first beat. The ingress
copies the open-update table at every edge and compares the copy in its
stage A with the extent of a beat that starts a chunk, so the comparison
sees the table as it stood when the beat was accepted. The result travels
with the chunk start to the chunk-merge table. A ``MARK`` fanned out in the
four cycles that a chunk start takes to reach its entry is held for three
cycles and checked when the entry is made. Passes are told apart by a 3-bit
epoch, and the tree table keeps an ended flag for each epoch, set at the
pass end and cleared when a pass with that number starts. A leaf that
arrives after its pass has ended is therefore orphaned however many passes
have ended since.

6 Memories
==========

The next table lists the 21 macros, all from the ASAP7 platform's fake-RAM
set. Sizes are taken from their LEF views, and the power figures are the
specification's figures for IR analysis. The macro numbers used by MBIST are
given in the interface specification, section 10.

====================  ===================  =====  ==============  ==========  ===============
Use                   Macro                Count  Size (um)       Area (um2)  Power each (mW)
====================  ===================  =====  ==============  ==========  ===============
Lane staging          ``fakeram_256x64``   8      16.72 x 42.0    5,618       3
Cache tags and state  ``fakeram_256x64``   4      16.72 x 42.0    2,809       3
Cache data            ``fakeram_256x128``  8      16.72 x 84.0    11,236      5
Verdict queue         ``fakeram7_64x256``  1      33.25 x 46.8    1,556       6
Total                                      21                     21,219      82
====================  ===================  =====  ==============  ==========  ===============

All signal pins of a macro lie on its left edge in the LEF view, on M4, and the
macro is oriented with that edge toward the logic that uses it. The macros
block M1 to M4 only, so signals and straps on M5 and above pass over them.

The platform's Liberty views of these macros are characterized at one typical
point (0.7 V, 25 C), so the timing at the macro pins is an estimate. The
platform's simulation model of ``fakeram7_64x256`` is an empty black box, and
its models of the other two merge a write into the old word. The project
therefore writes simulation models of all three.

7 Clocks and modes
==================

The three clocks are asynchronous to each other in the functional and MBIST
modes. The next table lists them.

==============  ===========  =================  =================  ====================================
Clock           Period       Setup uncertainty  Hold uncertainty   Domain
==============  ===========  =================  =================  ====================================
``core_clk``    0.952 ns     30 ps              8 ps               stream, lanes, scoreboard, cache,
                                                                   localizer, MBIST
``pclk``        10 ns        300 ps             8 ps               APB side of ``u_apb_regs``
``tck``         20 ns        600 ps             8 ps               ``u_tap`` and the TAP side of
                                                                   ``u_mbist``
==============  ===========  =================  =================  ====================================

Crossings are two-flop synchronizers (``sync_2ff``) or handshakes with held
data, and each handshake recovers when either side alone is reset. Each
crossing and asynchronous input, resets included, is bounded by a maximum
delay of one ``core_clk`` period (952 ps) rather than cut.

The block is signed off in four modes, which case analysis sets as the next
table gives.

=============  =============  ===========  ==============================================
Mode           ``test_mode``  ``scan_en``  Clocks and other settings
=============  =============  ===========  ==============================================
``func``       0              0            as in the table above
``shift``      1              1            all three at 10 ns from the tester, in phase,
                                           timed as one group
``capture``    1              0            all three at 10 ns from the tester, one
                                           clock pulsed in each capture cycle
``mbist``      0              0            as in ``func``, with the MBIST enable register
                                           of ``u_mbist`` held at 1
=============  =============  ===========  ==============================================

8 Timing budgets
================

8.1 Half-step loop
------------------

The BLAKE3 round state is sixteen 32-bit words. Each G function is split into
two half-steps, and each half-step is one pipeline stage acting on all four
columns, or all four diagonals, at once. The two stages form a 512-bit loop
that feeds itself every other cycle, so the loop sets the clock. The stage is
a three-input add (carry-save and a 32-bit add), an XOR and rotate, a 32-bit
add and a second XOR and rotate. The first half-step also has the input select
(column, diagonal or new block) in front of it. Rotations are wiring.

The next table gives the budget of the first half-step at 952 ps. The gate
delays are estimates, timed with OpenSTA on the kit's SS Liberty views (0.63 V,
100 C) for a chain of LVT cells of x1 drive, with 1.5 fF on each net and
5.5 fF on the nets that carry a rotation or drive the select. The 32-bit adds
are taken as parallel-prefix adders (generate, five prefix levels, sum XOR).

===============================================  ============
Element                                          Delay (ps)
===============================================  ============
Clock to output, ``SDFHx1``                      68
Carry-save stage (two XOR levels)                76
32-bit add                                       174
XOR and rotate                                   54
32-bit add                                       178
XOR and rotate                                   52
Input select (``AO222``)                         58
Data path                                        660
5% OCV on the data path                          33
Setup, ``SDFHx1``                                37
Setup uncertainty                                30
Total                                            760
Left for wire, clock skew and clock-path OCV     192
===============================================  ============

The same chain in RVT cells takes 915 ps of data path and misses by about
86 ps, and in SLVT cells it takes 517 ps. The loop therefore needs LVT cells
at least, and SLVT cells only where the routed timing shows the wire or skew
using up the margin. The loop logic of four lanes is estimated at a quarter of
the block's cells, which matters for the SLVT limit of 32% of instances. The
second half-step has no input select and 58 ps more margin.

8.2 Passthrough and ports
-------------------------

Stage 1 of the passthrough sits at the west pins, stage 4 at the east pins, and
stages 2 and 3 between them, about 115 um apart. Each hop is one cycle. The
port budgets are taken from the mean clock arrival at the block's registers,
so the clock tree's insertion delay does not use them. At the west and east
edges 400 ps of the cycle are outside, which leaves 952 - 400 - 30 = 522 ps
inside.

The wire estimate for one hop is 115 um of signal wire at the flow's average
RC (32 ohm/um and 0.17 fF/um), driven by a ``BUFx4f`` and received by a second
one. Timed on a ten-section RC model, the driver, wire and receiver add about
105 ps. The next table gives the budget of each path that crosses the die or
an edge, as estimates for LVT cells at SS.

=============================================  ==============  ==============  ==============
Path                                           Available (ps)  Needed (ps)     Margin (ps)
=============================================  ==============  ==============  ==============
West pins to stage 1                           522             about 95        about 430
``s_axis_tready`` flop to the west pin         522             about 125       about 400
Stage to next stage, data (one hop)            922             about 215       about 700
Stage to previous stage, ready with fan-out    922             about 280       about 640
to 161 selects (one hop)
Stage 4 to the east pins                       522             about 90        about 430
Chunker write bus to the farthest lane         922             about 415       about 500
(about 300 um)
=============================================  ==============  ==============  ==============

The needed figures include 5% OCV, and the available figures already have the
30 ps uncertainty taken off. A combinational ready would have to cross all
four hops within 952 - 400 - 400 - 30 = 122 ps, which cannot close (the design
review, DR-1). With a registered ready in each stage the longest hop leaves
more than half the cycle free.

9 Floorplan
===========

9.1 Area and utilization
------------------------

The core is a rectangle of about 2:1, long side west to east, sized for a
starting utilization of 62% (standard cells with scan flops, plus macros,
over the core, measured after the floorplan). The outline is derived from
the frozen netlist, which has 173,120 cells (run synth-1 of the frozen RTL,
``runs/synth.rst``). The first estimate of section 2 (about 83,000 cells and
a core of 360 x 180 um) is superseded, because the scoreboard's tables and
the lanes came out at about twice their planned size.

The registers keep their names in the flat netlist, so they show where the
cells go. The next table counts the named instances of the frozen netlist by
unit. The remaining 116,534 cells are the flattened logic, most of it the
lanes' compression rounds and the scoreboard's read and compare paths (about
80,000 and 55,000 cells in ``place-4``, ``runs/synth.rst``).

==================  ===============
Unit                Named instances
==================  ===============
``lane[0..3]``      27,092
``u_scoreboard``    22,012
``u_node_cache``    2,928
``u_localizer``     1,320
``u_passthrough``   1,300
``u_ingress``       752
``u_apb_regs``      668
other               514
==================  ===============

The floorplan script computes the core from the synthesized cell area, so
the outline follows the netlist. The next table gives it for the frozen
netlist (run route-6) and for the netlist of the RTL at this commit
(168,930 cells, run route-20), both at the floorplan stage.

==========================================  ==========================  ==========================
Item                                        route-6                     route-20
==========================================  ==========================  ==========================
Standard cells after the scan swap          32,963 um2                  32,706 um2
Macros (21)                                 21,219 um2                  21,219 um2
Core, 2:1 at 62.0%                          418.12 x 208.98 um          417.26 x 208.44 um
Die (core and a 2.16 um margin)             422.44 x 213.30 um          421.58 x 212.76 um
Die area                                    90,107 um2                  89,695 um2
==========================================  ==========================  ==========================

Both are under the limit of 90,110 um2 on ``die_area_um2``. Floorplan
changes move macros, pins, channels or blockages inside the outline. Hold
buffers (up to 7% of cell area) and timing repair add about 4 points of
utilization after placement (64% after placement and 68% after the clock
tree in route-13).

The RTL was frozen at commit ``f23d2d1``. One change followed, with its
reason in the commit (``9aad2f1``: every function declared automatic, for
the front end of the mutation check), and it leaves the synthesized netlist
byte-identical.

9.2 Placement
-------------

The floorplan follows the data flow. The cache field (eight 256x128 and four
256x64 macros) lies along the north edge from the north-west to the centre,
with the fill engine, cache control and scoreboard beside it. The verdict
queue and localizer lie north-east of the centre, and the ingress and chunker
at the west end. A corridor runs from west to east through the middle for the
passthrough stages. The lanes form a row along the south, each between its two
staging macros, whose pin edges face it. The MBIST controller, APB registers,
TAP and reset synchronizers lie in a strip along the south edge.

The cache field and the verdict queue stand below a 5.4 um strip along the
north edge of the core. The rows of the strip are cut back to the ends of
the field, so that it carries only wires. Flush with the edge, the field left M6
as the only horizontal layer over its macros, and the wires of the north
pins above bank 2 crowded the mouth of that bank's channel.

The next table checks the north-to-south stack where it is tallest, at the
cache field. The band heights are estimates from the cell areas of section 2
at a local density of 70%.

==========================================================  ============
Band                                                        Height (um)
==========================================================  ============
Cache field (``fakeram_256x128``, 84.0 um tall)             84
Lanes with their staging macros (10,900 um2 of cells at     59
70% plus 5,618 um2 of macros, across 360 um)
Test and register strip (1,250 um2 of cells at 70%)         5
North routing strip                                         5.4
Corridor and halos (remainder)                              26.6
Core height                                                 180
==========================================================  ============

The corridor needs 161 horizontal tracks for each hop, about 8 um of M4 or
10 um of M6, and it can also use M5 to M7 over the macros. Beside the cache
field the north band has about 16,200 um2 for the ingress, scoreboard, cache
control, fill engine and localizer (about 6,800 um2 of cells) and the verdict
queue (1,556 um2), which is about 52%.

9.3 Pins
--------

Pins on the west and east edges are on M4 and pins on the north and south
edges on M5, both at a track pitch of 48 nm in the technology LEF. The next
table gives the pin count of each edge against its length.

=====  ===========================================  =====  ===========  ======  ======================
Edge   Interfaces                                   Pins   Length (um)  Layer   Mean spacing
=====  ===========================================  =====  ===========  ======  ======================
West   ``s_axis_*``                                 163    180          M4      1.10 um (23 tracks)
East   ``m_axis_*``                                 163    180          M4      1.10 um (23 tracks)
North  ``m_axi_*`` (331), ``upd_*`` (139),          601    360          M5      0.60 um (12 tracks)
       ``vrd_*`` (131)
South  APB (81), clocks and resets (6), TAP (4),    125    360          M5      2.9 um (60 tracks)
       scan (34)
=====  ===========================================  =====  ===========  ======  ======================

The north edge is the densest. Its ``m_axi_*`` pins are placed at the centre and
the ``upd_*`` and ``vrd_*`` pins east of the centre. Even if all 601 had to fit
into the middle half of the edge (180 um), they would be 0.30 um (6 tracks)
apart. The cache macros block only M1 to M4, so the north pins reach their
logic on M5 and above across the cache field, and on M2 to M7 along the
routing strip above it.

10 Power grid and IR drop
=========================

The grid uses M1 rails, M5 and M6 straps (also over the macros, whose supply
pins are on M4) and a mesh on M8 and M9. Signals are routed on M1 to M7. The
bumps form one array at 50 um pitch, with VDD and VSS alternating as a
checkerboard, so the bumps of one rail lie 70.7 um apart on the diagonal and
100 um apart along a row. Sign-off feeds each rail only at its own bump pads.

The requirement takes static drop at 1.25 times the heavier of full-rate scrub
and all-macro MBIST, with a limit of 3% per rail. Static drop is linear in
current, so the limit at 1.0 times is 3% / 1.25 = 2.4%. Sign-off uses the
workload's power with each macro at its full figure (82 mW). That is at least
the heavier of the two cases, because MBIST runs the same macros with the rest
of the logic nearly idle. The limit is this block's share of the controller's
drop, measured from its bump pads, and drops above the pads belong to the
chip level.

The next table gives the figures of the IR budget.

===================================================  ===========================
Figure                                               Value
===================================================  ===========================
Limit at 1.25 times, per rail                        3%
Limit at 1.0 times, per rail                         2.4% (15 mV at 0.63 V)
Macro power                                          82 mW
Block power (estimate, macros about half)            about 165 mW
Current in each rail at 0.63 V (estimate)            about 260 mA
Bumps of each rail over the core                     about 13
Current per bump (estimate)                          about 20 mA
Farthest point from a bump of the same rail          50 um
===================================================  ===========================

The macros carry about half the power in a third of the core (21,219 of
64,800 um2), so their power density is about twice that of the logic. In the
checkerboard the point farthest from a rail's bumps lies under a bump of the
other rail.

The next table gives the straps of each layer. The M5 and M6 straps over the
macros keep the core grid's pitch, because denser ones left the router too
few tracks where the cache buses cross the macros. M8 and M9 carry no
signals, so they take as much metal as their spacing rule allows, and each
16 um bump pad covers three M9 straps of its rail.

=====  ==========  ========================  ==============================
Layer  Direction   Width and pitch per rail  Purpose
=====  ==========  ========================  ==============================
M1/M2  horizontal  rails on every row        cell supply
M5     vertical    0.120 um at 5.40 um       rails to M6, macro M4 pins
M6     horizontal  0.288 um at 5.40 um       spreading over cells and macros
M7     vertical    0.544 um at 10 um         M6 to M8 (M7 also routes)
M8     horizontal  1.4 um at 5 um            mesh
M9     vertical    1.4 um at 5 um            mesh, under the bump pads
=====  ==========  ========================  ==============================

11 Resets
=========

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. All other flops reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. The exception is the TAP
controller, its instruction register, the MBIST control register and the
``tdo_en`` output flop, which ``trst_n`` itself clears and releases, so that
the TAP is in Test-Logic-Reset and releases ``tdo`` as soon as ``trst_n``
falls, even with ``tck`` stopped, and follows ``tms`` from the first rising
edge of ``tck`` after the release. The release is not synchronized. IEEE
1149.1 has ``tms`` high while ``trst_n`` rises, and in Test-Logic-Reset with
``tms`` high all four hold their values, so a release close to a ``tck``
edge cannot upset them.
The minimum low time of each reset, and the effect of each reset alone, are
given in the interface specification, section 11. This section derives the
minimum lengths. Each must be long enough for every clock, pipeline and
handshake that the reset clears.

``core_rst_n``
  The synchronizer output falls with the reset, and the core's control flops
  clear within a few ``core_clk`` edges. The longer part is on the APB side,
  which sees the core in reset through a two-flop synchronizer on ``pclk``.
  It must act on it, by completing a counter read with ``PSLVERR`` and
  withdrawing its request, which takes three ``pclk`` edges (up to 30 ns). The
  core side must then see the withdrawn request through its synchronizer
  before it leaves reset, or it would answer a stale request after the
  release. That takes three ``core_clk`` cycles (2.9 ns). The sum is 32.9 ns,
  or 34.6 ``core_clk`` cycles, and the specified 40 ``core_clk`` cycles
  (38.1 ns) cover it with 5 ns to spare. The three ``pclk`` cycles name the
  edges that must occur while the reset is low. Note that the two parts add,
  so 40 cycles suffice only at the specified clock ratio. The crossings to
  and from ``tck`` need no length, because the core side answers a pending
  status request again after the release and ignores a ``START`` level left
  set across the reset.

``presetn``
  The APB flops clear at the first ``pclk`` edge, which withdraws the
  request of a counter read in flight. The core side sees the withdrawal
  within three ``core_clk`` cycles, less than one ``pclk`` cycle, and drops
  its acknowledge. The two flops of the APB side's acknowledge synchronizer
  then need two more ``pclk`` edges to flush the old value. That gives the
  specified four ``pclk`` cycles. ``VERIFY`` falls with the reset, and the
  core sees it within three ``core_clk`` cycles.

``trst_n``
  The four asynchronously cleared registers act as soon as ``trst_n``
  falls. The other ``tck`` flops (the data shift registers, the ``tdo``
  flop, which changes on the falling edge, and the status synchronizer)
  reset synchronously through the ``tck`` synchronizer and need a rising and
  a falling edge while the reset is low. They leave reset two rising edges
  after the release, and the earliest use of any of them, Capture-DR or
  Capture-IR, comes at the third edge from Test-Logic-Reset. Two ``tck`` cycles give both, whatever the phase of
  the assertion. With ``tck`` stopped those flops keep unknown values, and
  none reaches a port while the controller is held in Test-Logic-Reset.
  The MBIST status request flop does cross into the core, whose acknowledge
  and held status word follow it, but the core then only captures a status
  word, which is harmless. Any length is then enough.

After ``core_rst_n`` is released, the ports stay not ready for the cache
initialization sweep of section 3.

12 Test
=======

12.1 Scan
---------

Every flop is on a scan chain except the six flops of the reset synchronizers,
the eleven asynchronously cleared TAP flops (four of the controller, four
of the instruction register, two of the MBIST control register and the
``tdo_en`` flop) and the TAP's ``tdo`` flop. The ``tdo`` flop changes on the
falling edge of ``tck``. At the head of a chain it would take ``scan_in`` on
the edge where the tester changes it, half a period into the cycle, and behind
a rising-edge flop it would add no shift cycle, so it stays a plain flop and is
reached by the TAP's own tests. Flops are
swapped to ``SDFHx1`` after the floorplan, with ``SE`` on ``scan_en``, and the
16 chains are stitched in placement order after global placement. Each chain
holds ``floor(N/16)`` or ``ceil(N/16)`` flops, so that the chains lie within
one flop of each other. The frozen netlist has 56,321 scan flops, which
gives 3,520 or 3,521 a chain, and loading one pattern takes 3,521 shift
cycles, 35 us at 10 ns. The stitching script writes the chain definitions
(``handoff/ctv_scan_chains.txt``): scan-in, the ordered cells with their
clock roots and root branches, the lockup latches, scan-out and the
inversions.

A lockup latch (``DLLx1``) is placed wherever a chain passes from one clock
domain, or from one root branch of a clock tree, to another. In the shift mode
the three clocks are in phase but reach the flops through different trees. Clock
gates are transparent while ``test_mode`` or ``scan_en`` is high. ``SDFHx1``
has only an inverted output, so the chains invert between flops. Each
``scan_out`` is held at 0 while ``test_mode`` is low.

A root branch is defined on the tree as built. The clock is traced from its
port through the root buffer and any buffers of fanout one to the first net
that feeds more than one cell. Each cell on that net starts one root branch,
which holds everything the cell drives, so a buffer or clock gate further
down belongs to the branch above it. A register on that net would be a branch
of its own. Branches are named after their top cell (for example
``core_clk/clkbuf_leaf_0_core_clk``), and the number of branches follows the
tree settings.

Root branches exist only once the tree is built, so the stitching after global
placement places lockups at the domain crossings alone. The clock stage then
reorders each chain into one run for each root branch it holds, with a lockup
at every change of branch, and no flop leaves its chain. Each lockup takes
the clock of the leaf net of the flop before it. ``DLLx1`` is transparent while
its clock is low, so the value launched at a rising edge passes the latch half
a period later, and the first flop of the next branch keeps half a period of
hold margin against the skew between the branches. Within a run, flops on one
leaf net are kept next to each other where the extra wire is small, because a
hop between leaves needs hold buffers at the fast corner. On route-14's
placement the reordering lengthens the scan connections (Manhattan, between
cell centres) from 87,150 um, with the leaf order alone, to 105,520 um.

The root branches of the tree that route-14's tree settings build on its
placement are listed below, with the scan flops on each.

==========  ========  ==========================================
Clock       Branches  Scan flops on each branch
==========  ========  ==========================================
core_clk    4         22,668, 20,799, 11,162 and 1,280
pclk        5         102, 100, 91, 33 and 30
tck         4         47, 9, 0 and 0
==========  ========  ==========================================

Every chain holds flops of all four ``core_clk`` branches. Chain 4 also holds
the two ``tck`` branches and chain 7 the five ``pclk`` branches, which gives 3
lockups on 14 chains, 5 on chain 4 and 8 on chain 7, 55 in all.

Flops make up about 77% of the cell area, which puts the mean distance between
neighbouring flops at about 1 um. A nearest-neighbour order within each
placement region is estimated at about 1.2 um of routed wire for each flop, or
about 48,000 um for the chains. To stay within 6%, the routed wirelength as a whole
must reach about 800,000 um, which is about 9 um for each of the roughly
85,000 nets. That is close, so the share is measured at the
first stitched placement and on each routed run.

The test procedure handed to the top level pulses one clock in each capture
cycle: ``core_clk``, ``pclk`` and ``tck`` in turn, each with the other two
held low. The tester drives the three clock pins separately, and a skew of
tens of picoseconds between them would let a flop of one domain capture the
new value of a flop of another (for example a ``pclk`` synchronizer behind a
``core_clk`` register) where the pattern expects the old one. With one clock
per capture cycle no crossing launches and captures on the same edge, so
the capture mode bounds each crossing like the functional mode and has no
hold check between domains. Shifting pulses all three together, and the
lockup latches keep the chains safe there.

The scan cell's timing arcs do not depend on ``SE``, so the timer checks
``D`` in the shift mode although no flop captures it there. The shift
constraints give the functional paths from one domain into another domain's
``D`` pins the crossing bound of the functional mode and no hold check,
while the scan paths (``SI``) keep every check. In the capture mode the
crossing bound applies between registers, and the ports are timed against
the test period, because the tester drives and strobes them against all
three clocks at once.

12.2 Memory BIST
----------------

The controller runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0, up r0) on all 21 macros in parallel, one operation a cycle, through the
collars of the SRAM wrappers. The 64-word verdict queue takes part only at
addresses below 64. One pass is 10 x 256 = 2,560 cycles. Start, status and
the first failing macro and address are reached through the TAP, whose
registers are given in the interface specification, section 9.

One ``tck`` period of 20 ns is 21 ``core_clk`` cycles. The next table
estimates a whole run through the TAP, from the first TAP edge to reading
``DONE``, with the status instruction loaded while the march runs.

=====================================================  ==========  ================
Step                                                   ``tck``     ``core_clk``
=====================================================  ==========  ================
Instruction scan of ``MBIST_CTRL``                     10          210
Data scan of ``START``                                 7           147
``START`` crossing and edge detection                              4
March C-                                                           2,560
Drain of the collar pipeline                                       8
Status crossing into ``tck``                           3           63
Status scans until ``DONE`` is read (at most two)      74          1,554
Total                                                              about 4,550
=====================================================  ==========  ================

The estimate is about 11% of the limit of 40,000 ``core_clk`` cycles.
