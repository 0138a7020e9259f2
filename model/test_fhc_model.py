# ============================================================================
# test_fhc_model.py
# Tests of the Nules-FHC reference model
# ============================================================================

import itertools

import pytest
import siphash24

import fhc_model as fhc

KEY_BYTES = bytes(range(16))
KEY_WORDS = [int.from_bytes(KEY_BYTES[4 * i:4 * i + 4], "little") for i in range(4)]
CLIENT = 0x0102
EXPORT = 0x0007
DATA = fhc.HandleData(inode=0x1122334455667788, export=EXPORT, extent=0xCAFE0001, flags=0x5A)
OPEN_ENTRY = fhc.PermissionEntry(flavor_mask=0xFF, op_mask=0xFF, anon_uid=65534, anon_gid=65533)


# ============================================================================
# Common steps
# ============================================================================

def ready_block(revision="A0", tracker_depth=fhc.TRACKER_DEPTH):
    block = fhc.Block(revision, tracker_depth)
    for address, word in enumerate(KEY_WORDS):
        block.ring_write(address, word)
    block.ring_write(fhc.RING_KEY_COMMIT, 1)
    return block


def request(block, handle, request_id=1, uid=1000, gid=100, flavor=1, op_class=0, client=CLIENT):
    header = fhc.Header(request_id, client, uid, gid, flavor, op_class, len(handle))
    return block.request(fhc.make_beats(header, handle))


def handles_in_slice(block, slice_index, count, set_index=None):
    """Distinct handles whose fingerprints land in one slice (and set)."""
    found = []
    for number in itertools.count():
        handle = b"handle-%d" % number
        fingerprint = block.fingerprint(handle)
        position = fhc.split_fingerprint(fingerprint)
        if position[0] == slice_index and (set_index is None or position[1] == set_index):
            found.append(handle)
            if len(found) == count:
                return found


def allow_export(block, entry=OPEN_ENTRY, export=EXPORT, client=CLIENT):
    block.fill(fhc.PERM_FILL, fhc.permission_key(export, client), entry.pack())


def fill_handle(block, handle, data=DATA):
    return block.fill(fhc.HANDLE_FILL, block.fingerprint(handle), data.pack())


# ============================================================================
# SipHash
# ============================================================================

def test_siphash24_paper_vector():
    # "SipHash: a fast short-input PRF", Appendix A: key 00..0f, message 00..0e
    k0 = int.from_bytes(KEY_BYTES[:8], "little")
    k1 = int.from_bytes(KEY_BYTES[8:], "little")
    assert fhc.siphash(k0, k1, bytes(range(15)), c=2, d=4) == 0xA129CA6149BE45E5


@pytest.mark.parametrize("key", [KEY_BYTES, bytes(16), bytes(range(0xF0, 0x100))])
def test_siphash13_against_package(key):
    k0 = int.from_bytes(key[:8], "little")
    k1 = int.from_bytes(key[8:], "little")
    for length in range(0, 131):
        message = bytes((7 * i + length) & 0xFF for i in range(length))
        expected = int.from_bytes(siphash24.siphash13(message, key=key).digest(), "little")
        assert fhc.siphash(k0, k1, message) == expected, length


def test_key_words_form_key_halves():
    k0, k1 = fhc.key_halves(KEY_WORDS)
    assert k0 == int.from_bytes(KEY_BYTES[:8], "little")
    assert k1 == int.from_bytes(KEY_BYTES[8:], "little")


def test_fingerprint_uses_committed_key():
    block = ready_block()
    handle = b"export/volume/inode-42"
    expected = int.from_bytes(siphash24.siphash13(handle, key=KEY_BYTES).digest(), "little")
    assert block.fingerprint(handle) == expected


def test_fingerprint_split():
    fingerprint = (0x2AAAAAAAAAAAAA << 10) | (0xC3 << 2) | 0x2
    assert fhc.split_fingerprint(fingerprint) == (2, 0xC3, 0x2AAAAAAAAAAAAA)


# ============================================================================
# Beats and malformed requests
# ============================================================================

@pytest.mark.parametrize("length, beats", [(1, 1), (16, 1), (17, 2), (32, 2), (48, 2), (49, 3),
                                           (80, 3), (81, 4), (112, 4), (113, 5), (128, 5)])
def test_beats_required(length, beats):
    assert fhc.beats_required(length) == beats


def test_handle_bytes_round_trip():
    handle = bytes(range(1, 101))
    header = fhc.Header(length=len(handle))
    assert fhc.handle_bytes(fhc.make_beats(header, handle), len(handle)) == handle


@pytest.mark.parametrize("length, beat_count", [(0, 1), (129, 5), (255, 5), (16, 2), (17, 1),
                                                (32, 3), (128, 4)])
def test_malformed(length, beat_count):
    block = ready_block()
    header = fhc.Header(request_id=0xBEEF, client_id=CLIENT, uid=5, gid=6, length=length)
    response = block.request(fhc.make_beats(header, bytes(range(min(length, 128))), beat_count))
    assert response == fhc.Response(0xBEEF, fhc.MALFORMED)
    assert block.take_notices() == []
    assert all(entry.state == "free" for block_slice in block.slices for entry in block_slice.tracker)


def test_no_requests_without_key():
    block = fhc.Block()
    assert request(block, b"abc") == "blocked"
    assert block.ring_read(fhc.RING_STATUS) == 0


# ============================================================================
# Handle misses, fills and the tracker
# ============================================================================

def test_miss_then_fill_releases_all_waiters():
    block = ready_block()
    allow_export(block)
    handle = b"fh-miss"
    assert request(block, handle, 1) == "parked"
    assert request(block, handle, 2) == "parked"
    assert block.take_notices() == [(fhc.MISS_KIND_HANDLE, block.fingerprint(handle))]

    released = fill_handle(block, handle)
    assert sorted(response.request_id for response in released) == [1, 2]
    for response in released:
        assert response.status == fhc.OK
        assert (response.inode, response.export, response.extent, response.flags) == (
            DATA.inode, DATA.export, DATA.extent, DATA.flags)
        assert (response.uid, response.gid) == (1000, 100)


def test_stale_releases_parked_lookups():
    block = ready_block()
    handle = b"fh-stale"
    request(block, handle, 7)
    released = block.fill(fhc.HANDLE_STALE, block.fingerprint(handle))
    assert released == [fhc.Response(7, fhc.STALE)]
    assert request(block, handle, 8) == "parked"


def test_stale_leaves_cache_unchanged():
    block = ready_block()
    allow_export(block)
    handle = b"fh-cached"
    fill_handle(block, handle)
    assert block.fill(fhc.HANDLE_STALE, block.fingerprint(handle)) == []
    assert request(block, handle).status == fhc.OK


def test_fill_before_lookup_hits():
    block = ready_block()
    allow_export(block)
    handle = b"fh-prefilled"
    fill_handle(block, handle)
    response = request(block, handle, 3)
    assert response.status == fhc.OK
    assert block.take_notices() == []


def test_invalidate_makes_next_lookup_miss():
    block = ready_block()
    allow_export(block)
    handle = b"fh-invalidate"
    fill_handle(block, handle)
    block.fill(fhc.HANDLE_INVALIDATE, block.fingerprint(handle))
    assert request(block, handle) == "parked"


def test_hold_parks_lookups_without_notice():
    block = ready_block()
    allow_export(block)
    handle = b"fh-hold"
    fingerprint = block.fingerprint(handle)
    fill_handle(block, handle)
    block.fill(fhc.HANDLE_INVALIDATE_HOLD, fingerprint)
    assert request(block, handle, 1) == "parked"
    assert block.take_notices() == []

    released = fill_handle(block, handle)
    assert [response.request_id for response in released] == [1]
    slice_index = fhc.split_fingerprint(fingerprint)[0]
    assert block.slices[slice_index].free_entries() == fhc.TRACKER_DEPTH


def test_flush_clears_every_slice():
    block = ready_block()
    allow_export(block)
    handles = [handles_in_slice(block, index, 1)[0] for index in range(fhc.SLICES)]
    for handle in handles:
        fill_handle(block, handle)
    block.fill(fhc.HANDLE_FLUSH, 0)
    for handle in handles:
        assert request(block, handle) == "parked"


def test_reserved_command_is_ignored():
    block = ready_block()
    allow_export(block)
    handle = b"fh-reserved"
    fill_handle(block, handle)
    assert block.fill(fhc.RESERVED, block.fingerprint(handle), 0) == []
    assert request(block, handle).status == fhc.OK


# ============================================================================
# Way choice and pseudo-LRU
# ============================================================================

def test_fill_way_rule_and_plru():
    block = ready_block()
    allow_export(block)
    handles = handles_in_slice(block, 1, 6, set_index=0x11)
    ways = block.slices[1].sets[0x11]

    def way_of(handle):
        return block.slices[1].find(block.fingerprint(handle))

    for number, handle in enumerate(handles[:4]):
        fill_handle(block, handle)
        assert way_of(handle) == number

    # refill keeps its way
    fill_handle(block, handles[2])
    assert way_of(handles[2]) == 2
    assert sum(way.valid for way in ways) == 4

    # a hit on the victim moves the victim elsewhere
    victim = block.slices[1].plru[0x11].victim()
    assert request(block, handles[victim]).status == fhc.OK
    new_victim = block.slices[1].plru[0x11].victim()
    assert new_victim != victim

    fill_handle(block, handles[4])
    assert way_of(handles[4]) == new_victim
    assert way_of(handles[new_victim]) is None

    # an invalid way is used before the victim
    block.fill(fhc.HANDLE_INVALIDATE, block.fingerprint(handles[4]))
    fill_handle(block, handles[5])
    assert way_of(handles[5]) == new_victim


def test_plru_victim_order():
    plru = fhc.TreePlru()
    victims = []
    for _ in range(4):
        way = plru.victim()
        victims.append(way)
        plru.touch(way)
    assert sorted(victims) == [0, 1, 2, 3]


# ============================================================================
# Admission threshold and held entries
# ============================================================================

@pytest.mark.parametrize("revision, accepted", [("A0", 8), ("A1", 6)])
def test_tracker_threshold(revision, accepted):
    block = ready_block(revision)
    handles = handles_in_slice(block, 3, accepted + 1)
    for handle in handles[:accepted]:
        assert request(block, handle) == "parked"
    assert request(block, handles[accepted]) == "blocked"

    # other slices go on
    other = handles_in_slice(block, 0, 1)[0]
    assert request(block, other) == "parked"


def test_hot_handle_fills_the_tracker():
    block = ready_block()
    allow_export(block)
    handle = b"fh-hot"
    for request_id in range(8):
        assert request(block, handle, request_id) == "parked"
    assert request(block, handle, 8) == "blocked"
    assert len(block.take_notices()) == 1
    assert len(fill_handle(block, handle)) == 8
    assert request(block, handle, 8).status == fhc.OK


def test_hold_without_free_entry_waits_on_a0():
    block = ready_block("A0")
    handles = handles_in_slice(block, 2, 9)
    for handle in handles[:8]:
        request(block, handle)
    with pytest.raises(fhc.HoldWouldWait):
        block.fill(fhc.HANDLE_INVALIDATE_HOLD, block.fingerprint(handles[8]))


def test_two_holds_fit_on_a1():
    block = ready_block("A1")
    handles = handles_in_slice(block, 2, 8)
    for handle in handles[:6]:
        request(block, handle)
    block.fill(fhc.HANDLE_INVALIDATE_HOLD, block.fingerprint(handles[6]))
    block.fill(fhc.HANDLE_INVALIDATE_HOLD, block.fingerprint(handles[7]))
    assert block.slices[2].free_entries() == 0


# ============================================================================
# Permission checks and squash
# ============================================================================

@pytest.mark.parametrize("revision, all_squash, root_squash, uid, gid, expected", [
    ("A0", True, False, 0, 0, (65534, 65533)),
    ("A0", True, True, 1000, 100, (65534, 65533)),
    ("A0", False, True, 0, 100, (65534, 100)),
    ("A0", False, True, 0, 0, (65534, 0)),
    ("A0", False, True, 1000, 0, (1000, 0)),
    ("A0", False, False, 0, 0, (0, 0)),
    ("A1", False, True, 0, 0, (65534, 65533)),
    ("A1", False, True, 1000, 0, (1000, 65533)),
    ("A1", False, True, 1000, 100, (1000, 100)),
    ("A1", False, False, 0, 0, (0, 0)),
    ("A1", True, False, 1000, 100, (65534, 65533)),
])
def test_squash(revision, all_squash, root_squash, uid, gid, expected):
    block = ready_block(revision)
    entry = fhc.PermissionEntry(0xFF, root_squash, all_squash, 0xFF, 65534, 65533)
    allow_export(block, entry)
    handle = b"fh-squash"
    fill_handle(block, handle)
    response = request(block, handle, uid=uid, gid=gid)
    assert response.status == fhc.OK
    assert (response.uid, response.gid) == expected


@pytest.mark.parametrize("flavor, op_class, flavor_mask, op_mask, status", [
    (1, 2, 0x02, 0x04, fhc.OK),
    (1, 2, 0x01, 0x04, fhc.WRONGSEC),
    (1, 2, 0x01, 0x00, fhc.WRONGSEC),
    (1, 2, 0x02, 0x03, fhc.ACCESS),
    (8, 0, 0xFF, 0xFF, fhc.WRONGSEC),
    (15, 0, 0xFF, 0xFF, fhc.WRONGSEC),
    (7, 7, 0x80, 0x80, fhc.OK),
])
def test_flavor_and_operation_checks(flavor, op_class, flavor_mask, op_mask, status):
    block = ready_block()
    allow_export(block, fhc.PermissionEntry(flavor_mask=flavor_mask, op_mask=op_mask))
    handle = b"fh-rights"
    fill_handle(block, handle)
    response = request(block, handle, 9, flavor=flavor, op_class=op_class)
    assert response.status == status
    if status != fhc.OK:
        assert response == fhc.Response(9, status)


def test_permission_miss_notices():
    block = ready_block()
    handle = b"fh-perm"
    fill_handle(block, handle)
    key = fhc.permission_key(EXPORT, CLIENT)

    assert request(block, handle, 1) == fhc.Response(1, fhc.PERM_MISS)
    assert request(block, handle, 2) == fhc.Response(2, fhc.PERM_MISS)
    assert block.take_notices() == [(fhc.MISS_KIND_PERMISSION, key)]

    # a full table drops and counts
    for client in range(1, 5):
        request(block, handle, client=client)
    assert len(block.take_notices()) == 3
    assert block.ring_read(fhc.RING_NOTICE_DROP) == 1

    # a fill clears the row, so the next miss of that key sends again
    allow_export(block)
    block.fill(fhc.PERM_INVALIDATE, key)
    assert request(block, handle, 3).status == fhc.PERM_MISS
    assert block.take_notices() == [(fhc.MISS_KIND_PERMISSION, key)]


def test_permission_way_rule():
    cache = fhc.PermissionCache()
    keys = [fhc.permission_key(export, export) for export in (1, 2, 3)]
    assert len({fhc.permission_set(key) for key in keys}) == 1

    cache.fill(keys[0], OPEN_ENTRY)
    cache.fill(keys[1], OPEN_ENTRY)
    assert (cache.lookup(keys[0]), cache.lookup(keys[1])) == (0, 1)

    cache.fill(keys[2], OPEN_ENTRY)
    assert cache.lookup(keys[2]) == 0
    assert cache.lookup(keys[0]) is None

    cache.fill(keys[0], OPEN_ENTRY)
    assert cache.lookup(keys[0]) == 1

    cache.invalidate(keys[2])
    cache.fill(keys[1], OPEN_ENTRY)
    assert cache.lookup(keys[1]) == 0


def test_released_lookup_is_checked():
    block = ready_block()
    handle = b"fh-released"
    request(block, handle, 4)
    allow_export(block, fhc.PermissionEntry(flavor_mask=0x01, op_mask=0xFF))
    assert fill_handle(block, handle) == [fhc.Response(4, fhc.WRONGSEC)]


# ============================================================================
# ECC
# ============================================================================

def test_data_double_error_answers_ecc_then_misses():
    block = ready_block()
    allow_export(block)
    handle = b"fh-ecc"
    fill_handle(block, handle)
    fingerprint = block.fingerprint(handle)
    slice_index, set_index, _ = fhc.split_fingerprint(fingerprint)
    way = block.slices[slice_index].find(fingerprint)
    block.inject_data_error(fingerprint, way, fhc.DOUBLE)
    assert request(block, handle, 5) == fhc.Response(5, fhc.ECC)
    assert block.ring_read(fhc.RING_DATA_ECC) == 1 << 16
    assert request(block, handle, 6) == "parked"


def test_single_errors_are_corrected_and_counted():
    block = ready_block()
    allow_export(block)
    handle = b"fh-single"
    fill_handle(block, handle)
    fingerprint = block.fingerprint(handle)
    way = block.slices[fingerprint & 3].find(fingerprint)
    block.inject_tag_error(fingerprint, way, fhc.SINGLE)
    block.inject_data_error(fingerprint, way, fhc.SINGLE)
    assert request(block, handle).status == fhc.OK
    assert request(block, handle).status == fhc.OK
    assert block.ring_read(fhc.RING_TAG_ECC) == 1
    assert block.ring_read(fhc.RING_DATA_ECC) == 2


def test_tag_double_error_counts_way_invalid():
    block = ready_block()
    allow_export(block)
    handle = b"fh-tag"
    fill_handle(block, handle)
    fingerprint = block.fingerprint(handle)
    way = block.slices[fingerprint & 3].find(fingerprint)
    block.inject_tag_error(fingerprint, way, fhc.DOUBLE)
    assert request(block, handle) == "parked"
    assert block.ring_read(fhc.RING_TAG_ECC) == 1 << 16


def test_permission_double_error():
    block = ready_block()
    allow_export(block)
    handle = b"fh-perm-ecc"
    fill_handle(block, handle)
    key = fhc.permission_key(EXPORT, CLIENT)
    block.inject_permission_error(key, block.permissions.lookup(key), fhc.DOUBLE)
    assert request(block, handle, 2) == fhc.Response(2, fhc.ECC)
    assert block.ring_read(fhc.RING_PERM_ECC) == 1 << 16


# ============================================================================
# Ring registers and key change
# ============================================================================

def test_ring_registers():
    block = fhc.Block()
    for address, word in enumerate(KEY_WORDS):
        block.ring_write(address, word)
    assert [block.ring_read(address) for address in range(4)] == KEY_WORDS
    assert block.ring_read(fhc.RING_KEY_COMMIT) == 0
    for address in range(10, 16):
        block.ring_write(address, 0xFFFFFFFF)
        assert block.ring_read(address) == 0
    block.ring_write(fhc.RING_KEY_COMMIT, 1)
    assert block.ring_read(fhc.RING_STATUS) == 0b101


def test_key_change_waits_for_parked_requests():
    block = ready_block()
    allow_export(block)
    handle = b"fh-key"
    old_fingerprint = block.fingerprint(handle)
    request(block, handle, 1)

    block.ring_write(fhc.RING_KEY0, 0x12345678)
    block.ring_write(fhc.RING_KEY_COMMIT, 1)
    assert block.ring_read(fhc.RING_STATUS) & 0b010
    assert request(block, b"other") == "blocked"

    block.fill(fhc.HANDLE_FILL, old_fingerprint, DATA.pack())
    assert block.ring_read(fhc.RING_STATUS) == 0b101
    assert block.fingerprint(handle) != old_fingerprint
    assert request(block, handle) == "parked"


def test_ring_reset_keeps_core_key():
    block = ready_block()
    block.ring_reset()
    assert block.ring_read(fhc.RING_STATUS) == 0b100
    assert request(block, b"still-served") == "parked"
    block.core_reset()
    assert request(block, b"still-served") == "blocked"
