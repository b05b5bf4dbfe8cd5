# ==========================================================================
# test_ctv_model.py: tests of the ctv reference model
# ==========================================================================

import os
import subprocess
import sys
import tempfile

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import ctv_model as m  # noqa: E402

# --------------------------------------------------------------------------
# BLAKE3 against the published test vectors
# --------------------------------------------------------------------------

# First 32 bytes of keyed_hash from the official BLAKE3 test vectors
# (test_vectors/test_vectors.json of the BLAKE3 reference repository). The
# key is the 32-byte ASCII string below and input byte i is i % 251.
VECTOR_KEY = b"whats the Elvish word for friend"

KEYED_VECTORS = {
    0:      "92b2b75604ed3c761f9d6f62392c8a9227ad0ea3f09573e783f1498a4ed60d26",
    1:      "6d7878dfff2f485635d39013278ae14f1454b8c0a3a2d34bc1ab38228a80c95b",
    1023:   "c951ecdf03288d0fcc96ee3413563d8a6d3589547f2c2fb36d9786470f1b9d6e",
    1024:   "75c46f6f3d9eb4f55ecaaee480db732e6c2105546f1e675003687c31719c7ba4",
    1025:   "357dc55de0c7e382c900fd6e320acc04146be01db6a8ce7210b7189bd664ea69",
    2048:   "879cf1fa2ea0e79126cb1063617a05b6ad9d0b696d0d757cf053439f60a99dd1",
    2049:   "9f29700902f7c86e514ddc4df1e3049f258b2472b6dd5267f61bf13983b78dd5",
    3072:   "044a0e7b172a312dc02a4c9a818c036ffa2776368d7f528268d2e6b5df191770",
    3073:   "68dede9bef00ba89e43f31a6825f4cf433389fedae75c04ee9f0cf16a427c95a",
    4096:   "befc660aea2f1718884cd8deb9902811d332f4fc4a38cf7c7300d597a081bfc0",
    4097:   "00df940cd36bb9fa7cbbc3556744e0dbc8191401afe70520ba292ee3ca80abbc",
    5120:   "2c493e48e9b9bf31e0553a22b23503c0a3388f035cece68eb438d22fa1943e20",
    5121:   "6ccf1c34753e7a044db80798ecd0782a8f76f33563accaddbfbb2e0ea4b2d024",
    6144:   "3d6b6d21281d0ade5b2b016ae4034c5dec10ca7e475f90f76eac7138e9bc8f1d",
    6145:   "9ac301e9e39e45e3250a7e3b3df701aa0fb6889fbd80eeecf28dbc6300fbc539",
    7168:   "b42835e40e9d4a7f42ad8cc04f85a963a76e18198377ed84adddeaecacc6f3fc",
    7169:   "ed9b1a922c046fdb3d423ae34e143b05ca1bf28b710432857bf738bcedbfa511",
    8192:   "dc9637c8845a770b4cbf76b8daec0eebf7dc2eac11498517f08d44c8fc00d58a",
    8193:   "954a2a75420c8d6547e3ba5b98d963e6fa6491addc8c023189cc519821b4a1f5",
    16384:  "9e9fc4eb7cf081ea7c47d1807790ed211bfec56aa25bb7037784c13c4b707b0d",
    31744:  "efa53b389ab67c593dba624d898d0f7353ab99e4ac9d42302ee64cbf9939a419",
    102400: "1c35d1a5811083fd7119f5d5d1ba027b4d01c0c6c49fb6ff2cf75393ea5db4a7",
}


@pytest.mark.parametrize("length", sorted(KEYED_VECTORS))
def test_keyed_hash_vectors(length):
    data = bytes(i % 251 for i in range(length))
    assert m.blake3_keyed(VECTOR_KEY, data).hex() == KEYED_VECTORS[length]


def test_parent_is_keyed_hash_of_both_children():
    left = bytes(range(32))
    right = bytes(range(32, 64))
    assert m.parent_hash(VECTOR_KEY, left, right) == m.blake3_keyed(VECTOR_KEY, left + right)


def test_key_length_is_checked():
    with pytest.raises(ValueError):
        m.blake3_keyed(b"short", b"")


# --------------------------------------------------------------------------
# Tree numbering
# --------------------------------------------------------------------------

def test_node_numbering():
    depth = 3
    assert m.leaf_node(depth, 5) == 13
    assert m.node_level(depth, 13) == 0
    assert m.node_level(depth, 6) == 1
    assert m.node_first_extent(depth, 6) == 4
    assert m.node_level(depth, 1) == 3
    assert list(m.node_extents(depth, 3)) == [4, 5, 6, 7]
    assert m.leaf_node(0, 0) == 1


def test_record_encoding():
    verdict = m.Verdict(m.MISMATCH, 0, 5, 13)
    computed = bytes(range(32))
    low, high = m.encode_record(verdict, 0x1234, computed)
    assert low & 0xF == 1
    assert (low >> 16) & 0xFFFFFF == 5
    assert (low >> 64) & 0x1FFFFFF == 13
    assert (low >> 96) & 0xFFFF == 0x1234
    assert high == int.from_bytes(computed[:16], "little")
    assert m.encode_record(m.Verdict(m.FILL_ERROR, 0, 5, 13), 0, computed)[1] == 0


# --------------------------------------------------------------------------
# Verdict rules
# --------------------------------------------------------------------------

KEY = bytes((0x5A + 17 * i) % 256 for i in range(32))
DEPTH = 3


def pattern(seed, length=64):
    return bytes((seed * 131 + j * 7) % 256 for j in range(length))


def healthy():
    return {e: pattern(e) for e in range(1 << DEPTH)}


def stream(data, order=None):
    return [m.Extent(e, data[e]) for e in (order or sorted(data))]


def verdict(kind, node):
    return m.Verdict(kind, m.node_level(DEPTH, node), m.node_first_extent(DEPTH, node), node)


def test_healthy_pass_gives_no_verdict():
    data = healthy()
    result = m.run_pass(KEY, DEPTH, m.build_tree(KEY, DEPTH, data), stream(data))
    assert result.verdicts == set()
    assert result.compared == set(range(1, 16))
    assert result.counters["EXTENTS"] == 8


def test_one_corrupt_extent_gives_one_mismatch():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    data[5] = pattern(99)
    result = m.run_pass(KEY, DEPTH, stored, stream(data))
    assert result.verdicts == {verdict(m.MISMATCH, 13)}
    assert result.counters["MISMATCHES"] == 1
    assert result.counters["TREE_FAULTS"] == 0


def test_corrupt_stored_parent_gives_tree_fault():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    stored[6] = bytes(32)
    result = m.run_pass(KEY, DEPTH, stored, stream(data))
    assert result.verdicts == {verdict(m.TREE_FAULT, 6)}


def test_four_corrupt_extents():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    for e in (0, 1, 4, 7):
        data[e] = pattern(100 + e)
    result = m.run_pass(KEY, DEPTH, stored, stream(data))
    assert result.verdicts == {verdict(m.MISMATCH, m.leaf_node(DEPTH, e)) for e in (0, 1, 4, 7)}
    assert result.counters["MISMATCHES"] == 4
    assert result.counters["TREE_FAULTS"] == 0


def test_stale_extent_hashed_while_open():
    """Marked ahead of the scrub, hashed mid-rewrite, cleared after."""
    old = healthy()
    stored = m.build_tree(KEY, DEPTH, old)
    new = dict(old)
    new[5] = pattern(55)
    new_tree = m.build_tree(KEY, DEPTH, new)
    writes = {n: new_tree[n] for n in (13, 6, 3, 1)}

    items = stream(old, range(5))
    items += [m.Mark(5, tag=1), m.Extent(5, new[5]), m.Clear(5, writes, tag=2)]
    items += stream(old, range(6, 8))
    result = m.run_pass(KEY, DEPTH, stored, items)

    assert result.verdicts == {verdict(m.STALE, 13)}
    assert result.stale == {13, 6, 3, 1}
    assert not result.compared & {13, 6, 3, 1}
    assert result.acks == [1, 2]


def test_ninth_mark_is_refused_and_clear_still_taken():
    """A MARK with all eight rows taken changes nothing and is refused."""
    data = {e: pattern(e) for e in range(16)}
    stored = m.build_tree(KEY, 4, data)
    items = [m.Mark(e, tag=e) for e in range(8)]
    items += [m.Mark(3, tag=20), m.Mark(9, tag=21), m.Clear(0, tag=22), m.Mark(9, tag=23)]
    items += [m.Extent(e, data[e]) for e in range(8, 16)]
    result = m.run_pass(KEY, 4, stored, items)

    # the re-MARK of open extent 3 is taken, the first MARK of 9 is refused
    # and the one after the CLEAR is taken, so extent 9 is STALE
    assert result.refused == [21]
    assert result.acks == list(range(8)) + [20, 21, 22, 23]
    assert 25 in result.stale
    assert result.counters["STALES"] == 1


def test_stale_parent_after_mark_and_clear():
    """Leaf hashed with old data, rewritten and cleared before its sibling."""
    old = healthy()
    stored = m.build_tree(KEY, DEPTH, old)
    new = dict(old)
    new[2] = pattern(22)
    new_tree = m.build_tree(KEY, DEPTH, new)
    writes = {n: new_tree[n] for n in (10, 5, 2, 1)}

    items = stream(old, range(3))
    items += [m.Mark(2), m.Clear(2, writes)]
    items += stream(new, range(3, 8))
    result = m.run_pass(KEY, DEPTH, stored, items)

    # the leaf was compared before the MARK and keeps its result
    assert result.verdicts == set()
    assert 10 in result.compared
    assert result.stale == {5, 2, 1}
    assert result.counters["STALES"] == 0


def test_mark_during_hashing_gives_stale():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    items = stream(data, range(3))
    items += [m.Extent(3, data[3], during=(m.Mark(3),))]
    items += stream(data, range(4, 8))
    result = m.run_pass(KEY, DEPTH, stored, items)
    assert result.verdicts == {verdict(m.STALE, 11)}
    assert result.stale == {11, 5, 2, 1}


def test_corrupt_extent_compared_before_mark_keeps_one_verdict():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    data[0] = pattern(77)
    items = stream(data, range(1)) + [m.Mark(0)] + stream(data, range(1, 8))
    result = m.run_pass(KEY, DEPTH, stored, items)
    assert result.verdicts == {verdict(m.MISMATCH, 8)}


def test_fill_error_on_leaf_and_parent():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    result = m.run_pass(KEY, DEPTH, stored, stream(data), fill_errors={9, 7})
    assert result.verdicts == {verdict(m.FILL_ERROR, 9), verdict(m.FILL_ERROR, 7)}
    assert result.counters["FILL_ERRORS"] == 2


def test_fill_error_under_a_differing_parent_hides_it():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    stored[4] = bytes(32)
    result = m.run_pass(KEY, DEPTH, stored, stream(data), fill_errors={8})
    assert result.verdicts == {verdict(m.FILL_ERROR, 8)}


def test_missing_sibling_retires_without_parent():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    del data[6]
    result = m.run_pass(KEY, DEPTH, stored, stream(data))
    assert result.verdicts == set()
    assert not result.compared & {7, 3, 1}
    assert 15 in result.compared


def test_range_order_and_long_errors():
    data = healthy()
    stored = m.build_tree(KEY, DEPTH, data)
    items = [m.Extent(2, data[2]), m.Extent(1, data[1]), m.Extent(8, pattern(8)),
             m.Extent(3, pattern(3, m.MAX_EXTENT + 16))]
    result = m.run_pass(KEY, DEPTH, stored, items)
    assert result.counters["ERRORS_ORDER"] == 2
    assert result.counters["ERRORS_RANGE"] == 1
    assert result.counters["ERRORS_LONG"] == 1
    assert result.counters["EXTENTS"] == 2
    assert result.verdicts == {verdict(m.MISMATCH, 11)}


def test_extent_length_must_be_whole_beats():
    with pytest.raises(ValueError):
        m.run_pass(KEY, DEPTH, {}, [m.Extent(0, bytes(20))])


def test_depth_zero_root_is_the_leaf():
    data = {0: pattern(0)}
    stored = m.build_tree(KEY, 0, data)
    assert list(stored) == [1]
    result = m.run_pass(KEY, 0, stored, [m.Extent(0, pattern(1))])
    assert result.verdicts == {m.Verdict(m.MISMATCH, 0, 0, 1)}


# --------------------------------------------------------------------------
# Testbench vectors
# --------------------------------------------------------------------------

def test_vectors_match_generator():
    target = os.path.join(HERE, "..", "tb", "vectors")
    with tempfile.TemporaryDirectory() as scratch:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_vectors.py"), scratch], check=True)
        names = sorted(os.listdir(scratch))
        assert names
        for name in names:
            with open(os.path.join(scratch, name)) as fresh, open(os.path.join(target, name)) as kept:
                assert fresh.read() == kept.read(), name
