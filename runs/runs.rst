.. ==========================================================================
.. runs.rst: table of the ctv runs
.. ==========================================================================

==========
ctv runs
==========

The next table lists every run that decided something. All runs are at full
size (``LANES`` = 4, 21 macros) at the SS corner with 5% derates and the
``func`` constraints. Placement slack is with ideal clocks and placement
parasitics. No run has reached the clock tree, so hold, overflow and DRC
columns hold only what a trial global route showed.

==========  =======  ===========  ========  ===========  =========  ========  =====  ============  ==============
Run         Commit   Stage        WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Cells         Record
==========  =======  ===========  ========  ===========  =========  ========  =====  ============  ==============
synth-1     5373790  synthesis    n/a       n/a          n/a        n/a       n/a    215,011       ``synth.rst``
place-1     1e11ed1  placement    -724.2    -323,458     +30.0      n/a       n/a    165,288       ``place.rst``
place-2     cd6c5e4  placement    -75.7     -3,295       +39.7      n/a       n/a    167,355       ``place.rst``
place-3     413b056  placement    -6.2      -11.5        +12.8      n/a       n/a    164,494       ``place.rst``
place-4     635979a  placement    -11.4     -27.3        +34.2      n/a       n/a    166,699       ``place.rst``
==========  =======  ===========  ========  ===========  =========  ========  =====  ============  ==============

Cells are the synthesized netlist's, before the scan swap and repair. The
placed database of ``place-4`` holds 199,376 instances with taps and repair
buffers, 64% of the core after placement. Commits of place-1 and place-2
are the nearest commits; their working copies held the flow changes that the
next commit records.
