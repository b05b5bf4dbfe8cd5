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

The picture is the routed design of run `route-18` (see `runs/runs.rst`),
drawn by `make picture` from commit `7586a94` (flow of `fe327f7`): cache
field and verdict queue along the north edge, the four hash lanes between
their staging macros along the south edge. The floorplan picture below,
without wires, is drawn by the same target from the same layout: the
macros of the cache field with the 5.4 um routing strip above them, the
lane row with its staging macros, and the passthrough corridor between
them.

![Floorplan](runs/ctv_floorplan.png)

## Status

**Release 1.0** is commit `93e4cd3` (tag `v1.0`). From a clean checkout of
it, `make release` ran the whole sign-off under the release bars on
route-18 (run `signoff-7`, `runs/signoff.rst`), compared with the record
that `signoff-6` wrote in `runs/signoff.csv`, and ended SIGNOFF PASS:
29 checks passed, five had nothing to judge, and every recorded figure
equals signoff-6's.
`make own-checks` passed on the same layout, and `make handoff` built every
view and read each back (`doc/integration.rst`, section 9). The layout of
both runs is route-18, which `make` builds from a clean checkout of
`018e5f6` and every later commit up to `93e4cd3` (`runs/route.rst`, section
18).

**At this commit the design is not signed off.** A probe of the release
candidate, analysed during the release run, found that some extent lengths
that the plan counts as full rate stall the west port (down to 13.99 B per
cycle on 1,072 B extents; finding TP-1 in `doc/design_review.rst`). The
bench now streams 1,184 B and 3,200 B extents in `test=backpressure` and
fails on the RTL of the release (882 and 973 stall cycles). `signoff/pending`
lists that run and the `coverage`, `mutants` and gate-level runs that need
every bench run to pass. The fix needs an RTL change and a new closure of
the layout; release 1.0 carries the defect, and the integration notes tell
the top to expect the back-pressure.

The run before it, `signoff-5` on route-13, failed only on `clocks`: 278
clock pins over 60 ps at TT and 12 port registers more than 47.6 ps from
the mean at SS. Both came from macro clock pins (25 fF each) hung on
register leaves, plus long nets feeding clock gates (`runs/route.rst`,
section 15). route-18 fixes them at that cause:

- each macro gets a leaf buffer of its own, and clock repeaters stand at
  most 100 um apart; the clock stage reports the worst clock-pin slew and
  the port registers' spread from the mean of all `core_clk` registers at
  SS, TT and FF in every mode;
- the scan chains are regrouped by root branch of the clock trees, with a
  lockup latch at each of the 115 crossings, which the chain check traces
  in the final netlist (review finding RV-1);
- the cache field and verdict queue sit 5.4 um below the north core edge,
  which clears the north channel mouth that had made route-15 fail (RV-2);
- the own checks stop on router violations, unrouted nets and negative
  slack at SS and FF (RV-3), and a hold stage times FF alone, as sign-off
  does.

Closed: the specification, interface and review tables
(`doc/design_review.rst`, with the layout findings RV-1 to RV-6 and the two
surviving mutants); the two Murphi protocol models (`make model`); the
reference model; the whole RTL, frozen at commit `f23d2d1` (one later
change, `9aad2f1`, gives a byte-identical netlist), which passes all
twelve testbench runs; the four mode constraints; scan stitching with the
chain hand-off file; clock trees; routing to GDS; equivalence of the
laid-out netlist; sign-off of route-18 (signoff-6) and release 1.0 (signoff-7, under the
release bars); the hand-off views (`make handoff` on the release commit;
integration notes in `doc/integration.rst`); and the project's own checks.

Open: finding TP-1 (full-rate lengths that stall the west port), which
needs an RTL change and a new closure; until then the bench's
`backpressure` run fails and `coverage`, `mutants` and two gate-level runs
stand open with it in `signoff/pending`. Known weaknesses, each recorded
where it is named: the thin hold margin at FF (+1.0 ps in signoff-6 and
signoff-7, on a scan path between two gated scoreboard branches); the
clock stage's port-register spread on placement estimates reads about
21 ps less than on extracted wires (`runs/route.rst`, section 18); two
surviving mutants (`doc/design_review.rst`); the own port timing and
sign-off differ by 54 ps on the worst output setup, not analysed
(`doc/integration.rst`, section 8). The design is about twice its first
estimate (173,120 synthesized cells against about 83,000), and
`doc/plan.rst` (section 9.1) derives the outline from the frozen netlist.

## Targets

The next table gives each target of the requirements against the measured
result. Sign-off figures come from `signoff-7`, the release run on route-18
from a clean checkout of `93e4cd3`, whose figures and items equal those of
`signoff-6` (the recorded run, from commit `7586a94`), unless a row says
otherwise. Own figures come from route-18 too, with `make own-checks` on
the release checkout, and `make equiv` on the same layout built from a
clean checkout of `912197a`. The bench rows
give the release's RTL bench; at this commit `test=backpressure` fails on
the lengths of finding TP-1.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 on the workload; 14.30 and 15.26 on 1,184 B and 3,200 B extents (TP-1) | bench `test=workload` (signoff-7); `test=backpressure` at this commit | missed at some full-rate lengths (TP-1) |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` (signoff-7) | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` (signoff-7) | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,433 on the RTL bench; 4,433 on route-18's netlist, same span | bench `test=mbist` (signoff-7); `make own-checks`, route-18 | met |
| Coverage | 90% lines and branches | 3 of 3 | sign-off `coverage` (signoff-7); 98.0% lines and 95.8% branches in signoff-2 | met at release 1.0; open at this commit (TP-1) |
| Mutants | 26 of 30, 14 of 20 control | 2 of 2; survivors 4 and 107 (`doc/design_review.rst`) | sign-off `mutants` (signoff-7) | met at release 1.0; open at this commit (TP-1) |
| Setup, all four modes, SS | 0 | +37.6 ps (`m_axi_rid[1]` to `u_axi_fill.rsp_valid`); route-18 own: +24.5 ps | sign-off `slack` 84 of 84 (signoff-7) | met |
| Hold, all four modes, SS and FF | 0 | +1.0 ps at FF, +17.6 ps at SS; route-18 own: +3.0 ps at FF, +15.8 ps at SS | sign-off `slack` (signoff-7) | met |
| Static IR drop per rail | at most 2.4% | VDD 1.83%, VSS 1.82% | sign-off `ir` (signoff-7) | met |
| Slew, load, port buffers | none over | `electrical` 25 of 25 | sign-off `electrical` (signoff-7) | met |
| Clock-pin slew at TT | 60 ps | 28.3 ps, none of 56,454 pins over | sign-off `clocks` (signoff-7) | met |
| Port-register skew | 5% of the period (47.6 ps) | +39.3 ps at SS, +34.7 ps at TT, +32.0 ps at FF (`u_scoreboard.u_chunk_merge.g_hash[1].hash[182]`), 0 of 1,381 over | sign-off `clocks` (signoff-7) | met |
| Constraints | no easier than the specification, nothing unconstrained | `sdc` 44 of 44, `constrained` 33 of 33, `exceptions` 3 of 3 | signoff-7 | met |
| Router violations, unrouted nets | 0 | route-18: 0 and 0; sign-off `routing` 6 of 6 | route check (`scripts/check_route.py`), route-18; signoff-7 | met |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 | signoff-7 | met |
| Equivalence with the RTL | proved | route-18: equivalent; sign-off 6 of 6 | `make equiv`, route-18; signoff-7 | met |
| Gate-level bench | every run passes | 24 of 24 | sign-off `gatesim` (signoff-7) | met at release 1.0; the two `backpressure` runs open at this commit (TP-1) |
| SLVT share of instances | at most 32% | 10.21% | `scripts/check_netlist.py`, route-18 | met |
| Hold buffers | under 7% of cell area | 4.96% | `scripts/check_netlist.py`, route-18 | met |
| Scan chains | 16, within one flop, a lockup at every change of domain or root branch | 16 of 3,520 or 3,521 flops, 115 lockups, each crossing traced in the netlist | `scripts/check_chains.py`, route-18 | met |
| Scan shift on the netlist | every bit | 16 chains, 10,611 shifts | `make own-checks`, route-18 | met |
| Scan wiring | at most 6% of wirelength | 5.36% | `scripts/check_scan_wiring.py`, route-18 | met |
| Starting utilization | 62% | 62.01% | floorplan stage of route-18's build (its log) | met |
| Die area | at most 90,110 um2 (locked goal) | 422.44 x 213.30 um, 90,107 um2 | sign-off `goals` (signoff-7) | met |
| Instances | the plan's outline (section 9.1, from the frozen netlist) | 173,120 synthesized cells | synthesis | met; about twice the first estimate (`runs/synth.rst`) |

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
    make port-timing    # worst setup at SS and hold at FF on each clock's ports, after make handoff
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
