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

The picture is the routed design of run `route-14` (see `runs/runs.rst`), drawn by
`make picture` from commit `57680e3`:
cache field and verdict queue along the north edge, the four hash lanes
between their staging macros along the south edge.

## Status

The design is **not signed off**.

The fifth whole sign-off run (`signoff-5`, `runs/signoff.rst`) judged
route-13, built from commit `e902fc3`, with the configuration of commit
`08a4678` (patience 6), in all four modes at SS, TT and FF. It ran to the
end in 5 hours 35 minutes and gave SIGNOFF FAIL: 26 checks pass, among
them `slack` (84 of 84: setup +18.1 ps at SS, hold +3.4 ps at FF), `sdc`
(44 of 44), `constrained` (33 of 33), `exceptions` (3 of 3), `routing`,
`drc`, `lvs`, `ir`, `equiv`, `gatesim`, `crossings`, `power`, `coverage`,
`mutants` and `goals`. `electrical` is open on the pending slew pin.
`clocks` fails 6 of 44 items: clock-pin slew at TT over 60 ps on 278 of
56,341 pins (worst 84.8 ps), and `core_clk` port skew at SS in `func` and
`mbist` (12 of 1,381 port registers, worst 53.8 ps against 47.6 ps). Both
now stand in `signoff/pending`; their cause is not analysed yet. The run's
figures are in `runs/signoff.csv`, written by `signoff run --record`.

The flow at this commit builds route-14: route-13 with the slew net routed
again after the ECO (`flow/ctv/reroute.tcl`). Sign-off's `electrical` and
`slack` checks, run alone on route-14, pass (every electrical item; setup
+17.9 ps, hold +3.4 ps), so its pending row is removed. route-14 keeps
route-13's clock tree, and no whole run has judged it yet.

Closed: the specification, interface and both review tables
(`doc/design_review.rst`); the two Murphi protocol models (`make model`);
the reference model; the whole RTL, frozen at commit `f23d2d1` (one later
change, `9aad2f1`, gives a byte-identical netlist), which passes all twelve
testbench runs with 98% line and 96% branch coverage and sign-off's
mutation check (29 of 30 and the control draw caught); the four mode
constraints; scan stitching with the chain hand-off file; clock trees;
routing to GDS; equivalence of the laid-out netlist; and the project's own
checks.

Open items stand in `signoff/pending`, each with its figure: the clock-pin
slew at TT and the `core_clk` port skew of the `clocks` check (signoff-5).
The design is about twice its planned size (173,120 synthesized cells
against about 80,000), which the `size` check still allows.

## Targets

The next table gives each target of the requirements against the measured
result. Unless a row says otherwise, figures come from `signoff-5`, the
whole sign-off run on route-13, built from commit `e902fc3` (signoff-4
gave the same timing reports byte for byte); the own checks were run on
route-13 and on route-14 with the same figures (`make own-checks`).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 | bench `test=workload` (signoff-2) | met |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` (signoff-2) | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` (signoff-2) | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,456 (RTL), 3,382 (final netlist) | bench `test=mbist`; `make own-checks` on route-13 | met |
| Coverage | 90% lines and branches | 98.0% lines, 95.8% branches | sign-off `coverage` (signoff-2; 3 of 3 in signoff-5) | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, control passed | sign-off `mutants` (signoff-2; 2 of 2 in signoff-5) | met |
| Setup, all four modes, SS | 0 | +18.1 ps (`m_axi_rvalid`, `func` and `mbist`); `scan_in[7]` +170.5 ps | sign-off `slack` 84 of 84 (signoff-5; route-14 alone: +17.9 ps) | met |
| Hold, all four modes, SS and FF | 0 | +3.4 ps at FF, +7.7 ps at SS | sign-off `slack` (signoff-5) | met |
| Static IR drop per rail | at most 2.4% | VDD 1.92%, VSS 1.81% | sign-off `ir` 2 of 2 (signoff-5) | met |
| Slew, load, port buffers | none over | route-13: 1 slew pin at 0.403 ns against 0.32 ns; route-14: none over (worst 0.307 ns), every port buffered | sign-off `electrical` 13 of 25 (signoff-5); 25 of 25 items of the design on route-14 (`--only electrical,slack`) | met on route-14, not yet in a whole run |
| Clock-pin slew at TT, port skew | 60 ps; 5% of the period | 84.8 ps on 278 of 56,341 pins; 53.8 ps on 12 of 1,381 port registers | sign-off `clocks` 38 of 44 (signoff-5) | missed (`signoff/pending`) |
| Constraints | no easier than the specification, nothing unconstrained | `sdc` 44 of 44, `constrained` 33 of 33, `exceptions` 3 of 3 | signoff-5 | met |
| Router violations and sign-off routing | 0 | 0 after the ECO; sign-off `routing` 6 of 6 | router; signoff-5 | met |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 | signoff-5 | met |
| Equivalence with the RTL | proved | 6 of 6 | sign-off `equiv` (signoff-5) | met |
| Gate-level bench | every run passes | 24 of 24 | sign-off `gatesim` (signoff-5) | met |
| SLVT share of instances | at most 32% | 8.24% | `scripts/check_netlist.py`, route-13 | met |
| Hold buffers | under 7% of cell area | 6.25% | `scripts/check_netlist.py`, route-13 | met |
| Scan chains | 16, within one flop | 16 of 3,520 or 3,521 flops, 2 lockups | `scripts/check_chains.py`, route-13 | met |
| Scan shift on the netlist | every bit | 16 chains, 10,611 shifts | `make own-checks`, route-13 | met |
| Scan wiring | at most 6% of wirelength | 3.94% | `scripts/check_scan_wiring.py`, route-13 | met |
| Starting utilization | 62% | 62.01% | floorplan stage of route-13's build (its log) | met |
| Outline (die) | from the frozen netlist | 422.44 x 213.30 um, 90,107 um2 | floorplan of route-6; route-13's DEF has the same die | stated |
| Instances | about 80,000 | 173,120 synthesized cells | synthesis | far over (`runs/synth.rst`); sign-off `size` passes |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `ctv` |
| `tb/` | top-level testbench (`ctv_tb`), SRAM macro models, `tb/vectors` from the reference model, gate-level bench (`tb/gate`) |
| `model/` | Python reference model and its test, Murphi protocol models (`make model`) |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, and the layout flow's SDC |
| `flow/` | floorplan, grid, placement with scan stitching, clock with scan ordering, route, ECO, reroute and final stages (OpenROAD commands), GDS merge |
| `tools/` | synthesis script and the command lines of the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits, generated bump feed points, pending list |
| `handoff/` | scan chain definitions, generated by the stitching and ordering scripts |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review tables |
| `runs/` | table of runs, run records, sign-off excerpts, layout picture |

## Building

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, KLayout's Python
module (`$PYTHON_EXE`), Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make` builds from RTL to GDS:

    make                # synthesis, floorplan, placement, clock, route, ECO, reroute, final DEF and GDS
    make checks         # floorplan check and every bad-input case
    make own-checks     # SLVT and hold shares, chains, scan wiring and gate-level runs on the final layout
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
and slack checks take over an hour each at this size, so they are not in CI
and run only in the whole sign-off (`make signoff`).
