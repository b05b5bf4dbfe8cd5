.. ==========================================================================
.. interface.rst: ports, records, registers and TAP of ctv
.. ==========================================================================

=====================================
Checksum tree verifier: interface
=====================================

1 Overview
==========

The block passes a 128-bit AXI4-Stream from its west edge to its east edge
and, while verification is enabled, hashes every extent of the stream with
keyed BLAKE3. Extent hashes are the leaves of a binary checksum tree whose
stored node hashes are read over a 256-bit AXI4 read master. Every computed
node is compared with its stored copy, and each difference is reported as a
verdict record on a 128-bit valid/ready port. Update records mark extents
that are being rewritten, so that no stale hash is judged. An APB3 slave on
its own clock holds the configuration and the counters, and an IEEE 1149.1
TAP starts memory BIST and reads its result.

All multi-byte fields are little-endian: byte ``i`` of a bus is bits
``8i+7:8i``. A 32-bit word ``w`` of a hash or a message block is bits
``32w+31:32w``.

2 Ports
=======

The next table lists every port. Directions are seen from the block.

=====  =========================  =====  =========  ==========================================
Edge   Port                       Dir    Width      Clock and use
=====  =========================  =====  =========  ==========================================
West   ``s_axis_tdata``           in     128        ``core_clk``, stream beat
West   ``s_axis_tuser``           in     32         ``core_clk``, extent ID (first beat)
West   ``s_axis_tlast``           in     1          ``core_clk``, last beat of the extent
West   ``s_axis_tvalid``          in     1          ``core_clk``
West   ``s_axis_tready``          out    1          ``core_clk``
East   ``m_axis_tdata``           out    128        ``core_clk``, the same beat
East   ``m_axis_tuser``           out    32         ``core_clk``
East   ``m_axis_tlast``           out    1          ``core_clk``
East   ``m_axis_tvalid``          out    1          ``core_clk``
East   ``m_axis_tready``          in     1          ``core_clk``
North  ``upd_valid``              in     1          ``core_clk``, update record
North  ``upd_ready``              out    1          ``core_clk``
North  ``upd_data``               in     128        ``core_clk``
North  ``upd_ack``                out    1          ``core_clk``, one-cycle acknowledge
North  ``upd_ack_tag``            out    8          ``core_clk``
North  ``upd_ack_refused``        out    1          ``core_clk``, with ``upd_ack``
North  ``vrd_valid``              out    1          ``core_clk``, verdict beat
North  ``vrd_ready``              in     1          ``core_clk``
North  ``vrd_data``               out    128        ``core_clk``
North  ``vrd_last``               out    1          ``core_clk``, second beat of a record
North  ``m_axi_arvalid``          out    1          ``core_clk``, fill address
North  ``m_axi_arready``          in     1          ``core_clk``
North  ``m_axi_araddr``           out    40         ``core_clk``
North  ``m_axi_arid``             out    4          ``core_clk``
North  ``m_axi_arlen``            out    8          ``core_clk``, always 0
North  ``m_axi_arsize``           out    3          ``core_clk``, always 5 (32 bytes)
North  ``m_axi_arburst``          out    2          ``core_clk``, always 1 (INCR)
North  ``m_axi_arcache``          out    4          ``core_clk``, always 4'b0011
North  ``m_axi_arprot``           out    3          ``core_clk``, always 3'b000
North  ``m_axi_rvalid``           in     1          ``core_clk``, fill data
North  ``m_axi_rready``           out    1          ``core_clk``
North  ``m_axi_rdata``            in     256        ``core_clk``
North  ``m_axi_rid``              in     4          ``core_clk``
North  ``m_axi_rresp``            in     2          ``core_clk``
North  ``m_axi_rlast``            in     1          ``core_clk``
South  ``apb_paddr``              in     12         ``pclk``
South  ``apb_psel``               in     1          ``pclk``
South  ``apb_penable``            in     1          ``pclk``
South  ``apb_pwrite``             in     1          ``pclk``
South  ``apb_pwdata``             in     32         ``pclk``
South  ``apb_prdata``             out    32         ``pclk``
South  ``apb_pready``             out    1          ``pclk``
South  ``apb_pslverr``            out    1          ``pclk``
South  ``core_clk``               in     1          1.05 GHz
South  ``core_rst_n``             in     1          asynchronous, active low
South  ``pclk``                   in     1          100 MHz
South  ``presetn``                in     1          asynchronous, active low
South  ``tck``                    in     1          50 MHz
South  ``trst_n``                 in     1          asynchronous, active low
South  ``tms``                    in     1          ``tck``, sampled on the rising edge
South  ``tdi``                    in     1          ``tck``, sampled on the rising edge
South  ``tdo``                    out    1          ``tck``, changes on the falling edge
South  ``tdo_en``                 out    1          ``tck``, high in Shift-IR and Shift-DR
South  ``test_mode``              in     1          static, 1 in scan test
South  ``scan_en``                in     1          scan shift enable
South  ``scan_in``                in     16         chain inputs
South  ``scan_out``               out    16         chain outputs, 0 while ``test_mode`` is 0
=====  =========================  =====  =========  ==========================================

3 Stream
========

3.1 Passthrough
---------------

Every beat accepted on the west port (``s_axis_tvalid`` and
``s_axis_tready`` high at a rising edge of ``core_clk``) leaves on the east
port unchanged and in order. Data, user and last travel together. The path
is four two-entry skid stages with registered ready, so an accepted beat is
presented on ``m_axis_*`` exactly 4 cycles after its acceptance when the
east side is ready. Back-pressure reaches the west port within 4 cycles and
never loses or duplicates a beat. ``m_axis_tvalid`` never depends
combinationally on ``m_axis_tready``.

3.2 Extents
-----------

An extent is the run of beats from the first beat after a ``tlast`` (or
after reset) up to and including the next beat with ``s_axis_tlast`` high.
Its ID is ``s_axis_tuser`` of its first beat. Its length is a whole number
of 16-byte beats, from 1 to 4,096 beats (16 B to 64 KiB); a longer extent
is cut after 4,096 beats as if ``tlast`` had been set, and counted in
``ERRORS.LONG``.

The extent is hashed only when all of the next conditions hold at its first
beat. Otherwise it passes through unhashed and the named counter counts it.

===================================================  ===================
Condition                                            Counter if false
===================================================  ===================
``CTRL.VERIFY`` is 1 and a pass is open              (not counted)
ID is below ``2^DEPTH``                              ``ERRORS.RANGE``
ID is above the previous hashed ID of this pass      ``ERRORS.ORDER``
===================================================  ===================

3.3 Ready
---------

``s_axis_tready`` is high when the first passthrough stage can take a beat
and, while the current extent is being hashed, its current 1 KiB chunk has
a staging buffer in some hash lane. A new chunk needs a free buffer and a
free entry in the scoreboard's chunk-merge table before its first beat is
accepted, and the first beat of a hashed extent also needs an entry of the
scoreboard's 32-entry tree table, which it reserves for the extent's leaf.
``s_axis_tready`` can therefore be low while a buffer is free. It is low
during core reset, during every cache sweep (after reset, after MBIST and
for a new tree), and while MBIST runs. While a ``PASS_START`` waits
(section 8) it is low at the first beat of an extent.

4 Hash definition
=================

4.1 Extent hash
---------------

The extent hash is the 256-bit keyed BLAKE3 hash (flag ``KEYED_HASH``) of the
extent's bytes, with the 32-byte key of registers ``KEY0`` to ``KEY7``. The
extent is cut into 1 KiB chunks of 64-byte blocks. The last block of an
extent may be shorter (16, 32 or 48 bytes) and is padded with zeros, with
its true length as the block length. Chunk chaining values merge in BLAKE3's
left-balanced tree with the ``PARENT`` flag, and the last compression of the
extent carries ``ROOT``. Every compression starts from the key as its
chaining value, except the second and later blocks of a chunk.

4.2 Checksum tree
-----------------

The tree has ``2^D`` leaves, where ``D`` is ``GEOMETRY.DEPTH`` (0 to 24).
Node 1 is the root, node ``n`` has children ``2n`` and ``2n+1``, and the
leaf of extent ``e`` is node ``2^D + e``. A node at level ``L`` (leaves are
level 0) with index ``i`` is node ``2^(D-L) + i`` and covers the extents
``i * 2^L`` to ``(i+1) * 2^L - 1``.

A parent hash is the keyed BLAKE3 hash of the 64 bytes
``left || right`` (the left child's hash in bytes 0 to 31), which is one
compression with counter 0, block length 64 and flags
``CHUNK_START | CHUNK_END | ROOT | KEYED_HASH``.

The stored hash of node ``n`` is the 32 bytes at
``NODE_BASE + 32 * n``.

4.3 Pass
--------

A pass starts when software writes ``CTRL.PASS_START`` and ends when it
writes ``CTRL.PASS_END``. Within a pass, hashed extents must arrive in
ascending ID order (section 3.2). The pass number ``PASS_ID`` counts up by
one at every start, from 0 after core reset, and is carried in every
verdict.

5 Comparison and verdicts
=========================

5.1 Which nodes are compared
----------------------------

Every computed tree node is compared with its stored copy, unless it is
STALE. A parent is computed once both children are computed and compared
and no open update lies under it. A node whose sibling can no longer arrive
in the pass is compared and retires without a parent. That is the case once
no extent of the sibling's range is still being hashed, and either an
extent above the sibling's range has started or the pass has ended. Because
extents finish hashing out of order, a started extent counts as being
hashed until its leaf has been computed. The root (node 1) is compared and
retires.

5.2 Verdict kinds
-----------------

The next table gives the verdict kinds. Passing nodes give no verdict.

=====  ===============  ==========================================================
Code   Kind             When
=====  ===============  ==========================================================
1      ``MISMATCH``     a leaf (level 0) differs from its stored hash
2      ``TREE_FAULT``   a parent differs from its stored hash, both children passed
3      ``STALE``        a node becomes STALE on its own (section 6.3)
4      ``FILL_ERROR``   the fill of a node's stored hash returned ``RRESP`` not OKAY
=====  ===============  ==========================================================

A parent that differs while a child failed (``MISMATCH``, ``TREE_FAULT`` or
``FILL_ERROR`` below it) gives no verdict, so each failing extent gives
exactly one ``MISMATCH`` or ``TREE_FAULT`` verdict. A ``FILL_ERROR`` is
reported whatever its children gave. A node whose fill failed counts as
failed for its parent.

5.3 Verdict record
------------------

A record is 256 bits, sent as two beats on ``vrd_data``, low half first,
with ``vrd_last`` high on the second beat. ``vrd_valid`` stays high between
the two beats once the first is accepted.

=========  ========  ====================================================
Beat       Bits      Field
=========  ========  ====================================================
0          3:0       kind (section 5.2)
0          7:4       0
0          12:8      level ``L`` of the node
0          15:13     0
0          39:16     first extent of the node, ``i * 2^L``
0          63:40     0
0          88:64     node number ``n``
0          95:89     0
0          111:96    ``PASS_ID`` (low 16 bits)
0          127:112   0
1          127:0     computed hash bits 127:0 (0 for ``FILL_ERROR``)
=========  ========  ====================================================

``PASS_ID`` is the pass number when the record is formed. A node of a pass
that a ``PASS_START`` ended can be compared after the new pass has begun, so
software that ties each verdict to its pass writes ``PASS_END`` and waits
for ``STATUS.DRAINED`` before it writes ``PASS_START``.

The verdict queue holds 64 records. When it is full, a new verdict is
dropped and counted in ``VRD_DROPPED``. Verdicts leave in the order in which
their comparisons finished, which is not the extent order.

6 Updates
=========

6.1 Update record
-----------------

A record is accepted when ``upd_valid`` and ``upd_ready`` are high at a
rising edge of ``core_clk``.

========  ===================================================
Bits      Field
========  ===================================================
1:0       opcode: 1 ``MARK``, 2 ``CLEAR``; 0 and 3 are ignored
7:2       0
15:8      tag, returned on ``upd_ack_tag``
31:16     0
55:32     extent ``e``
127:56    0
========  ===================================================

6.2 Acknowledge
---------------

Every accepted record, ignored opcodes included, is acknowledged by a
one-cycle pulse on ``upd_ack`` with its tag on ``upd_ack_tag``, in
acceptance order. ``upd_ack_refused`` is high with the acknowledge of a
refused ``MARK`` (section 6.3) and low with every other acknowledge.
Without contention, that is, with the input queue empty and, for a
``CLEAR``, a walk slot free, the acknowledge comes at most 5 cycles after
acceptance. Each record ahead of it in the queue adds 2 cycles. The
acknowledge means that the open-update table and every scoreboard entry
hold the change.

6.3 Rules
---------

Records are taken in order through a two-record input queue, and
``upd_ready`` is high while the queue has room. A record leaves the queue
when the table takes it, three cycles before its acknowledge. ``upd_ready`` does not
depend on the open-update table, so a ``CLEAR`` is always taken while the
table is full.

- A ``MARK(e)`` that finds all 8 rows taken, with ``e`` in none of them, is
  refused. It changes nothing, and its acknowledge has
  ``upd_ack_refused`` high. The updater must not start rewriting ``e``
  before a ``MARK(e)`` is acknowledged without refusal, and sends it again
  after one of its ``CLEAR`` records.

- ``MARK(e)`` enters ``e`` in the 8-row open-update table. A second
  ``MARK`` of an open extent changes nothing, except during the ``CLEAR``
  walk of ``e`` (below).
- ``CLEAR(e)`` frees the row of ``e`` and starts a walk, in one of two walk
  slots, that invalidates every cached node on the path from ``e``'s leaf to
  the root. ``e`` stays open until that walk ends. A ``CLEAR`` waits in the
  input register (``upd_ready`` low) only while both walk slots are busy.
  ``CLEAR`` of an extent that is not open walks the path as well. The
  walk writes the ``D`` + 1 sets of the path, one in each cycle in which no
  fill install uses the tag port, and can end after the ``CLEAR``'s
  acknowledge.
- A ``MARK(e)`` accepted during the walk of ``e`` takes a row again, so
  ``e`` stays open after the walk ends.
- An extent is open while it holds a row or a walk slot. While ``e`` is
  open, no cached node that covers ``e`` hits, no fill for such a node is
  installed, and no parent that covers ``e`` is computed.
- A fill that is outstanding (from its lookup's tag read until it is
  installed or dropped) when a ``MARK`` or ``CLEAR`` covering its node is accepted is
  never installed.
- An extent hashed while it is open, or marked after its hashing began in
  the current pass, is STALE. Its hashing begins when the west port
  accepts the first beat of each of its chunks, so an extent that was open
  at that beat is STALE even when it leaves staging after the ``CLEAR``
  walk has ended. STALE passes to every ancestor in the pass. A
  STALE node is never compared and never reported as ``MISMATCH``. A node
  that was compared before it became STALE keeps its result and gives no
  ``STALE`` verdict, but still passes STALE to its ancestors.
- Every hashed extent holds an entry of the 32-entry tree table from its
  first beat, so its leaf always finds room. In a pass without updates at
  most ``D`` entries wait for a sibling whose extents have not started (one
  at each level), so the table never fills and every node is compared.
  When the table is full, its oldest STALE entry retires, together with
  every entry on its path, so the stream does not wait on an open update.
  A clean entry never retires early. An entry whose extent or parent job is
  still in a hash lane keeps its place until the lane returns its result,
  and then retires as STALE without a comparison.
- A node that became STALE by a ``MARK``, by being hashed while open, or by
  a forced retirement gives one ``STALE`` verdict. A node that is STALE only
  because a child was STALE gives none.
- When a pass ends, a node whose sibling is still being hashed waits for
  it, and every other node retires after its comparison. Nodes never pair
  with nodes of the next pass.

6.4 Cache port order
--------------------

Each cache bank has one tag port. When several requests meet on it in one
cycle, a fill install goes first, then a ``CLEAR`` walk write, then a
lookup. The walk writes each set on the path invalid without reading its
tag, so a set that holds another node is invalidated too. A lookup decides
hit, miss or retry against the open-update table in its tag read cycle, and
a covered lookup is retried by the scoreboard without a fill.

7 Fills
=======

A lookup that misses the cache, for a node that no open update covers,
issues one AXI4 read of 32 bytes at ``NODE_BASE + 32 * n``: ``ARLEN`` 0,
``ARSIZE`` 5, ``ARBURST`` INCR. Up to four fills are outstanding, with IDs 0
to 3, and their data may return in any order. ``m_axi_rready`` is high
except during core reset, MBIST and the initialization sweep, when no fill
can be outstanding. A response with ``RRESP`` other than OKAY
gives a ``FILL_ERROR`` verdict for that node and is not installed.

The cache is direct-mapped: node ``n`` lies in bank ``n[1:0]``, set
``n[9:2]``, with tag ``n[24:10]``.

8 Registers
===========

The APB3 slave has 32-bit registers at word addresses. A read or write of
an unlisted address completes with ``PSLVERR``. An address with bits 1:0
not 0 completes with ``PSLVERR``. Bits that no field names read 0 and
ignore writes. A write to a read-only register changes nothing and
completes without ``PSLVERR``. Writes to ``GEOMETRY``,
``NODE_BASE_*`` and ``KEY*`` while ``CTRL.VERIFY`` is 1 are ignored and
complete with ``PSLVERR``. Counter reads take several ``pclk`` cycles
(``PREADY`` low) because the value is fetched from the core domain with a
handshake. While the core domain is in reset a counter read completes with
``PSLVERR`` and data 0.

========  ================  ====  ===========================================
Address   Name              Acc   Fields
========  ================  ====  ===========================================
0x000     ``ID``            R     0x43545601
0x004     ``CTRL``          RW    0 ``VERIFY``; 1 ``PASS_START`` (W1, reads 0);
                                  2 ``PASS_END`` (W1, reads 0);
                                  3 ``COUNT_CLEAR`` (W1, reads 0)
0x008     ``STATUS``        R     0 ``PASS_OPEN``; 1 ``DRAINED``;
                                  2 ``MBIST_BUSY``; 3 ``CORE_RESET``;
                                  4 ``INIT_BUSY``
0x00C     ``GEOMETRY``      RW    4:0 ``DEPTH`` (0 to 24; a larger value is
                                  stored and read as 24)
0x010     ``NODE_BASE_LO``  RW    31:5 address bits 31:5 (bits 4:0 read 0)
0x014     ``NODE_BASE_HI``  RW    7:0 address bits 39:32
0x020     ``KEY0``          RW    key bytes 3:0
...       ...               ...   ...
0x03C     ``KEY7``          RW    key bytes 31:28
0x040     ``PASS_ID``       R     pass number (counter read)
0x044     ``EXTENTS``       R     extents taken for hashing, counted at their
                                  first beat (counter read)
0x048     ``MISMATCHES``    R     ``MISMATCH`` verdicts (counter read)
0x04C     ``TREE_FAULTS``   R     ``TREE_FAULT`` verdicts (counter read)
0x050     ``STALES``        R     ``STALE`` verdicts (counter read)
0x054     ``FILL_ERRORS``   R     ``FILL_ERROR`` verdicts (counter read)
0x058     ``VRD_DROPPED``   R     verdicts dropped (counter read)
0x05C     ``ERRORS``        R     7:0 ``ORDER``; 15:8 ``RANGE``; 23:16 ``LONG``
                                  (counter read, each saturates)
========  ================  ====  ===========================================

Counters are 32 bits, saturate, and clear on core reset and on
``CTRL.COUNT_CLEAR``. ``COUNT_CLEAR`` leaves ``PASS_ID``. Each verdict
counter counts verdicts generated, dropped ones included.

``CTRL.VERIFY``, ``PASS_START``, ``PASS_END`` and ``COUNT_CLEAR`` reach the
core domain through synchronizers, within 4 ``core_clk`` cycles plus 2
``pclk`` cycles. ``PASS_START`` opens a pass whatever ``VERIFY`` holds, and
in one write with ``PASS_END`` acts as ``PASS_START`` alone. ``PASS_START``
while a pass is open ends that pass and opens the new one a core cycle
later, so an extent whose first beat comes in between is not hashed.
Clearing ``VERIFY`` ends an open pass. ``STATUS.DRAINED`` is 1 when no
extent is being hashed, every lane, the scoreboard and the fill engine are
idle, and the verdict queue is empty. A node that waits for a sibling in an
open pass keeps ``DRAINED`` at 0 until the pass ends. ``STATUS`` shows a
change in the core within one ``core_clk`` and three ``pclk`` cycles.

The core works with its own copy of ``GEOMETRY``, ``NODE_BASE`` and
``KEY``, which each ``PASS_START`` takes and which ``presetn`` leaves. A
write to these registers while a ``CTRL`` command is still passing to the
core waits for it (``PREADY`` low). A ``PASS_START`` that brings new values
opens its pass only once ``STATUS.DRAINED`` is 1, so the work of earlier
passes finishes with the values it began with. A new ``GEOMETRY`` or
``NODE_BASE`` then also empties the node cache, which takes 256 cycles
with ``STATUS.INIT_BUSY`` at 1 and the ports closed as in the sweep after
reset. A ``PASS_START`` also waits while nodes of the pass that ended eight
pass ends earlier are still held, because the core tells passes apart by
an epoch number of three bits. Until the pass opens, the west port takes no
first beat of an extent, and a ``PASS_END`` or a clearing of ``VERIFY``
cancels the start.

9 Test access port
==================

9.1 Controller and instructions
-------------------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary-scan register and no ``EXTEST`` or
``SAMPLE/PRELOAD`` instruction. Serial data enters on ``tdi`` at rising
edges of ``tck`` and leaves on ``tdo``, which changes on falling edges.
Bit 0 of the selected register is shifted out first. ``tdo_en`` is set at
the falling edge of ``tck`` in Shift-IR and Shift-DR and cleared at the
first falling edge after either state is left.

The controller enters Test-Logic-Reset as soon as ``trst_n`` falls, even
with ``tck`` stopped, and after five rising edges of ``tck`` with ``tms``
high. Test-Logic-Reset selects ``IDCODE`` and clears the MBIST control
register. The reset itself is specified in section 11.

The next table lists the instructions. Every code that is not listed
selects ``BYPASS``.

=======  ==================  ======  =============================================
Code     Instruction         Length  Data register
=======  ==================  ======  =============================================
0001     ``IDCODE``          32      device identification (section 9.3)
1000     ``MBIST_CTRL``      2       MBIST control, read and write (section 9.4)
1001     ``MBIST_STATUS``    32      MBIST status, read-only (section 9.4)
1111     ``BYPASS``          1       bypass
=======  ==================  ======  =============================================

The instruction register captures 0001 in Capture-IR and takes the shifted
code at Update-IR.

9.2 Data registers
------------------

All data registers share one shift stage, which enters ``tdi`` at the top
bit of the selected length. The shift stages of the instruction and data
registers are set to 0001 and 0 while the synchronized ``trst_n`` is low.
The next table gives the capture and update behaviour of each register.

================  ======  ======================  ==========================  ===================
Register          Length  Capture-DR loads        Update-DR                   After ``trst_n``
================  ======  ======================  ==========================  ===================
``IDCODE``        32      0x1C7B0001              no effect                   constant
``BYPASS``        1       0                       no effect                   0
``MBIST_CTRL``    2       the register's value    loads bits 1:0              0
``MBIST_STATUS``  32      the latest status word  no effect                   0 (section 9.4)
================  ======  ======================  ==========================  ===================

9.3 IDCODE
----------

The identification value is the parameter ``IDCODE`` of ``tap``, which
``ctv`` does not override, so every instance of the hardened block returns
0x1C7B0001. Bit 0 is forced to 1 whatever the parameter holds. The next
table gives its fields.

=======  ===================  ==========
Bits     Field                Value
=======  ===================  ==========
31:28    version              0x1
27:12    part number          0xC7B0
11:1     manufacturer         0x000
0        fixed                1
=======  ===================  ==========

9.4 MBIST control and status
----------------------------

The next table gives the bits of ``MBIST_CTRL``. Both act on their change
from 0 to 1 as seen in the core domain, so a bit must be written 0 before
it can act again.

======  ===========  =====================================================
Bit     Name         Action
======  ===========  =====================================================
0       ``START``    requests one March C- run on all 21 macros
1       ``ABORT``    stops the run in progress
======  ===========  =====================================================

A ``START`` request starts a run only while ``CTRL.VERIFY`` is 0, the block
is drained (``STATUS.DRAINED``) and no run is in progress. Otherwise it is
refused and changes nothing but ``REFUSED``. An ``ABORT`` outside a run is
ignored. After an abort the macros hold no defined data. A ``START`` level
left at 1 across a core reset starts no run, and clearing ``MBIST_CTRL``
in Test-Logic-Reset does not stop a run. While a run is in progress,
``s_axis_tready`` and ``upd_ready`` are low, no fill is issued and no
verdict leaves, as during the initialization sweep. After every run, ended
or aborted, all 1,024 cache tag words are written invalid before the first
lookup. A run leaves the open-update table as it is.

The next table gives the fields of ``MBIST_STATUS``.

=======  ===============  ===========================================================
Bits     Field            Meaning
=======  ===============  ===========================================================
0        ``DONE``         the last run ended without an abort
1        ``FAIL``         the last run found a read that differed from the background
2        ``BUSY``         a run is in progress, from its start to the end of its drain
3        ``REFUSED``      the last ``START`` request was refused
8:4      ``MACRO``        number of the first failing macro (section 10)
16:9     ``ADDRESS``      word address of that failing read (section 10)
31:17    reserved         0
=======  ===============  ===========================================================

An accepted ``START`` clears ``DONE``, ``FAIL``, ``MACRO``, ``ADDRESS`` and
``REFUSED``. ``FAIL``, ``MACRO`` and ``ADDRESS`` are set at the first cycle
in which any macro reads a word that differs from the expected background,
and hold until the next accepted ``START``. When several macros fail in
that cycle, ``MACRO`` is the lowest number among them. ``DONE`` is set when
the drain after the last March element ends, and an aborted run leaves it
at 0. A core reset clears every field.

The status word reaches ``tck`` through a request and acknowledge
handshake, so a captured word shows the core state of up to six ``tck``
cycles earlier. It reads 0 after ``trst_n`` until the first handshake
completes.

10 Macro numbers
================

The next table numbers the macros for ``MBIST_STATUS`` and gives the
address bits that ``ADDRESS`` carries for each. Instance names are those of
the hardened netlist. Every macro steps through addresses 0 to 255, and the
verdict queue is read and written only at addresses below 64, so its
``ADDRESS`` bits 16:15 read 0.

======  ==============================================  =====================  =========  ==============
Number  Instance                                        Macro                  Words      ``ADDRESS``
======  ==============================================  =====================  =========  ==============
0       ``lane[0].u_lane.u_stage_lo.u_macro``           ``fakeram_256x64``     256        bits 16:9
1       ``lane[0].u_lane.u_stage_hi.u_macro``           ``fakeram_256x64``     256        bits 16:9
2       ``lane[1].u_lane.u_stage_lo.u_macro``           ``fakeram_256x64``     256        bits 16:9
3       ``lane[1].u_lane.u_stage_hi.u_macro``           ``fakeram_256x64``     256        bits 16:9
4       ``lane[2].u_lane.u_stage_lo.u_macro``           ``fakeram_256x64``     256        bits 16:9
5       ``lane[2].u_lane.u_stage_hi.u_macro``           ``fakeram_256x64``     256        bits 16:9
6       ``lane[3].u_lane.u_stage_lo.u_macro``           ``fakeram_256x64``     256        bits 16:9
7       ``lane[3].u_lane.u_stage_hi.u_macro``           ``fakeram_256x64``     256        bits 16:9
8       ``u_node_cache.bank[0].u_tag.u_macro``          ``fakeram_256x64``     256        bits 16:9
9       ``u_node_cache.bank[1].u_tag.u_macro``          ``fakeram_256x64``     256        bits 16:9
10      ``u_node_cache.bank[2].u_tag.u_macro``          ``fakeram_256x64``     256        bits 16:9
11      ``u_node_cache.bank[3].u_tag.u_macro``          ``fakeram_256x64``     256        bits 16:9
12      ``u_node_cache.bank[0].u_data_lo.u_macro``      ``fakeram_256x128``    256        bits 16:9
13      ``u_node_cache.bank[0].u_data_hi.u_macro``      ``fakeram_256x128``    256        bits 16:9
14      ``u_node_cache.bank[1].u_data_lo.u_macro``      ``fakeram_256x128``    256        bits 16:9
15      ``u_node_cache.bank[1].u_data_hi.u_macro``      ``fakeram_256x128``    256        bits 16:9
16      ``u_node_cache.bank[2].u_data_lo.u_macro``      ``fakeram_256x128``    256        bits 16:9
17      ``u_node_cache.bank[2].u_data_hi.u_macro``      ``fakeram_256x128``    256        bits 16:9
18      ``u_node_cache.bank[3].u_data_lo.u_macro``      ``fakeram_256x128``    256        bits 16:9
19      ``u_node_cache.bank[3].u_data_hi.u_macro``      ``fakeram_256x128``    256        bits 16:9
20      ``u_localizer.u_queue.u_macro``                 ``fakeram7_64x256``    64         bits 14:9
======  ==============================================  =====================  =========  ==============

The lane staging macros hold the low and high halves of a lane's staged
words, the tag macros the tags and state of one cache bank, the data macros
the low and high halves of that bank's node hashes, and the verdict queue
the verdict records.

11 Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, except for the TAP controller, the
instruction register, the MBIST control register and the ``tdo_en`` flop.
These are cleared and released directly by ``trst_n``, so the TAP follows
``tms`` from the first rising edge of ``tck`` after ``trst_n`` rises.
``tms`` must be high at that release (IEEE 1149.1), and in Test-Logic-Reset
with ``tms`` high all four hold their values, so the unsynchronized release
is safe.

==============  ================================================  ====================
Reset           Clears                                            Minimum low time
==============  ================================================  ====================
``core_rst_n``  stream pipe, lanes, scoreboard, cache state,      40 ``core_clk``
                fill engine, localizer, MBIST, core counters      cycles and 3
                                                                  ``pclk`` cycles
``presetn``     APB registers (``VERIFY`` 0, key and geometry     4 ``pclk`` cycles
                0), the APB side of every crossing
``trst_n``      TAP controller, instruction register, MBIST       2 ``tck`` cycles,
                control register and ``tdo_en`` (asynchronously)  or any length with
                                                                  ``tck`` stopped
==============  ================================================  ====================

A reset of one domain alone has these effects on the others.

- ``core_rst_n`` alone drops every beat in the stream pipe and every
  extent, update and verdict in flight. ``s_axis_tready``, ``upd_ready``,
  ``vrd_valid`` and ``m_axi_arvalid`` are 0 from the first edge of the reset
  until the initialization sweep ends, and ``m_axi_rready`` is 0 during the
  reset. The read fabric must share ``core_rst_n``, because AXI4 resets
  both sides of an interface together and a response to a read issued
  before the reset cannot be told from a new fill with the same ID. The
  APB side keeps its registers, and
  ``STATUS.CORE_RESET`` is 1 while the core is in reset.
- ``presetn`` alone clears ``VERIFY``, which ends the open pass in the core
  domain. Extents already being hashed finish and are compared, with the
  core's copy of the configuration, which ``presetn`` leaves (section 8). A counter
  read in flight is abandoned.
- ``trst_n`` alone clears the MBIST control register. A run in progress
  goes on to its end, and its status can be read once the TAP has left
  reset. A start needs a new write of ``START`` after the reset.
