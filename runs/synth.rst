.. ==========================================================================
.. synth.rst: first full synthesis and the lane count
.. ==========================================================================

==================================
First synthesis and the lane count
==================================

1 Result
========

The first synthesis of the whole RTL (run ``synth-1``, commit ``5373790``)
gave 215,011 cells and 53,566 registers against a plan of about 80,000
instances and 40,000 flops. The registers by unit were as follows.

==================  =========
Unit                Registers
==================  =========
``u_scoreboard``    20,343
``lane[0..3]``      4 x 6,836
``u_node_cache``    2,323
``u_passthrough``   1,300
``u_localizer``     762
``u_ingress``       744
``u_apb_regs``      668
other               519
==================  =========

Unit synthesis with inferred clock gates gave about 78,700 cells for the
scoreboard and 19,600 for one hash lane (12,000 planned). The scoreboard
read its 56 stored hashes through five 24- and 32-way 256-bit multiplexers
and wrote each entry from several sources. It was rebuilt with one read
port per table and a single write source per entry behind a clock gate,
which took it to 50,447 cells with the same function (commit ``42d8fb6``).
Its 56 x 256 hash bits are function and stay, so it keeps about 19,600
flops.

2 Lane count
============

``LANES`` stays at 4. Only four lanes give the 21 macros of the plan and
the full 16 bytes per cycle: the workload run measures 16.00 bytes per
cycle with four lanes, and three lanes have 3/14 = 0.214 compressions per
cycle against the 0.27 that the stream needs. The block is therefore about
twice its planned size (166,699 cells in ``place-4``), mostly in the four
lanes (about 80,000 cells) and the scoreboard (about 55,000). No function
was cut to reach the plan's figure.

3 Consequence
=============

The limits allow 1.5 x 160,000 synthesized cells, so the size check holds,
but a whole sign-off run of ASAP7 fits this machine's memory only up to
about 110,000 cells. A whole sign-off run is at risk until
the lanes or the scoreboard shrink. The likely candidates are the lanes'
three-block queues (3,072 flops a lane) and the scoreboard's separate
chunk-merge table.
