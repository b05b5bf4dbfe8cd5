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

The picture is the routed design of run `route-8` (see `runs/runs.rst`):
cache field and verdict queue along the north edge, the four hash lanes
between their staging macros along the south edge.

## Status

The design is **not signed off**.

The third whole sign-off run (`signoff-3`, `runs/signoff.rst`) judged the
final layout of `route-8` in all four modes at SS, TT and FF, with the
constraints and configuration of commit `35d457d`. Of the checks that had
reported when these figures were committed, all pass except two: `slack`
fails on two `scan_in` paths into the head of a `pclk` chain (-19.5 ps at
SS in `func` and `mbist`), and `electrical` is open on the two pending
rows (one slew pin, and the two read-ID inputs without a port buffer).
Routing (also passed on its own, `--only routing`), IR drop (1.92% and
1.81%), DRC, LVS, equivalence, the gate-level runs of every bench test,
crossings, coverage and the mutation check pass. The run was
stopped after 3 hours 27 minutes, before its checks `routing`, `clocks`,
`sdc`, `constrained`, `exceptions`, `goals`, `faults`, `record` and
`levels` reported, so signoff-3 has no verdict: its timing audits take
about an hour for each mode.

The commit's flow answers both misses. `scan_in` now has a 200 ps budget
in sign-off's `func` and `mbist`, written as 210 ps (about 170 ps to spare
on that path by the figures of signoff-3), and
the ECO gives a buffer back to any port that repair left without one. Its
layout, `route-13`, is route-8's placement, tree and route byte for byte,
with the two read-ID buffers added by the ECO (`runs/route.rst`,
sections 9 to 13). route-13 has had no whole sign-off run. Sign-off's
early run on its placement passes `sdc` (44 of 44, with the new `scan_in`
budget), `constrained` (33 of 33) and `exceptions` (3 of 3); its
`placement` (4 of 4) and `grid` (7 of 7) pass on the final layout
(`--only placement,grid`); the equivalence tool proves its final netlist equal to
the RTL (`make equiv`), and the project's own checks pass on it (`make own-checks`): SLVT share 8.24%,
hold buffers 6.25% of the cell area, 16 chains of 3,520 or 3,521 flops,
scan wiring 3.94%, no unknown control output after reset, MBIST done after
3,382 cycles, and 10,611 shifts through the chains.

Closed: the specification, interface and both review tables
(`doc/design_review.rst`); the two Murphi protocol models (`make model`);
the reference model; the whole RTL, frozen at commit `f23d2d1` (one later
change, `9aad2f1`, gives a byte-identical netlist), which passes all twelve
testbench runs with 98% line and 96% branch coverage and sign-off's
mutation check (29 of 30 and the control draw caught); the four mode
constraints; scan stitching with the chain hand-off file; clock trees;
routing to GDS; equivalence of the laid-out netlist; and the project's own
checks.

Open items stand in `signoff/pending`, each with its figure: route-8's
slew pin, which route-13 keeps. A whole sign-off run of route-13 is still
to be made, with `--record`, since the `record` check's baseline
`runs/signoff.csv` does not exist yet. A whole run takes more than four
hours at this size, most of it in the timing audits of the four modes. The design is about twice its planned size (173,120
synthesized cells against about 80,000), which the `size` check still
allows.

## Targets

The next table gives each target of the requirements against the measured
result. Figures come from commit `34c7a98` (signoff-2 on route-6, whose
flow is that of `0185e88`), from commit `ebe6d2c` (route-8) and from
commit `35d457d` (signoff-3 on route-8).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 | bench `test=workload` (signoff-2) | met |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` (signoff-2) | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` (signoff-2) | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,456 (RTL), 3,382 (final netlist) | bench `test=mbist`; `make own-checks` on route-6 and route-8 | met |
| Coverage | 90% lines and branches | 98.0% lines, 95.8% branches | sign-off `coverage` (signoff-2) | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, control passed | sign-off `mutants` (signoff-2) | met |
| Setup, all four modes, SS | 0 | -19.5 ps on `scan_in[7]` with its former 400 ps budget (2 endpoints, `func` and `mbist`); +18.1 ps on every other endpoint | signoff-3 on route-8 | missed; the 210 ps of the commit leave about +170 ps on that path (not yet judged by sign-off) |
| Hold, all four modes, SS and FF | 0 | +3.4 ps at FF | signoff-3 on route-8 | met |
| Static IR drop per rail | at most 2.4% | VDD 1.92%, VSS 1.81% | signoff-3 on route-8 | met |
| Slew, load, port buffers | none over | 1 slew pin at 0.403 ns against 0.32 ns; 2 unbuffered inputs | signoff-3 on route-8 | missed (`signoff/pending`); route-13 buffers the two inputs (stage report), keeps the pin |
| Router violations and sign-off routing | 0 | 0 after the ECO; sign-off `routing` 6 of 6 | router; `--only routing` on route-8 | met |
| DRC and LVS of the GDS | clean | DRC 3 of 3, LVS 7 of 7 | signoff-3 on route-8 | met |
| Equivalence with the RTL | proved | 6 of 6 | sign-off `equiv` (signoff-3) | met |
| Gate-level bench | every run passes | 24 of 24 | sign-off `gatesim` (signoff-3) | met |
| SLVT share of instances | at most 32% | 8.24% | `scripts/check_netlist.py`, route-8 | met |
| Hold buffers | under 7% of cell area | 6.25% (7.82% on route-6) | `scripts/check_netlist.py`, route-8 | met |
| Scan chains | 16, within one flop | 16 of 3,520 or 3,521 flops, 2 lockups | `scripts/check_chains.py`, route-8 | met |
| Scan shift on the netlist | every bit | 16 chains, 10,611 shifts | `make own-checks`, route-8 | met |
| Scan wiring | at most 6% of wirelength | 3.94% | `scripts/check_scan_wiring.py`, route-8 | met |
| Starting utilization | 62% | 62.01% | floorplan of route-6 | met |
| Outline (die) | from the frozen netlist | 422.44 x 213.30 um, 90,107 um2 | floorplan of route-6 | stated |
| Instances | about 80,000 | 173,120 synthesized cells | synthesis | far over (`runs/synth.rst`); sign-off `size` passes |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `ctv` |
| `tb/` | top-level testbench (`ctv_tb`), SRAM macro models, `tb/vectors` from the reference model, gate-level bench (`tb/gate`) |
| `model/` | Python reference model and its test, Murphi protocol models (`make model`) |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist`, and the layout flow's SDC |
| `flow/` | floorplan, grid, placement with scan stitching, clock with scan ordering, route, ECO and final stages (OpenROAD commands), GDS merge |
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

    make                # synthesis, floorplan, placement, clock, route, ECO, final DEF and GDS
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
