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
| R2-3    | Old data of an open extent waited in | serious  | Openness is taken at the first beat of   | ``test=review``        | passes         |
|         | staging until after the CLEAR walk,  |          | each chunk, as the specification says    | (stale_staging);       |                |
|         | and would be compared with the new   |          | (interface, section 6.3), since the mend | test=updates, case     |                |
|         | stored hash.                         |          | of PF-9.                                 | clear_walk_first_beat  |                |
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

On the mended RTL, a run of the same check (sign-off ``--only`` run
``so-func1``, commit ``14dc89e``) passes its bars, with six survivors:
4 and 109 (the old 107, renumbered by the changed text around it), and 0,
30, 92 and 111. Three of the new ones now have cases that fail with them:

- Mutant 92 (``start_phase != START_IDLE`` inverted in the cancel condition
  of ``rtl/apb_regs.v``) let a ``PASS_START`` that waits for a new
  configuration ignore a ``PASS_END``. It fails the configuration case
  ``start_cancelled`` of ``test=updates``.
- Mutant 0 (bit 3 of ``right_hit_end`` inverted in ``rtl/chunk_merge.v``)
  gives a node whose right partner is ready, and is not the extent's last
  node, a wrong partner end, so the extent never completes. The review case
  ``left_chunk_late`` reaches that merge: after a long extent and two
  17-beat extents, the next extent's first chunk waits in the lane that took
  the second short extent while its second chunk finishes in another lane.
  With the mutant its three corrupt extents give no verdict.
- Mutant 30 (the full-table test of the forced retirement stuck at 0 in
  ``rtl/sb_tree.v``) keeps a full tree table from retiring its oldest
  STALE leaf. The review case ``full_tree_table`` holds the first four leaf
  fills, so no clean leaf is compared, while 38 one-beat extents stream
  with seven of them open. The first 32 leaves fill the table, and with the
  mutant the last six extents are never taken at the west. The older case
  ``full_table`` fills the open-update table, not the tree table, so it
  could not catch this mutant.

A copy of the RTL with each of these mutants fails its case and no other,
and the unmodified RTL passes all twelve runs. The check's run at the
commit with the cases (``so-func3``, commit ``7cc9dc0``) catches 29 of 30
and 18 of 20, and 4, 109 and 111 survive. The whole sign-off of route-20
(``signoff-9``, commit ``d036953``) draws the same mutants on the RTL that
mends PF-8 and PF-9, with its new cases, and gives the same result. The
next table gives the one new survivor.

+--------+---------------------------------+-----------------------------------------------+-----------------------------------------+
| Number | Mutant                          | What changes                                  | Why no test                             |
+========+=================================+===============================================+=========================================+
| 111    | a slot's reset stuck at 0 in    | Lane 2 never sees that a parent job waits, so | It changes only which lane takes a      |
|        | the logic of lane 2's           | it does not keep its slots for it; the other  | waiting job. Every rate case of         |
|        | job_waiting (rtl/hash_lane.v)   | three lanes still do.                         | test=backpressure still holds 16.00     |
|        |                                 |                                               | B/cycle with it.                        |
+--------+---------------------------------+-----------------------------------------------+-----------------------------------------+

A probe on a mix of full-rate lengths saw ``s_axis_tready`` fall for
9 cycles. It was analysed later and is finding TP-1 below.

Findings at the ports
=====================

Nine faults were found by driving the block at its ports with legal input
and comparing the result with the interface specification. Each is mended
at its cause in the RTL or the constraints, and each failing case is a bench
case that fails on the RTL before its mend and passes on the mended RTL
(Verilator, all twelve runs). That RTL is release 1.0's for PF-1 to PF-7
and commit ``1d083b4``'s for PF-8 and PF-9. The next table gives them in
the same form as above. "passes (RTL)" means the RTL bench. The same runs also pass on the
synthesized and final netlists of route-20 (sign-off ``gatesim``), and
the whole sign-off of route-20 passes (signoff-9, ``runs/signoff.rst``).

+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| Finding | Failing case                         | Severity | Fix, or reason for none                  | Covered by             | Status         |
+=========+======================================+==========+==========================================+========================+================+
| PF-1    | Depth 5, extents 12 (29 beats) and   | serious  | Passes carry a 3-bit epoch, counted at   | test=ordering, cases   | passes (RTL)   |
|         | 13 back to back, PASS_START as 13    |          | each pass end and taken with the         | pair_across_start,     |                |
|         | ends, then a short pass over 14 and  |          | ingress's decision to hash an extent. A  | _end and _verify       |                |
|         | 15. The one-bit pass epoch flipped   |          | PASS_START waits while any table entry   |                        |                |
|         | twice while leaf 12 was in a lane,   |          | holds the epoch that the new pass would  |                        |                |
|         | so leaves 12 and 13 never paired and |          | use (interface, section 8).              |                        |                |
|         | node 22, whose stored copy differed, |          |                                          |                        |                |
|         | was never compared.                  |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-2    | One extent in two overlapping        | serious  | The ingress names the chunk-merge entry  | test=ordering, cases   | passes (RTL)   |
|         | passes, the second copy corrupt. The |          | of each chunk. A result finds its entry  | same_extent_second_bad |                |
|         | first lane result for its chunk      |          | by index, and merge partners must share  | and _first_bad         |                |
|         | matched the chunk-merge entries of   |          | the entry of the extent's first chunk,   |                        |                |
|         | both copies, and the corrupt result  |          | which stays in use until the extent hash |                        |                |
|         | then matched none, so no verdict     |          | leaves.                                  |                        |                |
|         | came.                                |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-3    | A new NODE_BASE or GEOMETRY between  | serious  | A PASS_START with a new tree sweeps the  | test=updates, cases    | passes (RTL)   |
|         | passes: the cache, tagged by node    |          | node cache before its pass opens.        | cache_node_base and    |                |
|         | number alone, answered from the old  |          |                                          | cache_geometry         |                |
|         | tree, so a new base gave no read and |          |                                          |                        |                |
|         | no verdict, and a deeper tree gave   |          |                                          |                        |                |
|         | TREE_FAULT for node 8.               |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-4    | presetn, or CTRL = 0 and a new       | serious  | The core works from its own copy, which  | test=updates, cases    | passes (RTL)   |
|         | configuration, during a pass. The    |          | a PASS_START takes while the command     | presetn_mid_pass and   |                |
|         | core read the APB registers live, so |          | handshake holds the APB registers, which | reconfigure_mid_pass;  |                |
|         | the ended pass's extents were        |          | presetn leaves, and which a start        | sign-off crossings     |                |
|         | numbered, fetched and hashed in the  |          | replaces only once earlier work has      |                        |                |
|         | new or cleared configuration and     |          | drained. The crossing is declared        |                        |                |
|         | gave false MISMATCH verdicts. The    |          | qualified.                               |                        |                |
|         | 296 bits crossed unsynchronized,     |          |                                          |                        |                |
|         | declared static.                     |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-5    | A core reset falling 880 ps before   | serious  | The five ready and valid outputs that    | test=resets (every     | passes (RTL)   |
|         | an edge with traffic running.        |          | interface section 11 names are gated     | edge of power-up and   |                |
|         | s_axis_tready, upd_ready and         |          | with the core reset synchronizer's       | six resets)            |                |
|         | m_axi_rready were still 1 at that    |          | output, which falls with core_rst_n.     |                        |                |
|         | edge, so a beat completed its        |          |                                          |                        |                |
|         | handshake and was then dropped.      |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-6    | 400 extents of 1,072 B at depth 20   | serious  | Same causes as TP-1, and mended with it. | test=backpressure (250 | see TP-1       |
|         | with every fill answered 1 to 16     |          |                                          | extents at each of six |                |
|         | cycles after its address ran at      |          |                                          | fill latencies)        |                |
|         | 13.81 to 14.31 B/cycle, below the    |          |                                          |                        |                |
|         | full rate of plan section 4.1.       |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-7    | tdo and tdo_en are checked from the  | minor    | The locked 10 ns leaves nothing against  | integration notes,     | documented     |
|         | falling edge of tck with the 10 ns   |          | the rising edge, so the check stays. Its | section 3.2            |                |
|         | outside share, so the block may take |          | comment and the integration notes        |                        |                |
|         | the whole half period and the board  |          | (section 3.2) now say what it holds and  |                        |                |
|         | gets none of it, which nothing said. |          | give the block's own delay from the      |                        |                |
|         |                                      |          | falling edge for the top's budget.       |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-8    | Depth 5, node 22 stored wrong,       | serious  | Each epoch has an ended flag, set at its | test=ordering, cases   | passes (RTL)   |
|         | extent 12 (1 beat) and 13 (4,096     |          | pass end and cleared when a pass with    | pair_eight_ends and    |                |
|         | beats). Seven PASS_START writes and  |          | that number starts, which waits until no | pair_eight_starts      |                |
|         | a PASS_END, or an eighth PASS_START, |          | node of the old pass is held. A leaf is  |                        |                |
|         | while 13 was hashed. The 3-bit epoch |          | orphaned when the flag of its epoch is   |                        |                |
|         | was equal again after eight pass     |          | set. The leaf being taken counts as a    |                        |                |
|         | ends, so leaf 13 was taken as a      |          | node held.                               |                        |                |
|         | member of the current pass, never    |          |                                          |                        |                |
|         | paired with the orphaned leaf 12,    |          |                                          |                        |                |
|         | and node 22 was never compared.      |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+
| PF-9    | A CLEAR walk that ended between the  | serious  | The ingress compares the extent of each  | test=updates, cases    | passes (RTL)   |
|         | first beat of a chunk and its        |          | chunk's first beat with a copy of the    | clear_walk_first_beat, |                |
|         | chunk-merge entry, four cycles       |          | open-update table as it stood in that    | clear_after_first_beat |                |
|         | later, left the chunk clean, so old  |          | cycle, and the result travels with the   | and                    |                |
|         | data gave MISMATCH against the new   |          | chunk start. A MARK fanned out while the | mark_after_first_beat  |                |
|         | stored hash. A CLEAR of an unmarked  |          | start is in flight is checked when its   |                        |                |
|         | extent as its leaf entered the tree  |          | entry is made. The tree table no longer  |                        |                |
|         | table made the leaf STALE where      |          | judges openness.                         |                        |                |
|         | MISMATCH was due.                    |          |                                          |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

Two limits of the mends are known. A ``presetn`` that lands within a few
``core_clk`` cycles of a ``PASS_START`` handshake can let the core take the
command while the APB registers clear, so the core's copy may hold mixed
values until the next ``PASS_START``. ``VERIFY``, cleared by the same reset,
keeps any extent from being hashed with them, but ``CLEAR`` walks number
their paths with that depth meanwhile. And a pass
start waits for a free epoch, which only a table entry held across eight
pass ends (a long extent or a stalled fill while software ends passes
that fast) makes it do. No bench case reaches the one cycle in which
such a waiting start could find the epoch free while a leaf of the old
pass moves from the chunk-merge table to the tree table. The RTL counts
that leaf among the epochs in use, and this rests on reading the RTL,
not on a test.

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
| TP-1    | Streams of 1,184 B and 3,200 B       | serious  | Lanes are chosen by load: a lane without | test=backpressure (100 | passes (RTL):  |
|         | extents, full rate by plan section   |          | a long burst in the last 32 cycles, then | extents of 1,184 B and | 0 stall        |
|         | 4.1, stalled the west port (882 and  |          | the fewest long chunks, then the oldest  | of 3,200 B; 250        | cycles, 16.00  |
|         | 973 stall cycles, 14.30 and 15.26    |          | last long chunk. A slot takes parent     | extents of 1,072 B at  | B/cycle at     |
|         | B/cycle), and 1,072 B extents ran at |          | jobs into free queue entries once its    | each of six fill       | every latency  |
|         | 13.81 to 14.31 B/cycle at fill       |          | chunk is read out, and a waiting chunk   | latencies; an error on |                |
|         | latencies of 1 to 16 cycles (PF-6).  |          | merge, which holds the credits of its    | any west stall)        |                |
|         | The requirement that four lanes      |          | children, keeps new chunks off such      |                        |                |
|         | sustain 16 bytes a cycle, parents    |          | slots until a lane takes it (a tree job  |                        |                |
|         | included, was missed at those        |          | after 16 cycles). A lane's result queue  |                        |                |
|         | lengths.                             |          | lets a third block start.                |                        |                |
+---------+--------------------------------------+----------+------------------------------------------+------------------------+----------------+

With the mended lane choice and job intake, ``test=backpressure`` passes
on the RTL (commit ``14dc89e``). The lane choice avoids a lane that has
just taken a long burst, because the burst holds the lane's staging port
for up to 64 cycles and would starve the reads that keep its two slots
fed. Parents no longer wait for an idle slot, so the chunk-merge table
returns its credits while the lanes stay full. The result queue change
rests on the intake taking a waiting result within nine cycles while a
block takes 28, which the bench runs bear out but no proof covers.

