# ctv: checksum tree verifier

The checksum tree verifier sits on the scrub path of a storage-array
controller. It passes a 128-bit AXI4-Stream from the scrub reader (west) to
the RAID engine (east) within five cycles, hashes every extent with keyed
BLAKE3 in four hash lanes, and compares each computed node of the extent
checksum tree with its stored copy, which it reads over a 256-bit AXI4
master into a tree-node cache. Mismatches are traced to the failing extent
and reported as verdict records; update records mark extents that are being
rewritten, so that no stale hash is judged. An APB3 slave holds the
configuration and counters, and an IEEE 1149.1 TAP runs March C- memory
BIST on all 21 SRAM macros. The block is one flat level on ASAP7 with
`core_clk` at 1.05 GHz, 16 balanced scan chains with lockup latches, and
clock trees for `core_clk`, `pclk` and `tck`.

![Routed layout](runs/ctv_routed.png)

The picture is the routed design of run `route-20` (see `runs/runs.rst`),
drawn by `make picture` from the layout of commit `9b8b499`: cache field and verdict
queue along the north edge, the four hash lanes between their staging
macros along the south edge. The floorplan picture below, without wires,
is drawn by the same target from the same layout: the macros of the cache
field with the 5.4 um routing strip above them, the lane row with its
staging macros, and the passthrough corridor between them.

![Floorplan](runs/ctv_floorplan.png)

## Status

**Signed off at this commit.** The whole sign-off of route-20, the layout
of the RTL at this commit, ended SIGNOFF PASS (run `signoff-9`,
`runs/signoff.rst`, `signoff run signoff/ctv.toml -j 12 --record` from a
clean worktree of commit `d036953`, whose RTL, bench, constraints and flow
equal this commit's). `make own-checks`, `make handoff`, `make port-timing`
and `make equiv` pass on route-20 (`runs/route.rst`, section 20); the own
chain check passes since commit `0c6e50c`, which reads escaped root-branch
names in the chain file.

**Release 1.0** is commit `93e4cd3` (tag `v1.0`), layout route-18, signed
off under the release bars by `make release` (run `signoff-7`). The design
at this commit mends what release 1.0 got wrong:

- nine faults found at the ports (`doc/design_review.rst`, PF-1 to PF-9):
  leaves of a pass that lost their parent when passes ended in quick
  succession or eight times while a leaf was hashed, one extent in two
  overlapping passes sharing one result, a node cache that answered from
  the old tree after a new `NODE_BASE` or `GEOMETRY`, the core reading the
  APB configuration live (so `presetn` or a new configuration changed the
  work of an ended pass, across an unsynchronized crossing), ready outputs
  still high at the first edge of a core reset, the 1,072 B rate, an
  undocumented `tdo` budget, and openness judged when a chunk's entry was
  made and when its leaf reached the tree table instead of at the first
  beat of each chunk (a false `MISMATCH` around a `CLEAR` walk, and
  `STALE` where `MISMATCH` was due);
- finding TP-1, full-rate lengths that stalled the west port, mended by
  choosing lanes by load and letting parent jobs into busy slots;
- the interface and plan wording that a reader had to guess or that was
  wrong (`doc/interface.rst`, sections 3.3, 5.2, 5.3, 6.2, 6.3, 8, 9.4 and
  11; `doc/plan.rst`, sections 4.1 and 11).

Every RTL mend has a bench case that fails on the RTL before it (release
1.0 for PF-1 to PF-7 and TP-1, commit `1d083b4` for PF-8 and PF-9) and
passes now; the `tdo` budget is a documented limit (integration notes,
section 3.2). route-20 is built by `make` from the committed flow
(`runs/route.rst`, section 20) and needs no ECO or metal change outside
it; no patch is kept outside the build.

Closed: the specification, interface and review tables
(`doc/design_review.rst`: the plan reviews, the layout findings RV-1 to
RV-6, the port findings PF-1 to PF-9, TP-1 and the surviving mutants); the
two Murphi protocol models (`make model`); the reference model; the RTL,
which passes all twelve testbench runs; the four mode constraints; scan
stitching with the chain hand-off file; clock trees; routing to GDS;
sign-off of route-20 (signoff-9), of route-19 (signoff-8), and of route-18
and release 1.0 (signoff-6 and signoff-7); the hand-off views (`make
handoff`; integration notes in `doc/integration.rst`); and the project's
own checks.

Open: nothing on the pending list (`signoff/pending` is empty). Known
weaknesses, each recorded where it is named: three surviving mutants (4,
109 and 111) with their reasons (`doc/design_review.rst`); the hold margin
inside the block at FF (+3.1 ps in signoff-9, a scan path from the
chunk-merge table into the tree table) and at the ports (+13.4 ps on
`scan_in[2]` at FF, `make port-timing` on route-20) against the 4 to 6 ps
that flat timing may take; the own port timing and sign-off differed by
54 ps on the worst output setup of route-18, not analysed; one cycle of
the epoch bookkeeping that no bench case reaches (`doc/design_review.rst`);
no capture patterns and no fault coverage. The design is about twice its
first estimate (168,930 synthesized cells against about 83,000), and
`doc/plan.rst` (section 9.1) derives the outline from the synthesized
netlist.

## Targets

The next table gives each target of the requirements against the measured
result. Sign-off figures, bench, coverage and mutant figures included,
come from `signoff-9`, the whole run on route-20 at commit `d036953`; own
layout figures from route-20 (`make own-checks`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 on the workload; 16.00 on 1,184 B, 3,200 B and 1,072 B extents (fill latencies 1 to 16 cycles) | bench `test=workload`, `test=backpressure` (signoff-9) | met |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` (signoff-9) | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` (signoff-9) | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,433 on the RTL bench and on route-20's netlist | bench `test=mbist` (signoff-9); `make own-checks`, route-20 | met |
| Coverage | 90% lines and branches | 99.1% lines (2,165 of 2,184), 97.2% branches (891 of 917) | sign-off `coverage` (signoff-9) | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; survivors 4, 109 and 111 (`doc/design_review.rst`) | sign-off `mutants` (signoff-9) | met |
| Setup, all four modes, SS | 0 | +33.3 ps (route-20 own: +17.5 ps) | sign-off `slack` (signoff-9); route check | met |
| Hold, all four modes, SS and FF | 0 | +3.1 ps at FF, +15.6 ps at SS | sign-off `slack` (signoff-9) | met; thin against flat timing at the top (integration notes, section 8) |
| Static IR drop per rail | at most 2.4% | VDD 1.91%, VSS 1.82% (226.3 mW on the workload at TT) | sign-off `ir`, `power` (signoff-9) | met |
| Slew, load, port buffers | none over | `electrical` 25 of 25 | signoff-9 | met |
| Clock-pin slew at TT | 60 ps | 28.9 ps | sign-off `clocks` (signoff-9) | met |
| Port-register skew | 5% of the period (47.6 ps) | 18.3 ps at SS | sign-off `clocks` (signoff-9) | met |
| Constraints | no easier than the specification, nothing unconstrained | `sdc` 44 of 44, `constrained` 33 of 33, `exceptions` 3 of 3, `crossings` 12 of 12 with the configuration as a qualified crossing | signoff-9 | met |
| Router violations, unrouted nets | 0 | 0 and 0; sign-off `routing` 6 of 6 | route check, route-20; signoff-9 | met |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 | signoff-9 | met |
| Equivalence with the RTL | proved | equivalent; sign-off 6 of 6 | `make equiv`, route-20; sign-off `equiv` (signoff-9) | met |
| Gate-level bench | every run passes | 24 of 24 on route-20's synthesized and final netlists | sign-off `gatesim` (signoff-9) | met |
| SLVT share of instances | at most 32% | 11.23% | `scripts/check_netlist.py`, route-20 | met |
| Hold buffers | under 7% of cell area | 4.75% | `scripts/check_netlist.py`, route-20 | met |
| Scan chains | 16, within one flop, a lockup at every change of domain or root branch | 16 of 3,525 or 3,526 flops, 112 lockups, each crossing traced in the netlist | `scripts/check_chains.py`, route-20 | met |
| Scan shift on the netlist | every bit | 16 chains, 10,626 shifts | `make own-checks`, route-20 | met |
| Scan wiring | at most 6% of wirelength | 4.57% | `scripts/check_scan_wiring.py`, route-20 | met |
| Starting utilization | 62% | 62.00% | floorplan stage of route-20 | met |
| Die area | at most 90,110 um2 (locked goal) | 421.58 x 212.76 um, 89,695 um2 | floorplan stage of route-20 | met |
| Instances | the plan's outline (section 9.1, from the synthesized netlist) | 168,930 synthesized cells | synthesis, route-20 | met; about twice the first estimate (`runs/synth.rst`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `ctv` |
| `tb/` | top-level testbench (`ctv_tb`), SRAM macro models, `tb/vectors` from the reference model, gate-level bench (`tb/gate`) |
| `model/` | Python reference model and its test, Murphi protocol models (`make model`) |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, and the layout flow's SDC |
| `flow/` | floorplan, grid, placement with scan stitching, clock with scan ordering and tree report, route, ECO, hold, reroute and final stages (OpenROAD commands), GDS merge, hand-off views (`flow/handoff.mk`) |
| `tools/` | synthesis script and the command lines of the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits, generated bump feed points, pending list |
| `handoff/` | scan chain definitions (generated by the stitching and ordering scripts), pin table and SRAM power figures (generated by `scripts/pin_table.py` and `scripts/sram_power.py`) |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review tables |
| `runs/` | table of runs, run records, sign-off excerpts, layout picture |

## Building

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, KLayout's Python
module (`$PYTHON_EXE`), Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make` builds from RTL to GDS:

    make                # synthesis, floorplan, placement, clock, route, ECO, hold, reroute, final DEF and GDS
    make checks         # floorplan check and every bad-input case
    make own-checks     # SLVT and hold shares, route check, chains, scan wiring and gate-level runs on the final layout
    make handoff        # LEF, Liberty at SS/TT/FF, SPEF, netlists, mode SDCs, database and GDS, read back
    make early          # sign-off's early checks on the placed design
    make equiv EQUIV_NETLIST=build/ctv/final/ctv.v   # equivalence with the RTL
    make capture-check  # crossing hold margins if the capture clocks were pulsed together
    make port-timing    # worst setup at SS and hold at FF on each clock's ports, and the tdo delay, after make handoff
    make signoff        # the whole sign-off run (--record) and the own checks
    make release        # the whole run under the release bars, against runs/signoff.csv, and the own checks
    make model          # Murphi protocol models (needs the rumur package)
    python3 scripts/mutants.py   # an extra mutation run of 22 hand-written mutants

CI (`.ci/run`) runs the model test, `signoff run signoff/ctv.toml --only
lock,design,bench,mutants,coverage` beside the flow, the flow to GDS, the
early sign-off checks, the floorplan and own checks, the equivalence check
of the final netlist and sign-off's placement and grid checks. It fails on
any sign-off miss that `signoff/pending` does not list. Sign-off's routing
and slack checks take over an hour each at this size, so they run only in
the whole sign-off (`make signoff`); in CI the own route check stops on
router violations, unrouted nets and negative slack at SS and FF.
