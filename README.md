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

The design is **not signed off**. No whole sign-off run has judged the
present layout.

The last whole sign-off run (`signoff-5`, `runs/signoff.rst`) judged
route-13 (commit `e902fc3`, configuration of `08a4678`) in all four modes
at SS, TT and FF and gave SIGNOFF FAIL: 26 checks passed, `electrical` was
open on a pending slew pin (since fixed, route-14), and `clocks` failed on
clock-pin slew at TT (278 of 56,341 pins over 60 ps, worst 84.8 ps) and on
`core_clk` port skew at SS (12 of 1,381 port registers, worst 53.8 ps
against 47.6 ps). Its figures are in `runs/signoff.csv`, written by
`signoff run --record`.

Both clock misses had one cause, found on signoff-5's database: each macro
clock pin (25 fF, as much as 40 flops) hung on a `BUFx4` register leaf,
plus long nets feeding clock gates (`runs/route.rst`, section 15). The flow
at this commit builds **route-18** (flow of commit `fe327f7`), the
candidate for the next whole run:

- each macro gets a leaf buffer of its own, and clock repeaters stand at
  most 100 um apart; the clock stage now reports, at SS, TT and FF in every
  mode, the worst clock-pin slew and the port registers' spread (route-18,
  estimates: worst 49.8 ps at TT with none over 54 ps; port registers
  within +22.0 ps of their mean at SS);
- the scan chains are regrouped by root branch of the clock trees, with a
  lockup latch at each of the 115 crossings, which the chain check traces
  in the final netlist (review finding RV-1);
- the cache field and verdict queue sit 5.4 um below the north core edge,
  which clears the north channel mouth that had made route-15 fail (RV-2);
- the own checks stop on router violations, unrouted nets and negative
  slack at SS and FF (RV-3), and a hold stage times FF alone, as sign-off
  does.

On extracted wires (own timing with OpenROAD's extraction of route-18's
final DEF) the worst clock-pin slew at TT is 52.4 ps, but the farthest
port register at SS is +39.5 ps from the mean of all `core_clk` registers,
which sign-off measures from (limit 47.6 ps, aim 40 ps), where the clock
stage's estimate read +22.0 ps (`runs/route.rst`, section 18). The two
`clocks` rows were taken out of `signoff/pending` before the whole run on
route-18: sign-off fails a check under a row that matches nothing, so the
rows would fail the run if route-18 met both limits, and a miss now fails
it plainly. signoff-5's figures and the cause stay recorded in
`runs/signoff.rst`.

Closed: the specification, interface and review tables
(`doc/design_review.rst`, with the layout findings RV-1 to RV-6); the two
Murphi protocol models (`make model`); the reference model; the whole RTL,
frozen at commit `f23d2d1` (one later change, `9aad2f1`, gives a
byte-identical netlist), which passes all twelve testbench runs with 98%
line and 96% branch coverage and sign-off's mutation check; the four mode
constraints; scan stitching with the chain hand-off file; clock trees;
routing to GDS; equivalence of the laid-out netlist; the hand-off views
(`make handoff`, run on route-14 and route-18; integration notes in
`doc/integration.rst`); and the project's own checks.

Open: the whole sign-off run on route-18, and with it the two `clocks`
limits (clock-pin slew at TT and port-register skew at SS). The design is about twice its first estimate (173,120
synthesized cells against about 83,000), and `doc/plan.rst` (section 9.1)
now derives the outline from the frozen netlist.

## Targets

The next table gives each target of the requirements against the measured
result. Sign-off figures come from `signoff-5`, the whole sign-off run on
route-13 (commit `e902fc3`), unless a row says otherwise. Own figures come
from route-18, built by `make final` from a clean checkout of commit
`fe327f7` in a new build folder, with `make own-checks` and `make equiv`
on its final layout (the hand-off chain file then committed in `b19c1ae`
is route-18's). The make that built route-18 ran its floorplan, placement
and clock stages under `b166d55`, whose inputs to those stages are the same
(the content stamps agree). No sign-off run has judged route-18 yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 | bench `test=workload` (signoff-2) | met |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` (signoff-2) | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` (signoff-2) | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,433 on the RTL bench and on route-18's netlist, same span | bench `test=mbist`; `make own-checks`, route-18 | met |
| Coverage | 90% lines and branches | 98.0% lines, 95.8% branches | sign-off `coverage` (signoff-2; 3 of 3 in signoff-5) | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, control passed | sign-off `mutants` (signoff-2; 2 of 2 in signoff-5) | met |
| Setup, all four modes, SS | 0 | signoff-5: +18.1 ps (`m_axi_rvalid`); route-18 own: +24.5 ps | sign-off `slack` 84 of 84 (signoff-5); route check, route-18 | met on route-13; route-18 not yet signed |
| Hold, all four modes, SS and FF | 0 | signoff-5: +3.4 ps at FF, +7.7 ps at SS; route-18 own: +3.0 ps at FF, +15.8 ps at SS | sign-off `slack` (signoff-5); route check, route-18 | met on route-13; route-18 not yet signed |
| Static IR drop per rail | at most 2.4% | VDD 1.92%, VSS 1.81% | sign-off `ir` 2 of 2 (signoff-5) | met |
| Slew, load, port buffers | none over | route-14: none over (worst 0.307 ns), every port buffered; route-18: no pin over its limit after the ECO (reroute stage) | sign-off `electrical` on route-14 (`--only electrical,slack`); route-18 own | met on route-14, not yet in a whole run |
| Clock-pin slew at TT | 60 ps | signoff-5: 84.8 ps on 278 of 56,341 pins; route-18 clock stage: 49.8 ps, none over 54 ps (estimates) | sign-off `clocks` (signoff-5); `flow/ctv/clock_report.tcl`, route-18 | missed on route-13; route-18 not yet signed |
| Port-register skew | 5% of the period | signoff-5: 53.8 ps on 12 of 1,381 at SS; route-18 clock stage: within +22.0 ps at SS, +19.4 ps at TT, 18.1 ps at FF (estimates) | as above | missed on route-13; route-18 not yet signed |
| Constraints | no easier than the specification, nothing unconstrained | `sdc` 44 of 44, `constrained` 33 of 33, `exceptions` 3 of 3 | signoff-5 | met |
| Router violations, unrouted nets | 0 | route-18: 0 and 0; sign-off `routing` 6 of 6 on route-13 | route check (`scripts/check_route.py`), route-18; signoff-5 | met |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 | signoff-5 | met on route-13 |
| Equivalence with the RTL | proved | route-18: equivalent; sign-off 6 of 6 on route-13 | `make equiv`, route-18; signoff-5 | met |
| Gate-level bench | every run passes | 24 of 24 | sign-off `gatesim` (signoff-5) | met |
| SLVT share of instances | at most 32% | 10.21% | `scripts/check_netlist.py`, route-18 | met |
| Hold buffers | under 7% of cell area | 4.96% | `scripts/check_netlist.py`, route-18 | met |
| Scan chains | 16, within one flop, a lockup at every change of domain or root branch | 16 of 3,520 or 3,521 flops, 115 lockups, each crossing traced in the netlist | `scripts/check_chains.py`, route-18 | met |
| Scan shift on the netlist | every bit | 16 chains, 10,611 shifts | `make own-checks`, route-18 | met |
| Scan wiring | at most 6% of wirelength | 5.36% | `scripts/check_scan_wiring.py`, route-18 | met |
| Starting utilization | 62% | 62.01% | floorplan stage of route-18's build (its log) | met |
| Die area | at most 90,110 um2 (locked goal) | 422.44 x 213.30 um, 90,107 um2 | floorplan of route-18 | met |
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
    make signoff        # the whole sign-off run and the own checks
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
