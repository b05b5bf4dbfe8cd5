# ==========================================================================
# ctv_model.py: keyed BLAKE3, checksum tree and verdict reference
# ==========================================================================

from dataclasses import dataclass, field
from typing import NamedTuple

# --------------------------------------------------------------------------
# BLAKE3
# --------------------------------------------------------------------------

IV = (
    0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A,
    0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19,
)

PERMUTATION = (2, 6, 3, 10, 7, 0, 4, 13, 1, 11, 12, 5, 9, 14, 15, 8)

CHUNK_START = 1
CHUNK_END   = 2
PARENT      = 4
ROOT        = 8
KEYED_HASH  = 16

BLOCK_LEN = 64
CHUNK_LEN = 1024
MASK      = 0xFFFFFFFF


def _rotr(value, count):
    return ((value >> count) | (value << (32 - count))) & MASK


def _g(state, a, b, c, d, mx, my):
    state[a] = (state[a] + state[b] + mx) & MASK
    state[d] = _rotr(state[d] ^ state[a], 16)
    state[c] = (state[c] + state[d]) & MASK
    state[b] = _rotr(state[b] ^ state[c], 12)
    state[a] = (state[a] + state[b] + my) & MASK
    state[d] = _rotr(state[d] ^ state[a], 8)
    state[c] = (state[c] + state[d]) & MASK
    state[b] = _rotr(state[b] ^ state[c], 7)


def _round(state, m):
    _g(state, 0, 4, 8, 12, m[0], m[1])
    _g(state, 1, 5, 9, 13, m[2], m[3])
    _g(state, 2, 6, 10, 14, m[4], m[5])
    _g(state, 3, 7, 11, 15, m[6], m[7])
    _g(state, 0, 5, 10, 15, m[8], m[9])
    _g(state, 1, 6, 11, 12, m[10], m[11])
    _g(state, 2, 7, 8, 13, m[12], m[13])
    _g(state, 3, 4, 9, 14, m[14], m[15])


def compress(cv, block_words, counter, block_len, flags):
    """Return the 16 output words of one compression."""
    state = list(cv) + list(IV[:4]) + [
        counter & MASK, (counter >> 32) & MASK, block_len, flags,
    ]
    m = list(block_words)
    for round_index in range(7):
        _round(state, m)
        if round_index < 6:
            m = [m[i] for i in PERMUTATION]
    for i in range(8):
        state[i] ^= state[i + 8]
        state[i + 8] ^= cv[i]
    return state


def words(data):
    """Little-endian 32-bit words of a block, zero padded to 64 bytes."""
    data = data.ljust(BLOCK_LEN, b"\0")
    return [int.from_bytes(data[4 * i:4 * i + 4], "little") for i in range(16)]


def words_to_bytes(values):
    return b"".join(v.to_bytes(4, "little") for v in values)


def chunk_output(key_words, chunk, counter, flags):
    """Chaining value input, last block and its flags of one chunk.

    The last compression is returned unexecuted because it takes ROOT when the
    chunk is the whole input.
    """
    cv = list(key_words)
    blocks = [chunk[i:i + BLOCK_LEN] for i in range(0, max(len(chunk), 1), BLOCK_LEN)]
    for index, block in enumerate(blocks):
        block_flags = flags
        if index == 0:
            block_flags |= CHUNK_START
        if index == len(blocks) - 1:
            block_flags |= CHUNK_END
            return cv, words(block), counter, len(block), block_flags
        cv = compress(cv, words(block), counter, BLOCK_LEN, block_flags)[:8]
    raise AssertionError("chunk without blocks")


def chunk_cv(key, chunk, counter):
    """Chaining value of a non-root chunk (counter = chunk index)."""
    key_words = words(key)[:8]
    cv, block, counter, length, flags = chunk_output(key_words, chunk, counter, KEYED_HASH)
    return words_to_bytes(compress(cv, block, counter, length, flags)[:8])


def parent_cv(key, left, right, root=False):
    flags = KEYED_HASH | PARENT | (ROOT if root else 0)
    out = compress(words(key)[:8], words(left + right), 0, BLOCK_LEN, flags)
    return words_to_bytes(out[:8])


def blake3_keyed(key, data):
    """32-byte keyed BLAKE3 hash of data."""
    if len(key) != 32:
        raise ValueError("BLAKE3 key must be 32 bytes")
    key_words = words(key)[:8]
    chunks = [data[i:i + CHUNK_LEN] for i in range(0, max(len(data), 1), CHUNK_LEN)]

    # single chunk: the last block of the chunk is the root
    if len(chunks) == 1:
        cv, block, counter, length, flags = chunk_output(key_words, chunks[0], 0, KEYED_HASH)
        return words_to_bytes(compress(cv, block, counter, length, flags | ROOT)[:8])

    # chaining value stack: merge once per trailing zero of the chunk count
    stack = []
    for index, chunk in enumerate(chunks[:-1]):
        cv = chunk_cv(key, chunk, index)
        total = index + 1
        while total & 1 == 0:
            cv = parent_cv(key, stack.pop(), cv)
            total >>= 1
        stack.append(cv)

    # last chunk, then merge right to left, ROOT on the final parent
    cv = chunk_cv(key, chunks[-1], len(chunks) - 1)
    while len(stack) > 1:
        cv = parent_cv(key, stack.pop(), cv)
    return parent_cv(key, stack.pop(), cv, root=True)


# --------------------------------------------------------------------------
# Checksum tree
# --------------------------------------------------------------------------

BEAT_BYTES   = 16
MAX_EXTENT   = 4096 * BEAT_BYTES
MAX_DEPTH    = 24
OPEN_ROWS    = 8


def extent_hash(key, data):
    return blake3_keyed(key, data)


def parent_hash(key, left, right):
    """Tree parent: one compression with CHUNK_START, CHUNK_END and ROOT."""
    flags = KEYED_HASH | CHUNK_START | CHUNK_END | ROOT
    out = compress(words(key)[:8], words(left + right), 0, BLOCK_LEN, flags)
    return words_to_bytes(out[:8])


def leaf_node(depth, extent):
    return (1 << depth) + extent


def node_level(depth, node):
    return depth - (node.bit_length() - 1)


def node_first_extent(depth, node):
    level = node_level(depth, node)
    index = node - (1 << (depth - level))
    return index << level


def node_extents(depth, node):
    first = node_first_extent(depth, node)
    return range(first, first + (1 << node_level(depth, node)))


def covers(depth, node, extent):
    return extent in node_extents(depth, node)


def build_tree(key, depth, extents):
    """Stored tree of node -> hash for the given extent data.

    A parent is present when both of its children are.
    """
    tree = {leaf_node(depth, e): extent_hash(key, data) for e, data in extents.items()}
    for level in range(1, depth + 1):
        for node in range(1 << (depth - level), 1 << (depth - level + 1)):
            left, right = 2 * node, 2 * node + 1
            if left in tree and right in tree:
                tree[node] = parent_hash(key, tree[left], tree[right])
    return tree


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

MISMATCH   = 1
TREE_FAULT = 2
STALE      = 3
FILL_ERROR = 4


class Verdict(NamedTuple):
    kind: int
    level: int
    first: int
    node: int


@dataclass
class Extent:
    ident: int
    data: bytes
    during: tuple = ()


@dataclass
class Mark:
    extent: int
    tag: int = 0


@dataclass
class Clear:
    extent: int
    writes: dict = field(default_factory=dict)
    tag: int = 0


@dataclass
class Result:
    verdicts: set
    counters: dict
    computed: dict
    compared: set
    stale: set
    acks: list
    refused: list


COUNTERS = (
    "EXTENTS", "MISMATCHES", "TREE_FAULTS", "STALES", "FILL_ERRORS",
    "VRD_DROPPED", "ERRORS_ORDER", "ERRORS_RANGE", "ERRORS_LONG",
)


def encode_record(verdict, pass_id, computed):
    """Two 128-bit beats of a verdict record, low beat first."""
    low = (verdict.kind
           | verdict.level << 8
           | verdict.first << 16
           | verdict.node << 64
           | (pass_id & 0xFFFF) << 96)
    high = 0 if verdict.kind == FILL_ERROR else int.from_bytes(computed[:16], "little")
    return low, high


class _Pass:
    """One scrub pass in the order of its stream items and update records.

    Every node is compared as soon as it and its children are known, so an
    update record listed between two extents finds every earlier comparison
    finished. A record listed in Extent.during is accepted after that
    extent's first beat and before its hash is complete.
    """

    def __init__(self, key, depth, stored, fill_errors):
        if not 0 <= depth <= MAX_DEPTH:
            raise ValueError("depth must be 0 to 24")
        self.key = key
        self.depth = depth
        self.memory = dict(stored)
        self.fill_errors = set(fill_errors)
        self.open = set()
        self.hashed = set()
        self.pass_stale = set()
        self.last_id = None
        self.hashes = {}
        self.failed = {}
        self.stale_nodes = set()
        self.compared = set()
        self.verdicts = set()
        self.acks = []
        self.refused = []
        self.counters = dict.fromkeys(COUNTERS, 0)

    def verdict(self, kind, node):
        self.verdicts.add(Verdict(kind, node_level(self.depth, node),
                                  node_first_extent(self.depth, node), node))
        name = {MISMATCH: "MISMATCHES", TREE_FAULT: "TREE_FAULTS",
                STALE: "STALES", FILL_ERROR: "FILL_ERRORS"}[kind]
        self.counters[name] += 1

    def update(self, record):
        self.acks.append(record.tag)
        if isinstance(record, Mark):
            if record.extent not in self.open and len(self.open) >= OPEN_ROWS:
                self.refused.append(record.tag)
                return
            self.open.add(record.extent)
            if record.extent in self.hashed:
                self.pass_stale.add(record.extent)
        elif isinstance(record, Clear):
            self.memory.update(record.writes)
            self.open.discard(record.extent)
        else:
            raise TypeError("update record must be Mark or Clear")

    def compare(self, node, computed, child_failed):
        self.compared.add(node)
        if node in self.fill_errors:
            self.verdict(FILL_ERROR, node)
            return True
        if node not in self.memory:
            raise KeyError("stored hash of node %d is not given" % node)
        if self.memory[node] == computed:
            return False
        if node_level(self.depth, node) == 0:
            self.verdict(MISMATCH, node)
        elif not child_failed:
            self.verdict(TREE_FAULT, node)
        return True

    def settle(self, node):
        while node > 1:
            parent = node // 2
            left, right = 2 * parent, 2 * parent + 1
            if left not in self.hashes or right not in self.hashes:
                return
            stale = (left in self.stale_nodes or right in self.stale_nodes
                     or any(covers(self.depth, parent, e) for e in self.pass_stale))
            self.hashes[parent] = parent_hash(self.key, self.hashes[left], self.hashes[right])
            if stale:
                self.stale_nodes.add(parent)
            else:
                self.failed[parent] = self.compare(
                    parent, self.hashes[parent], self.failed[left] or self.failed[right])
            node = parent

    def extent(self, item):
        data = item.data
        if len(data) == 0 or len(data) % BEAT_BYTES:
            raise ValueError("extent length must be whole 16-byte beats")

        # an extent longer than 4,096 beats is cut; the rest is an extent of
        # the same ID, so it fails the order check
        pieces = [data[i:i + MAX_EXTENT] for i in range(0, len(data), MAX_EXTENT)]
        self.counters["ERRORS_LONG"] += len(pieces) - 1
        for index, piece in enumerate(pieces):
            self.piece(item.ident, piece, item.during if index == 0 else ())

    def piece(self, ident, data, during):
        if not 0 <= ident < (1 << self.depth):
            self.counters["ERRORS_RANGE"] += 1
            for record in during:
                self.update(record)
            return
        if self.last_id is not None and ident <= self.last_id:
            self.counters["ERRORS_ORDER"] += 1
            for record in during:
                self.update(record)
            return

        # hashing starts at the first beat
        self.last_id = ident
        self.hashed.add(ident)
        self.counters["EXTENTS"] += 1
        if ident in self.open:
            self.pass_stale.add(ident)
        for record in during:
            self.update(record)

        leaf = leaf_node(self.depth, ident)
        self.hashes[leaf] = extent_hash(self.key, data)
        if ident in self.pass_stale:
            self.stale_nodes.add(leaf)
            self.verdict(STALE, leaf)
        else:
            self.failed[leaf] = self.compare(leaf, self.hashes[leaf], False)
        self.settle(leaf)


def run_pass(key, depth, stored, items, fill_errors=()):
    """Verdicts and counters of one pass.

    items is a sequence of Extent, Mark and Clear in acceptance order.
    stored maps node numbers to the 32-byte hashes in memory, and a Clear
    writes its new nodes there. fill_errors lists nodes whose fill returns
    an error response. The verdict queue is assumed never full and the
    scoreboard never full.
    """
    run = _Pass(key, depth, stored, fill_errors)
    for item in items:
        if isinstance(item, Extent):
            run.extent(item)
        else:
            run.update(item)
    return Result(
        verdicts=run.verdicts,
        counters=run.counters,
        computed=run.hashes,
        compared=run.compared,
        stale=run.stale_nodes,
        acks=run.acks,
        refused=run.refused,
    )
