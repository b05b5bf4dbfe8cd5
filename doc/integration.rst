.. ==========================================================================
.. integration.rst: integration notes of the ctv block for the top level
.. ==========================================================================

=========================================
Checksum tree verifier: integration notes
=========================================

1 Design
========

``ctv`` is a hardened, flat ASAP7 block that checks the extent checksum
tree of the scrub stream between the scrub reader (west) and the RAID
engine (east). It runs on three clocks, ``core_clk`` at 1.05 GHz, ``pclk``
at 100 MHz and ``tck`` at 50 MHz, holds 21 SRAM macros and carries 16 scan
chains, March C- memory BIST and an IEEE 1149.1 TAP. The storage-array
controller carries two instances, one per drive complex.

The die is 421.578 x 212.760 um (89,695 um2) with a core margin of
2.16 um. Signals are routed on M1 to M7, and the power grid reaches M9.
Ports, records and registers are specified in ``doc/interface.rst`` and
the design itself in ``doc/plan.rst``. These notes give what the top level
needs to place, connect, time, test and power the block.

The layout at this commit is route-20, built from the RTL that mends the
faults at the ports and the throughput finding of ``doc/design_review.rst``.
It is signed off by the whole sign-off run signoff-9. Its pins, scan
chains, port paths and views come from the own runs of ``make
own-checks``, ``make handoff`` and ``make port-timing`` on route-20, and
the figures that only sign-off measures (clock arrival, power, IR drop
and hold inside the block) from signoff-9. Each figure names the run that
made it.

2 Pins
======

The pins were generated from the final DEF of route-20 by
``scripts/pin_table.py``, which also writes every pin with its centre and
shape to ``handoff/ctv_pins.csv``. Coordinates are in um from the lower-left
corner of the die, in the block's own orientation (N). Pins on the west and
east edges are on M4 and pins on the north and south edges on M5, at a
least pitch of 0.144 um.

.. include:: ctv_pins.rst

3 Clocks and port budgets
=========================

3.1 Clocks by mode
------------------

The block is timed in four modes, set by the two static test pins. The
next table gives each mode's case settings and clocks, as
``constraints/ctv_clocks.tcl`` and the mode files define them.

=============  =============  ===========  ==============  ============  ============  ====================================
Mode           ``test_mode``  ``scan_en``  ``core_clk``    ``pclk``      ``tck``       Relation
=============  =============  ===========  ==============  ============  ============  ====================================
``func``       0              0            0.952 ns        10 ns         20 ns         asynchronous
``mbist``      0              0            0.952 ns        10 ns         20 ns         asynchronous, MBIST enable held at 1
``shift``      1              1            10 ns           10 ns         10 ns         in phase, one synchronous group
``capture``    1              0            10 ns           10 ns         10 ns         one clock pulsed per capture cycle
=============  =============  ===========  ==============  ============  ============  ====================================

Setup uncertainty is 30 ps on ``core_clk``, 300 ps on ``pclk`` and 600 ps
on ``tck`` in ``func`` and ``mbist``, and 300 ps on every clock in the scan
modes. Hold uncertainty is 8 ps throughout. Every timing run applies 5%
OCV to cells and wires, and 10% to the SRAM macros, which have typical
views only. Each crossing between clock domains and each reset input is
bounded by a maximum delay of one ``core_clk`` period (952 ps) and has no
hold check.

3.2 Port budgets
----------------

Each budget is the share of the period taken outside the block. It counts
from the mean clock arrival at the block's registers (a reference register
chosen by the constraints), so the block's insertion delay does not use it.
The next table gives the budgets by mode. Minimum delays are 0 on every
port.

==============================================  =============  ========================  ========================
Ports                                           Clock          ``func`` and ``mbist``    ``shift`` and ``capture``
==============================================  =============  ========================  ========================
West ``s_axis_*`` in, ``s_axis_tready`` out     ``core_clk``   400 ps each way           5 ns each way
East ``m_axis_*`` out, ``m_axis_tready`` in     ``core_clk``   400 ps each way           5 ns each way
North ``upd_*``, ``vrd_*``, ``m_axi_*``         ``core_clk``   500 ps each way           5 ns each way
South ``apb_*``                                 ``pclk``       4.5 ns each way           5 ns each way
``tms``, ``tdi``                                ``tck``        10 ns                     5 ns
``tdo``, ``tdo_en`` (from the falling edge)     ``tck``        10 ns                     5 ns
``scan_in``                                     ``core_clk``   210 ps                    5 ns
``scan_out``                                    ``core_clk``   held at 0                 5 ns
``test_mode``, ``scan_en``, resets, clocks      none           held or bounded           held or bounded
==============================================  =============  ========================  ========================

``tdo`` and ``tdo_en`` launch on the falling edge of ``tck``, and the next
device samples them at the rising edge half a period later. Their check
counts the 10 ns from that falling edge, so it holds the block's delay
within the half period and leaves none of it to the board. The block's own
delay from the falling edge at its ``tck`` pin is 247.1 to 289.8 ps at SS
and 126.1 to 144.3 ps at FF for ``tdo``, and at most 317.8 ps for
``tdo_en`` (``make port-timing`` on route-20), so the top budgets the board
and the next device's setup in the rest of the half period, about 9.6 ns.

3.3 Clock arrival
-----------------

The top balances its clock trees against the block's insertion delay. The
next table gives the mean clock arrival at the registers that face the
ports, from the ``clocks`` check of signoff-9 on route-20. It is the same
in every mode.

==============  ===========  ===========  ===========  ======================
Clock           SS (ps)      TT (ps)      FF (ps)      Port registers
==============  ===========  ===========  ===========  ======================
``core_clk``    497.7        370.6        297.9        1,385 (1,401 in scan)
``pclk``        201.0        153.3        125.9        343
``tck``         124.0        89.9         70.4         10 (11 in scan)
==============  ===========  ===========  ===========  ======================

The farthest ``core_clk`` port register lies 18.3 ps from the mean at SS,
16.2 ps at TT and 15.3 ps at FF (``u_ingress.a_data[8]``, late), within
the 47.6 ps that sign-off allows (signoff-9). The ``pclk`` port registers
lie within 3 ps of their mean, and the ``tck`` port registers within 4 ps
(``u_tap.tdo``, the falling-edge register, at SS).

4 Resets
========

The three resets are active low and asserted asynchronously. Each is
released through a two-flop synchronizer in its own domain, except for the
TAP controller, its instruction register, the MBIST control register and
``tdo_en``, which ``trst_n`` clears and releases directly. What each reset
clears, and its effect on the other domains, is specified in the interface
specification, section 11. The next table gives the minimum low times at
the nominal clocks.

==============  ======================================  ===========================
Reset           Minimum low time                        At the nominal clocks
==============  ======================================  ===========================
``core_rst_n``  40 ``core_clk`` cycles and              38.1 ns, with at least
                3 ``pclk`` cycles                       3 ``pclk`` edges inside
``presetn``     4 ``pclk`` cycles                       40 ns
``trst_n``      2 ``tck`` cycles, or any length with    40 ns
                ``tck`` stopped
==============  ======================================  ===========================

The ``core_rst_n`` length holds only at the specified clock ratio, because
its ``core_clk`` and ``pclk`` parts add. After its release the stream,
update, fill and verdict ports stay closed for the cache initialization
sweep, at least 256 ``core_clk`` cycles.

A reset of one domain alone asks the following of the top:

- ``core_rst_n`` alone drops everything in flight in the core. The AXI read
  fabric must share ``core_rst_n``, because AXI4 resets both sides of an
  interface together and a late response cannot be told from a new fill
  with the same ID.
- ``presetn`` alone clears ``CTRL.VERIFY``, which ends the open pass.
  Extents already being hashed finish and are compared.
- ``trst_n`` alone clears the MBIST control register. A run in progress
  goes on to its end, and ``tms`` must be high when ``trst_n`` rises.

Each instance can take its own resets, since no reset crosses between
instances.

5 Test
======

5.1 Scan
--------

The block has 16 scan chains, defined in ``handoff/ctv_scan_chains.txt``,
which the stitching and ordering scripts wrote for route-20. The file gives
each chain's ``scan_in`` and ``scan_out`` port, its cells in shift order
with their clock port and root branch, its lockup latches and its
inversion count. A root branch is one of the subtrees below the first split
under a clock's root buffer (plan, section 12.1). Each chain holds one run
of flops per root branch and a lockup latch between runs. The next table
gives the chains.

===============================  ==========  ===================================================  =======  ==========
Chains                           Flops       Clock domains                                        Lockups  Inversions
===============================  ==========  ===================================================  =======  ==========
0 to 2, 4, 6, 7, 9               3,526 each  ``core_clk``, 8 root branches                        7 each   3,526
10 to 15                         3,525 each  ``core_clk``, 8 root branches                        7 each   3,525
5                                3,526       ``core_clk``, 3 root branches                        2        3,526
3                                3,526       56 ``tck`` flops (2 root branches), 3,470            9        3,526
                                             ``core_clk`` flops (8 root branches)
8                                3,526       356 ``pclk`` flops (3 root branches), 3,170          10       3,526
                                             ``core_clk`` flops (8 root branches)
===============================  ==========  ===================================================  =======  ==========

Every scan flop is an ``SDFH`` cell with an inverted output only, so each
flop inverts. The ten chains of 3,526 flops deliver the bit shifted in
3,526 cycles earlier true, and the six of 3,525 deliver its complement.
Each lockup latch is a ``DLLx1`` on the leaf clock net of the flop before
it, so it holds the bit for the half cycle that the next branch or domain
may arrive late. The chain check traces every change of root branch in the
final netlist (112 lockups on route-20). ``scan_out`` is gated with
``test_mode`` and reads 0 while ``test_mode`` is low. The chains hold
56,410 flops. The six reset
synchronizer flops, the eleven TAP flops that ``trst_n`` clears directly
and the falling-edge ``tdo`` flop are not on a chain.

The test procedure is as follows:

- Shift with ``test_mode`` and ``scan_en`` at 1 and all three clocks pulsed
  together at 10 ns, in phase. The lockup latches keep the chains safe
  across the three clock trees. Loading one pattern takes 3,526 shift
  cycles (35.3 us).
- Capture with ``test_mode`` at 1 and ``scan_en`` at 0, pulsing exactly one
  of ``core_clk``, ``pclk`` and ``tck`` in each capture cycle, with the other
  two held low. Pulsing them together would let a flop of one domain catch
  the new value of another domain's flop, because the three pins are not
  aligned.
- Hold ``core_rst_n``, ``presetn`` and ``trst_n`` high. Inputs and outputs
  are timed at 5 ns of the 10 ns test period (section 3.2).

A shift through all 16 chains on route-20's final netlist, with the resets
high, passed 10,626 shifts without a mismatch (``make own-checks``). No
capture pattern has been simulated, and no fault coverage has been
computed (section 10).

5.2 Memory BIST
---------------

MBIST runs in the functional mode (``test_mode`` and ``scan_en`` at 0) with
``core_clk`` at its functional frequency, and is reached only through the
TAP, whose registers are given in the interface specification, sections 9
and 10. A run is started and read as follows:

1. Bring the TAP to Test-Logic-Reset with ``trst_n`` or five ``tck`` edges
   with ``tms`` high. Software must have cleared ``CTRL.VERIFY`` and waited
   for ``STATUS.DRAINED``.
2. Load instruction 1000 (``MBIST_CTRL``) and shift 01 through the data
   register. ``START`` acts at Update-DR.
3. Load instruction 1001 (``MBIST_STATUS``) and shift 32 bits until ``DONE``
   or ``REFUSED`` reads 1. ``FAIL``, ``MACRO`` and ``ADDRESS`` then give the
   first failing macro and word.
4. Write ``MBIST_CTRL`` back to 00 before the next run.

A run of all 21 macros, counted in ``core_clk`` cycles at 1.05 GHz from
the first ``tck`` edge of the ``MBIST_CTRL`` instruction scan to the last
edge of the ``MBIST_STATUS`` scan that reads ``DONE`` (plan, section 12.2),
takes 4,433 cycles (4.66 us) on the RTL testbench (``test=mbist``) and
4,433 cycles on the final netlists of route-14, route-18, route-19 and
route-20 (``make gate-mbist``), against a
limit of 40,000. Both runs read ``DONE`` on the fifth status scan with
``tck`` at 50 MHz. The memory test itself takes about 2,830 cycles, and
the rest is TAP traffic.

6 Two instances on one controller
=================================

The block has one TAP with its own ``tdi`` and ``tdo``, so the two
instances can share ``tck``, ``tms`` and ``trst_n`` and be chained from
``tdo`` of the first to ``tdi`` of the second. ``tdo`` changes on the
falling edge of ``tck`` and the next ``tdi`` is sampled on the rising edge.
The order in the chain is the top's choice. The next table gives what the
controller sees of the two instances.

=================================  =========================================================
Item                               Value
=================================  =========================================================
Instruction register               4 bits each, 8 bits in the chain
``BYPASS`` register                1 bit each
IDCODE                             0x1C7B0001 in both instances
Telling the instances apart        only by their position in the chain
MBIST of both at once              one Update-DR of ``MBIST_CTRL`` in both
=================================  =========================================================

Both instances return the same IDCODE, because it is fixed in the RTL and
both are the same hardened block. A distinct value needs a second hardened
block. Its manufacturer field is 0x000, which is not a JEDEC code, so the
chip's own TAP must carry the chip's identification.

``test_mode`` and ``scan_en`` can drive both instances, since they are always
in the same mode. Each instance has its own 16 ``scan_in`` and 16
``scan_out`` pins, and whether they reach separate tester channels or are
joined into longer chains is the top's choice. A joined chain that enters
chain 3 or chain 8 of the second instance passes from ``core_clk`` into a
``tck`` or ``pclk`` head flop and needs a lockup latch at the top. The
clocks of each drive complex can be separate, because no path crosses
between instances.

7 Power
=======

7.1 Rails and bumps
-------------------

The block has one supply pair, VDD and VSS, at 0.7 V at TT and 0.63 V at
SS. Both rails are pinned as M9 straps across the core height
(section 2). Sign-off
feeds each rail only at the bump pads of that rail, which the top must
place over the block as the next table gives (``signoff/ctv_bumps.toml``,
written by ``flow/lib/bumps.tcl`` from the floorplan).

=====================================  =====================================================
Item                                   Value
=====================================  =====================================================
Array                                  9 columns by 4 rows, 36 bumps, centred on the core
Pitch                                  50 um in x and y
Pad                                    16 um
Lower-left bump centre                 (11.221, 31.650) um, VDD
Rails                                  VDD and VSS alternating as a checkerboard, 18 each
Feed points                            156 on VDD and 162 on VSS, on the M9 straps under
                                       each pad
=====================================  =====================================================

An instance placed mirrored or rotated must have its bumps moved with it,
so that each rail's bumps stay over that rail's straps.

7.2 IR drop
-----------

The requirements take static drop at 1.25 times the heavier of full-rate
scrub and all-macro MBIST, with 3% per rail. The block's share is measured
from its bump pads. Sign-off analyses the workload's power with every
macro at its full figure, so the limit at 1.0 times is 2.4%. The next table
gives the ``ir`` check of so-ir1 on route-20, fed at route-20's bump
points, at 0.7 V and the TT corner, with the top's share left in the 3%
(signoff-9, fed at route-19's points, gave the same figures).

=====  ===========  ============  ==============  =====================
Rail   Drop         At 1.0 times  At 1.25 times   Left of the 3% share
=====  ===========  ============  ==============  =====================
VDD    13.4 mV      1.91%         2.39%           0.61%
VSS    12.7 mV      1.82%         2.27%           0.73%
=====  ===========  ============  ==============  =====================

The worst points lie at the hash lanes' macros (``lane[2]``, near x = 203
to 268 um, y = 45 um). The analysis used 226.3 mW in total (82 mW of it
the macro figures), about 323 mA in each rail, or 18.0 mA on average for
each of a rail's 18 bumps.
Drop above the bump pads (package, bumps and the top's own grid) belongs
to the top and is not in these figures. It adds to the block's drop, so
the top's analysis must count both against the chip's budget. When both
instances run MBIST at once, both draw their full macro power together.
The drop has not been analysed at SS or FF.

7.3 SRAM power
--------------

The macro power figures of the requirements are 3, 5 and 6 mW for each
256x64, 256x128 and 64x256 SRAM. ``signoff/ctv.limits.toml`` gives them to
sign-off, which adds each figure to the instance's own Liberty power on the
workload. The next table was generated by ``scripts/sram_power.py`` from the
``power`` and ``ir`` results of so-ir1 on route-20 (``test=workload``,
``func``, TT), and ``handoff/ctv_sram_power.csv`` gives each instance.

.. include:: ctv_sram_power.rst

All workload figures are estimates. The macros are the kit's abstract
fake-RAM views, whose Liberty is characterized at one typical point
(0.7 V, 25 C) and gives every type the same internal (2.83 mW) and leakage
(0.129 mW) power. On the workload the outputs of the cache and
verdict-queue macros did not toggle, so their switching power is 0.

8 Timing at the ports
=====================

The next table gives the worst hold slack of the paths from each clock's
inputs and to its outputs at FF in ``func``. It comes from ``make
port-timing`` on route-20 (``flow/ctv/port_timing.tcl``): the final
database with the hand-off SPEF of the corner, one corner loaded a
session, and ``constraints/ctv_func.sdc`` with its port drivers, as
sign-off reads it. Clocks, resets and the two test pins are left out.

==============  ===================================================  ==========  ==================  ==========
Clock           Worst input path                                     Hold (ps)   Worst output        Hold (ps)
==============  ===================================================  ==========  ==================  ==========
``core_clk``    ``scan_in[2]`` to                                    +13.4       ``m_axis_tvalid``   +41.5
                ``u_scoreboard.u_chunk_merge.g_hash[14].hash[196]``
``pclk``        ``apb_pwdata[24]`` to ``u_apb_regs.key[24]``         +61.5       ``apb_prdata[29]``  +108.5
``tck``         ``tms`` to ``u_tap.state[0]``                        +26.0       ``tdo``             +46.0
==============  ===================================================  ==========  ==================  ==========

At SS the worst input setup path is ``m_axi_rdata[203]`` to
``u_axi_fill.rsp_data[203]`` with +36.7 ps, so the 500 ps north budget has
little margin to give. The worst output setup is ``vrd_data[1]`` with
+83.9 ps. On route-18 sign-off read the worst output setup 54 ps better than
the own run, which was not analysed, so the own figures are the ones to
plan with.

Inside the block the worst hold is +3.1 ps at FF and +15.6 ps at SS in
signoff-9, where the own route check (``scripts/check_route.py``, own
extraction) read +3.2 ps and +14.6 ps. The FF path is a scan path (``QN``
to ``SI``) from ``u_scoreboard.u_chunk_merge.g_hash[10].hash[201]`` to
``u_scoreboard.u_tree.write_hash[201]``.

Flat timing at the top will read hold inside an ASAP7 block 4 to 6 ps worse
than the block's own timing, as sign-off's notes on the kit report
(``signoff help closing``). Applied to route-20's figures, the internal
worst of +3.1 ps would become -2.9 to -0.9 ps, and the worst input path,
``scan_in[2]`` at +13.4 ps, would become +7.4 to +9.4 ps. This is an
expectation, not a measurement. The top should run flat hold with the
block's parasitics and expect to repair inside the block on such paths.

9 Hand-off views
================

``make handoff`` writes the hand-off views. All views are written into ``build/ctv/handoff`` from the final layout,
and ``scripts/check_handoff.py`` reads each back with the tool that reads it
at the top (LEF, Liberty and SPEF by the timer, SPEF on the final netlist,
GDS by KLayout) and fails on a missing, empty or unreadable view. On
route-20 the whole step took about 17 minutes with four threads beside
other runs, with every view read back (mean clock-to-output of the models
649.0, 472.2 and 371.1 ps at SS, TT and FF; 464,407 cells in ``ctv.v``,
234,873 in ``ctv_logic.v``). The next table gives each file and the command that
wrote it.

==================================  =======================================================================================================================================
File                                Written by
==================================  =======================================================================================================================================
ctv.odb                             copy of the final stage's database (``write_db``)
ctv.gds                             copy of the final stage's GDS (KLayout merge, ``flow/lib/gds.py``)
ctv.lef                             ``write_abstract_lef -bloat_occupied_layers`` (``flow/ctv/handoff.tcl``)
ctv.v                               copy of the final stage's netlist (``write_verilog``)
ctv_logic.v                         ``write_verilog -remove_cells`` with the filler, decap and tap cells
ctv_SS.spef                         ``extract_parasitics`` with the kit's ``rcx_patterns.rules``, ``write_spef`` (``flow/ctv/handoff_extract.tcl``)
ctv_TT.spef, ctv_FF.spef            copies of ``ctv_SS.spef``, since the kit has one set of extraction rules
ctv_SS.lib, ctv_TT.lib, ctv_FF.lib  ``write_timing_model`` in a session with that corner alone, ``func`` constraints without port drivers (``flow/ctv/handoff_corner.tcl``)
ctv_func.sdc and the other modes    ``write_sdc`` after ``constraints/ctv_MODE.sdc``, without port drivers (``flow/ctv/handoff_sdc.tcl``)
ctv_scan_chains.txt                 copy of the chain file of the clock stage
MANIFEST                            ``flow/handoff.mk``: every file with its command
==================================  =======================================================================================================================================

The timing models leave out the crossing bounds (exceptions with
``-through`` or ``-to``), which the timer does not write into a model, so
they can be too tight on those paths. The mode SDCs keep one reference
register a clock for the port budgets, picked with all three corners
loaded, while sign-off picks one a corner.

10 Known limits and open items
==============================

route-20, the layout of this commit, passes the whole sign-off
(signoff-9, ``runs/signoff.rst``): worst clock-pin slew 28.9 ps at TT
(limit 60 ps), farthest ``core_clk`` port register 18.3 ps from the mean
at SS (limit 47.6 ps), setup +33.3 ps at SS and hold +3.1 ps at FF. The
release run of release 1.0 (route-18) is recorded in the README and in
``runs/signoff.rst``.

The following limits stand besides:

- The block has 168,930 synthesized cells against the 80,000 first
  planned; the plan (section 9.1) derives the outline from the
  synthesized netlist.
- The SRAM macros are abstract views with typical-only Liberty, so their
  timing is derated by 10% and their power is an estimate (section 7.3).
- The TAP has no boundary-scan register and no ``EXTEST`` or
  ``SAMPLE/PRELOAD``, both instances return the same IDCODE, and its
  manufacturer field is 0x000 (section 6).
- The internal hold margin (+3.1 ps at FF in signoff-9) is within the
  4 to 6 ps that flat timing can take (section 8).
- Port timing (section 8) was measured in ``func`` only, and IR drop at
  TT only. On route-18 the own run and sign-off differed by 54 ps on the
  worst output setup, which has not been analysed.
- No capture pattern has been simulated on the netlist, and no fault
  coverage has been computed.
