.. ==========================================================================
.. runs.rst: table of the ctv runs
.. ==========================================================================

==========
ctv runs
==========

The next table lists every run that decided something. All runs are at full
size (``LANES`` = 4, 21 macros) with 5% derates. The placement runs are at
the SS corner with ideal clocks and the ``func`` constraints; from route-1
on, the flow repairs at SS and FF with the layout constraints
(``constraints/ctv_layout.sdc``), and WNS is the global-route figure at
SS, except for route-5, route-6, route-8, route-13 and route-14, whose figures are those of
their ECO or reroute stage on extracted wires. Hold is the worst at either corner. Overflow is the count of gcell
edges short of tracks after the first global route, and DRC the router's
violations left at the end of the detailed route.

==========  =======  ============  ========  ===========  =========  ========  =====  ============  ==============
Run         Commit   Stage         WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Cells         Record
==========  =======  ============  ========  ===========  =========  ========  =====  ============  ==============
synth-1     5373790  synthesis     n/a       n/a          n/a        n/a       n/a    215,011       ``synth.rst``
place-1     1e11ed1  placement     -724.2    -323,458     +30.0      n/a       n/a    165,288       ``place.rst``
place-2     cd6c5e4  placement     -75.7     -3,295       +39.7      n/a       n/a    167,355       ``place.rst``
place-3     413b056  placement     -6.2      -11.5        +12.8      n/a       n/a    164,494       ``place.rst``
place-4     635979a  placement     -11.4     -27.3        +34.2      n/a       n/a    166,699       ``place.rst``
route-1     lost     global route  -371.2    -19,599      +10.8      0         1,615  167,762       ``route.rst``
route-2     lost     global route  n/a       n/a          n/a        0         n/a    173,120       ``route.rst``
route-3     lost     global route  -443.4    -8,223       +10.0      0         4,414  173,120       ``route.rst``
route-4     lost     global route  -141.1    -912         +6.8       0         59     173,120       ``route.rst``
route-5     lost     ECO           +3.4      0.0          +3.9       0         1      173,120       ``route.rst``
route-6     0185e88  ECO           +4.1      0.0          +2.6       0         0      173,120       ``route.rst``
route-7     6df0175  detailed      -225.9    n/a          n/a        0         340    173,120       ``route.rst``
route-8     ebe6d2c  ECO           +3.0      0.0          +3.8       0         0      173,120       ``route.rst``
route-9     35d457d  global route  -48.8     n/a          +7.2       0         44     173,120       ``route.rst``
route-10    35d457d  global route  -154.8    n/a          +7.3       0         45     173,120       ``route.rst``
route-11    35d457d  global route  -94.8     n/a          +5.6       0         2,106  173,120       ``route.rst``
route-12    932824c  clock         +0.6      n/a          n/a        n/a       n/a    173,120       ``route.rst``
route-13    b9a705c  ECO           +3.0      0.0          +3.8       0         0      173,120       ``route.rst``
route-14    c7bcd23  reroute       +2.9      0.0          +3.8       0         0      173,120       ``route.rst``
clock-1     2dece87  clock         +2.5      n/a          n/a        n/a       n/a    173,120       ``route.rst``
clock-2     2dece87  clock         +2.5      n/a          n/a        n/a       n/a    173,120       ``route.rst``
clock-3     2dece87  clock         +2.0      n/a          n/a        n/a       n/a    173,120       ``route.rst``
clock-4     2dece87  clock         +5.3      n/a          n/a        n/a       n/a    173,120       ``route.rst``
clock-5     2dece87  clock         +5.8      n/a          n/a        n/a       n/a    173,120       ``route.rst``
route-15    ef69f30  final         +14.1     0.0          +3.5       0         3,397  173,120       ``route.rst``
route-16    eac09f6  final         +24.5     0.0          -0.7       0         0      173,120       ``route.rst``
route-17    47dc14d  final         -8.8      n/a          +7.6       0         0      173,120       ``route.rst``
clock-6     fe327f7  clock         +3.8      n/a          n/a        n/a       n/a    173,120       ``route.rst``
clock-7     fe327f7  clock         +4.3      n/a          n/a        n/a       n/a    173,120       ``route.rst``
route-18    fe327f7  final         +24.5     0.0          +3.0       0         0      173,120       ``route.rst``
route-18r   018e5f6  final         +24.5     0.0          +3.0       0         0      173,120       ``route.rst``
route-19    14dc89e  final         +12.6     0.0          +4.6       0         0      170,559       ``route.rst``
route-20    9b8b499  final         +17.5     0.0          +3.2       0         0      168,930       ``route.rst``
==========  =======  ============  ========  ===========  =========  ========  =====  ============  ==============

Cells are the synthesized netlist's, before the scan swap and repair. The
placed database of ``place-4`` holds 199,376 instances with taps and repair
buffers, 64% of the core after placement. Commits of place-1 and place-2
are the nearest commits; their working copies held the flow changes that
the named commit records. The commits of route-1 to route-5 did not reach
the repository (``route.rst``, section 5). route-7 stopped after its
detailed route, and its WNS is that of its global route. route-9 to
route-11 were made from working copies of ``35d457d`` with the changes
that ``runs/route.rst`` (sections 9 to 11) gives, and their DRC column is
the count after the ECO's clean-up route (route-9, route-10) or after the
detailed route (route-11). route-12 was stopped after its clock stage
(WNS by placement estimates). route-13's placement, tree and route are
route-8's byte for byte. route-18r is route-18 rebuilt from a clean checkout
with an empty build folder; its layout is route-18's byte for byte. route-19 is the
first layout of the mended RTL (``route.rst``, section 19), and route-20
the layout of the RTL that mends PF-8 and PF-9 (section 20). route-14 is route-13 with the slew net routed
again; its netlist is route-13's byte for byte. route-2's failure was
in its second global route; its first had no overflow. clock-1 to clock-5
are clock stages on route-14's placement, and clock-6 and clock-7 on
route-17's, with the tree settings of ``runs/route.rst`` (sections 15 and
18), WNS by placement estimates. From route-15
on, WNS and hold are the final stage's, on extracted wires with SS and FF
each timed in a session of its own, and DRC counts the router's markers in
the final database.

Whole sign-off runs (``signoff run signoff/ctv.toml``, every check, four
modes at SS, TT and FF), recorded in ``runs/signoff.rst``:

==========  ========  =======  ==========  ========================================
Run         Layout    Commit   Verdict     Misses
==========  ========  =======  ==========  ========================================
signoff-1   route-5   lost     none        stopped after 2 h 14 min; structure,
                                           crossings, ir, electrical and slack
                                           failed, mutants open
signoff-2   route-6   34c7a98  none        stopped unfinished; electrical (two
                                           unbuffered ports), slack (hold, -2.2 ps)
signoff-3   route-8   35d457d  none        stopped after 3 h 27 min; electrical
                                           (pending), slack (``scan_in``, -19.5 ps)
signoff-4   route-13  e902fc3  FAIL        clocks, sdc, constrained, exceptions:
                                           audit time-out (60 min); electrical
                                           open (pending slew pin)
signoff-5   route-13  08a4678  FAIL        clocks (clock-pin slew at TT, port
                                           skew at SS); electrical open (pending
                                           slew pin); 26 checks pass
signoff-6   route-18  7586a94  PASS        none; 28 checks pass, six have nothing
                                           to judge
signoff-7   route-18  93e4cd3  PASS        release run (``--release``), nothing
                                           open; 29 checks pass, figures equal
                                           the record of signoff-6
signoff-8   route-19  2be3f70  PASS        none; 28 checks pass, six have nothing
                                           to judge
signoff-9   route-20  d036953  PASS        none; 28 checks pass, six have nothing
                                           to judge
==========  ========  =======  ==========  ========================================
