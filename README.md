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
`core_clk` at 1.05 GHz.

![Placed layout](runs/ctv_placed.png)

The picture is the placed design of run `place-4` (see `runs/runs.rst`):
cache field and verdict queue along the north edge, the four hash lanes
between their staging macros along the south edge.

## Status

The design is **not signed off**. Closed: the specification, interface and
review table; the two Murphi protocol models (`make model`); the reference
model; the whole RTL at full size, which passes all ten testbench runs; the
four mode constraints, which pass the early sign-off checks; and the
full-size placement on the designed floorplan at -11.4 ps of setup slack.
Open: clock trees, routing, scan stitching, the whole sign-off run, the
equivalence proof of the placed netlist (undecided after 13 minutes), the
mutant check (a fault of the sign-off command's own RTL rewrite), coverage,
and a design about twice its planned size. Each open sign-off item stands
in `signoff/pending`.

## Targets

The next table gives each target of the requirements against the measured
result. Figures come from commit `635979a` unless a row names another.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained stream | 16.0 B/cycle | 16.00 | bench `test=workload` | met |
| Passthrough latency | at most 5 cycles | 4 | bench `test=latency` | met |
| Update acknowledge | at most 5 cycles | 5 | bench `test=latency` | met |
| MBIST of 21 macros through the TAP | at most 40,000 cycles | 4,456 (RTL) | bench `test=mbist` | met on RTL; routed netlist not run |
| Placed setup slack, SS, 5% OCV | no worse than -48 ps | -11.4 ps (TNS -27.3 ps) | `place-4` | met (ideal clocks, one corner) |
| Setup and hold, four modes, SS and FF | 0 | not run | | open: no clock tree or routing yet |
| SLVT share of instances | at most 32% | 7.5% of the placed netlist | `place-4` | counted once; project script not written |
| Hold buffers | under 7% of cell area | not run | | open: no hold repair yet |
| Static IR drop per rail | at most 2.4% at 1.0x | not run | | open |
| Scan chains | 16, within one flop | not stitched | | open |
| Scan wiring | at most 6% of wirelength | not run | | open |
| Starting utilization | 62% | 62.01% | `place-4`, `make checks` | met |
| Instances | about 80,000 | 166,699 synthesized, 199,376 placed | `place-4` | far over: see `runs/synth.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `ctv` |
| `tb/` | top-level testbench (`ctv_tb`), SRAM macro models, `tb/vectors` from the reference model |
| `model/` | Python reference model and its test, Murphi protocol models (`make model`) |
| `constraints/` | SDC for the modes `func`, `shift`, `capture` and `mbist` |
| `flow/` | floorplan, grid and placement scripts (OpenROAD commands) |
| `tools/` | synthesis script and the command lines of the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, locked limits, generated bump feed points, pending list |
| `scripts/`, `tests/cases/` | floorplan check and its bad inputs |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review table |
| `runs/` | table of runs, run records, layout picture |

## Building

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make` builds through placement:

    make            # synthesis, floorplan, placement
    make checks     # floorplan check, and its bad cases
    make early      # sign-off's early checks on the placed design
    make equiv      # equivalence of the placed netlist with the RTL
    make model      # Murphi protocol models (needs the rumur package)

The test command, which CI runs (`.ci/run`), is

    signoff run signoff/ctv.toml --only lock,design,bench,mutants

followed by the flow, the early sign-off checks, the floorplan check and
the equivalence check.
