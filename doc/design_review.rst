.. ==========================================================================
.. design_review.rst: findings of the plan review and their cover
.. ==========================================================================

=============
Design review
=============

The plan of the checksum tree verifier was reviewed once before design work,
by reviewers who had no part in it and who were given only the requirements
and the plan. They worked concrete cases through it step by step, recomputed
its budgets, and reported only faults that they could show with a failing
case. Each finding was fixed in the plan, which is now the specification.
Later work that changes the architecture is reviewed in the same way.

The next table gives each finding with its failing case, its severity, the
fix, and the test or run that covers it. Bench runs are named by their run
name. ``make model`` runs the two protocol models, of the messages and of the
cache pipeline. The status column gives the state at the commit of the README's figures.
"passes" means that the covering bench run, model run or check was run and
passed. The protocol models found five further faults in the update rules,
which are fixed in the interface specification (section 6.3) and listed
with their counterexamples in the models' own notes (model/murphi).

+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                  | Covered by             | Status         |
+=========+======================================+==========+==========================================+========================+================+
| DR-1    | With every lane buffer free and      | serious  | Each passthrough stage is a two-entry    | ``test=backpressure``, | passes         |
|         | ``m_axis_tready`` low for 3 to 10    |          | skid buffer with a registered ready.     | ``test=latency``       |                |
|         | cycles, the fixed four-stage pipe    |          | ``s_axis_tready`` is the first stage's   |                        |                |
|         | overwrote or dropped beats. A        |          | ready and a free chunk buffer.           |                        |                |
|         | combinational ready would leave only |          |                                          |                        |                |
|         | 122 ps for about 350 um of wire.     |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-2    | ``MARK(5000)`` with the scrub at     | serious  | An 8-entry table of open updates is      | ``test=updates``,      | passes         |
|         | extent 1000 left no record, and      |          | checked when an extent enters and when a | ``make model``         |                |
|         | extent 5000 was hashed while being   |          | parent is released. An extent hashed     |                        |                |
|         | rewritten. ``MARK(50)`` then         |          | while open, or marked after its hashing  |                        |                |
|         | ``CLEAR`` released a node with an    |          | began, is ``STALE``, and ``STALE``       |                        |                |
|         | old hash. Both gave ``MISMATCH`` on  |          | passes to its ancestors for the rest of  |                        |                |
|         | healthy data.                        |          | the pass.                                |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-3    | A fill on the path of e issued       | serious  | While e is open, no node covering it     | ``test=updates`` (the  | passes         |
|         | during ``MARK(e)`` returned the old  |          | hits and no fill for such a node is      | model's                |                |
|         | value and was installed as valid,    |          | installed. ``CLEAR`` walks the path of e | counterexample)        |                |
|         | and ``CLEAR`` invalidated nothing.   |          | and invalidates it, and e stays open     |                        |                |
|         |                                      |          | until the walk ends.                     |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-4    | At D = 24 a path of 25 nodes in four | serious  | ``upd_ack`` follows once the open-update | ``test=latency``,      | passes         |
|         | single-port tag macros takes at      |          | table and the scoreboard hold the        | ``make model`` (cache  |                |
|         | least 14 cycles to invalidate, and   |          | change. The table blocks the path until  | pipeline model)        |                |
|         | up to 50 in one bank, more than the  |          | the walk ends. A ``MARK`` that finds the |                        |                |
|         | 5-cycle acknowledge allows.          |          | table full is refused (R2-1).            |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-5    | Sparse extents (0, 2, 4 and so on to | serious  | Extents of a pass arrive in ascending    | ``test=ordering``,     | passes         |
|         | 62) filled all 32 entries with       |          | order. A node whose sibling can no       | ``make model``         |                |
|         | unpaired leaves, and a long ``MARK`` |          | longer arrive is compared and retires.   |                        |                |
|         | left waiting siblings stuck at every |          | When the table is full, the oldest entry |                        |                |
|         | level. ``s_axis_tready`` stayed low. |          | retires, a held one as ``STALE``         |                        |                |
|         |                                      |          | together with the entries on its path.   |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-6    | A board JTAG scan set MBIST start    | serious  | ``trst_n`` clears the TAP controller,    | ``test=tap_reset``     | passes         |
|         | during traffic, or the TAP woke with |          | instruction register and MBIST control   |                        |                |
|         | ``START`` set while ``tck`` was      |          | register asynchronously. A start acts    |                        |                |
|         | stopped. March C- then overwrote     |          | only while verification is disabled and  |                        |                |
|         | staging, tags and the verdict queue, |          | the block is drained, with the ports not |                        |                |
|         | and an aborted run left the tags at  |          | ready. All tags are written invalid      |                        |                |
|         | ones.                                |          | after MBIST and after a core reset.      |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-7    | A 1,040 B extent needs 102% of lane  | serious  | The exact full-rate condition is stated  | ``test=workload``,     | passes         |
|         | capacity. A slot with two queued     |          | (the specification, section 4.1). Each   | ``test=backpressure``  |                |
|         | blocks (57 cycles) idled about 12    |          | slot queues three blocks (84 cycles).    |                        |                |
|         | cycles behind a 64-cycle staging     |          |                                          |                        |                |
|         | burst.                               |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-8    | Two interleaved 50 um lattices put   | serious  | The bumps form one 50 um array with VDD  | sign-off ``ir``,       | passes         |
|         | VDD and VSS bumps 35 um apart and    |          | and VSS alternating as a checkerboard.   | floorplan check        |                |
|         | gave each rail twice its feeds.      |          | Sign-off feeds each rail only at its own | (``make checks``)      | (signoff-2)    |
|         |                                      |          | bump pads.                               |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-9    | One corrupt extent gave D + 1        | minor    | Each failing extent gives one verdict. A | ``test=verdicts``      | passes         |
|         | verdicts, because each failing       |          | parent reports only as a tree fault,     |                        |                |
|         | ancestor was traced down again.      |          | when both its children pass.             |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-10   | Two staging macros side by side put  | minor    | Each lane lies between its two staging   | floorplan check        | passes         |
|         | one pin edge away from the lane.     |          | macros, whose pin edges face it.         | (``make checks``)      |                |
|         | Stacked, they left no height for the |          |                                          |                        |                |
|         | cache row.                           |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| DR-11   | The flop column summed to 35,000,    | minor    | The totals are corrected to about 40,000 | scan wiring script     | passes         |
|         | not 34,000. At about 44% flops a     |          | flops. Chains are ordered                | (with the chains)      |                |
|         | placement-ordered chain may take 9   |          | nearest-neighbour within regions, and    |                        |                |
|         | to 14% of the wirelength against 6%. |          | the share is measured at the first       |                        |                |
|         |                                      |          | stitched placement.                      |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

Second review
=============

A second review of the plan, again by reading the plan and the requirements
without running anything, gave six cases. Each was turned into a directed
test or a check and run on the design. The next table gives them in the same
form as above.

+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                  | Covered by             | Status         |
+=========+======================================+==========+==========================================+========================+================+
| R2-1    | Eight open updates set upd_ready low | serious  | upd_ready no longer depends on the       | ``test=review``        | passes         |
|         | for good in the plan, because the    |          | table. A MARK that finds every row taken | (full_table)           |                |
|         | CLEAR that frees a row uses the same |          | is refused (upd_ack_refused) and changes |                        |                |
|         | port. A ninth MARK waiting ahead of  |          | nothing; the updater sends it again      |                        |                |
|         | a CLEAR blocked it the same way.     |          | after a CLEAR.                           |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| R2-2    | A fill read before MARK(e) returned  | serious  | None needed: a fill outstanding when a   | ``test=review``        | passes         |
|         | after CLEAR(e) and its walk, and     |          | covering MARK or CLEAR is accepted is    | (late_fill)            |                |
|         | would be installed with the old      |          | never installed (interface, section      |                        |                |
|         | hash.                                |          | 6.3).                                    |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| R2-3    | Old data of an open extent waited in | serious  | None needed: openness is taken at the    | ``test=review``        | passes         |
|         | staging until after the CLEAR walk,  |          | first beat of each chunk. The            | (stale_staging)        |                |
|         | and would be compared with the new   |          | specification now says so.               |                        |                |
|         | stored hash.                         |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| R2-4    | A clean pass overflowed the 32-entry | serious  | Each hashed extent reserves a tree-table | ``test=review``        | passes         |
|         | tree table, which retired waiting    |          | entry at its first beat. A full table    | (deep_pass, D = 14)    |                |
|         | nodes before their parents; the      |          | retires only STALE entries (plan,        |                        |                |
|         | upper parents and the root went      |          | section 5).                              |                        |                |
|         | unchecked. It failed from D = 7 with |          |                                          |                        |                |
|         | small extents.                       |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| R2-5    | The TAP left reset two tck edges     | serious  | The TAP controller, instruction and      | ``test=review``        | passes         |
|         | after trst_n rose, so a tester that  |          | MBIST control registers clear and        | (tap_release)          |                |
|         | did not clock Test-Logic-Reset first |          | release on trst_n itself.                |                        |                |
|         | lost its first moves and read no     |          |                                          |                        |                |
|         | IDCODE.                              |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| R2-6    | Capture with all three clocks pulsed | serious  | The test procedure pulses one clock per  | ``make capture-check`` | case shown;    |
|         | together relies on their pins being  |          | capture cycle (plan, section 12.1), and  | on route-4: 2,228 of   | procedure      |
|         | aligned within the 8 ps hold         |          | capture mode bounds crossings like the   | 2,286 crossing         | stated         |
|         | uncertainty. On the routed layout it |          | functional mode.                         | endpoints under 50 ps  |                |
|         | fails even when aligned: pclk and    |          |                                          | of hold, worst -298.7  |                |
|         | tck reach their flops about 300 ps   |          |                                          | ps, with the clocks    |                |
|         | before core_clk.                     |          |                                          | together               |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

Layout review
=============

A review of the routed layout and its records gave six findings. Each was
turned into a check, a run or a corrected document. The next table gives
them in the same form as above.

+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                  | Covered by             | Status         |
+=========+======================================+==========+==========================================+========================+================+
| RV-1    | The plan puts a lockup latch at      | serious  | Root branch defined from the built tree  | scripts/check_chains.p | passes on      |
|         | every change of clock domain or root |          | (plan, section 12.1). After the tree,    | y traces the branches  | route-17       |
|         | branch along a chain, but the chain  |          | each chain is regrouped into one run per | in the final netlist   |                |
|         | file named only the clock port and   |          | root branch with a DLLx1 at each         | (make own-checks); tes |                |
|         | the chain check compared port and    |          | crossing, and the chain file names every | ts/cases/chains_lockup |                |
|         | edge. route-14 had 2 lockups, both   |          | flop's branch. route-17 has 87 lockups.  | _branch_crossing.txt   |                |
|         | at domain crossings, and its chains  |          |                                          | and chains_branch_netl |                |
|         | crossed core_clk's root branches     |          |                                          | ist.chains; make gate- |                |
|         | 9,035 times.                         |          |                                          | scan                   |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| RV-2    | Every trial global route put the     | serious  | The cache field and verdict queue sit    | first global route of  | passes on      |
|         | north edge near x = 239 um at about  |          | 5.4 um below the north core edge, and    | the route stage        | route-16 and   |
|         | 145%. On a new tree, route-15 routed |          | that strip holds no rows, so it carries  | (route.log);           | route-17 (0    |
|         | 50 nets 150 to 270 um along that     |          | only wires. Overflow before rip-up at    | scripts/check_route.py | router         |
|         | edge, and its ECO read 87 slew pins  |          | the first global route of the route      |                        | violations,    |
|         | and left setup near -230 ps.         |          | stage fell from 14,975 to 596 tracks,    |                        | tightest area  |
|         |                                      |          | and the mouth's gcells over capacity on  |                        | moved to x =   |
|         |                                      |          | M2, M4 and M6 from 1,594, 1,572 and      |                        | 90 um)         |
|         |                                      |          | 1,793 to 23, 42 and 22.                  |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| RV-3    | No stage stopped on router           | serious  | The final stage reports router markers,  | make own-checks, in    | fails route-15 |
|         | violations, an unrouted net or       |          | unrouted nets and slack at SS and FF on  | CI;                    | (3,397         |
|         | negative slack, and CI left both to  |          | extracted wires, one corner a session,   | tests/cases/route_* (6 | violations),   |
|         | the whole sign-off.                  |          | and scripts/check_route.py fails the     | cases)                 | route-16 (hold |
|         |                                      |          | build on any of them that                |                        | -0.7 ps at FF) |
|         |                                      |          | signoff/pending does not list.           |                        | and route-17   |
|         |                                      |          |                                          |                        | (setup -8.8 ps |
|         |                                      |          |                                          |                        | at SS)         |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| RV-4    | The README picture drew every signal | minor    | make picture also draws                  | make picture           | drawn from     |
|         | route over the macros, so the        |          | runs/ctv_floorplan.png without wires, so |                        | route-18       |
|         | floorplan could not be read from it. |          | the macros, the lane row, the cache      |                        |                |
|         |                                      |          | field and the corridor show.             |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| RV-5    | MBIST through the TAP read 4,456     | minor    | The two benches counted different spans, | test=mbist             | 4,433 cycles   |
|         | cycles on the RTL bench and 3,382 on |          | and the design was the same. Both now    | (bench_mbist_cycles);  | on both        |
|         | the final netlist.                   |          | count from the first tck edge of the     | make gate-mbist        | (route-14      |
|         |                                      |          | MBIST_CTRL instruction scan to the last  |                        | netlist)       |
|         |                                      |          | edge of the status scan that reads DONE  |                        |                |
|         |                                      |          | (plan, section 12.2).                    |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| RV-6    | The Makefile banner still said from  | minor    | Banner corrected. Plan section 9.1       | reading                | corrected      |
|         | RTL through placement, and the plan  |          | derives the outline from the frozen      |                        |                |
|         | derived 360 x 180 um and about       |          | netlist (173,120 cells, 422.44 x 213.30  |                        |                |
|         | 80,000 cells.                        |          | um) and gives the registers by unit.     |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

Surviving mutants
=================

Sign-off's ``mutants`` check passes (signoff-2 to signoff-5), and two of its
drawn mutants survive every bench run. Both were taken apart on the mutated
model of signoff-5 with the bench of commit ``018e5f6``: all twelve runs
pass with either mutant on, as with none. Neither mutant changes a
verdict, a fill, a counter or an output beat. Each changes only a cycle
timing that the interface specification leaves open, so no test was added,
since such a test would pin the RTL's own timing rather than the
specification. The next table gives each survivor, what it changes and why
no test catches it.

+--------+---------------------------------+-----------------------------------------------+-----------------------------------------+
| Number | Mutant                          | What changes                                  | Why no test                             |
+========+=================================+===============================================+=========================================+
| 4      | ``u_scoreboard.ready_last[2]``  | A job offered to lane 2 is withdrawn one      | A lane's ready drops for one cycle at   |
|        | stuck at 0 (rtl/scoreboard.v)   | cycle sooner when lane 2's ready drops, and   | most, so the offer can't be starved.    |
|        |                                 | is taken a cycle later or by another lane.    | Streams at every length that the plan   |
|        |                                 | In ``test=review`` the deep pass took 295,402 | requires at full rate (448 B at 100%    |
|        |                                 | cycles against 295,003, on 256-byte extents,  | load, 512 B to 2 KiB, mixes, depths 11  |
|        |                                 | a length the plan allows to stall.            | to 16, up to 2,048 extents) ran         |
|        |                                 |                                               | identically with and without it.        |
+--------+---------------------------------+-----------------------------------------------+-----------------------------------------+
| 107    | ``|busy_hold`` stuck at 0 in    | STATUS.DRAINED rises two core_clk cycles      | Interface section 8 defines DRAINED as  |
|        | ``u_ingress.busy``              | sooner after a beat that is not hashed, so    | 1 when no extent is being hashed, so an |
|        | (rtl/ingress.v)                 | an MBIST START during a sparse unhashed       | early rise after unhashed beats meets   |
|        |                                 | stream (VERIFY at 0, one-beat extents every 2 | it. After hashed work the hold is       |
|        |                                 | or 4 cycles) is accepted where the design     | redundant: a bounded proof of the       |
|        |                                 | refuses it.                                   | ingress unit (k-induction) showed that  |
|        |                                 |                                               | hashed work ends with a check beat,     |
|        |                                 |                                               | which keeps the lane busy through the   |
|        |                                 |                                               | hold window.                            |
+--------+---------------------------------+-----------------------------------------------+-----------------------------------------+

The proof of the ingress unit and the probing streams were one-off runs
outside the repository and are not kept, so they can't be repeated from
it. Whether unhashed beats may hold DRAINED low, or refuse an MBIST START,
is open in interface sections 8 and 10; if the specification comes to
require the refusal, the sparse-stream START case becomes a check in
``test=tap_reset`` and catches mutant 107. The bench already holds the
twelve runs that sign-off allows.

A probe on a mix of full-rate lengths saw ``s_axis_tready`` fall for
9 cycles. It was analysed later and is finding TP-1 below.

Throughput finding
==================

A probe of the release candidate (commit ``93e4cd3``) streamed 1,500
extents of one length at a time at depth 12, with the east port always
ready, for every full-rate length from 28 to 128 beats and some longer
ones, and for random mixes of them. It ran the bench with an added probe
test in an open simulator build outside the repository, and is not kept.
Every run ended with correct verdicts and counters, but many lengths that
plan section 4.1 counts as full rate stall the west port. The next table
gives some of the runs (seed 1 unless stated).

==========================  ============  ===================
Extents                     Stall cycles  Bytes per cycle
==========================  ============  ===================
448 B (plan load 100%)      0             16.00
1,072 B (67 beats)          14,433        13.99
1,184 B (74 beats)          9,227         14.77
1,280 B (80 beats)          5,300         15.32
1,344 B (84 beats)          0             16.00
3,200 B (200 beats)         7,494         15.61
448 B to 2 KiB, 10 seeds    64 to 581     15.93 to 15.99
==========================  ============  ===================

The lengths of 67, 68, 70 to 72, 74 to 83, 85, 87, 89, 109 and 110 beats
stall, and of four chunks 194, 196, 200, 208, 210 and 216 beats. Every
length up to 64 beats, the three-chunk lengths tried and most others
hold 16.00.

The traces show three causes acting together. The ingress gives chunks
to the lanes in turn, whatever their size, so extents of two or four
chunks with a short last chunk load the lanes unevenly (at 1,184 B the
lanes were busy 95.5%, 91.9%, 93.0% and 84.5% of the time). A tree parent
reaches a lane only through the scoreboard's single job register and only
in a slot with no chunk work, so it can wait hundreds of cycles. While it
waits, the chunk-merge unit hands over no leaves and returns no credits,
so the 24 ingress credits run out with staging buffers still free and
``s_axis_tready`` falls. The lanes can then be kept only about 95% busy,
and lengths whose load is above that lose rate. The plan's averaging of
tree parents over the spare capacity is not the cause: a stream of 448 B
extents, the heaviest in parents, holds the full rate.

+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                  | Covered by             | Status         |
+=========+======================================+==========+==========================================+========================+================+
| TP-1    | Streams of 1,184 B and 3,200 B       | serious  | None in release 1.0. The fix is an RTL   | ``test=backpressure``  | fails (882 and |
|         | extents, full rate by plan section   |          | change (lane choice by load, a lane slot | (100 extents of each   | 973 stall      |
|         | 4.1, stall the west port. The        |          | kept for parents, or credits returned    | length, an error on    | cycles, 14.30  |
|         | requirement that four lanes sustain  |          | while a parent waits), after which the   | any west stall)        | and 15.26 B    |
|         | 16 bytes a cycle, parents included,  |          | layout is closed and signed off again.   |                        | per cycle);    |
|         | is missed at those lengths.          |          | The workload run uses whole 512-byte     |                        | listed in      |
|         |                                      |          | sectors, which hold the full rate, so no |                        | signoff/pending|
|         |                                      |          | run saw it before.                       |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

Because ``test=backpressure`` fails, sign-off's ``coverage`` and
``mutants`` checks, which need every bench run to pass on the RTL, and
the two gate-level ``backpressure`` runs of ``gatesim`` are open too.
Their last results on this RTL are those of release 1.0.

