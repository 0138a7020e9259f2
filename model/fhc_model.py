# ============================================================================
# fhc_model.py
# Transaction-level reference model of Nules-FHC
# ============================================================================

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1

# Sizes
SLICES = 4
SETS = 256
WAYS = 4
PERM_SETS = 256
PERM_WAYS = 2
TRACKER_DEPTH = 8
NOTICE_TABLE_ROWS = 4
MAX_HANDLE_BYTES = 128
COUNTER_MAX = 0xFFFF

# Commands
HANDLE_FILL = 0
HANDLE_STALE = 1
HANDLE_INVALIDATE = 2
HANDLE_INVALIDATE_HOLD = 3
HANDLE_FLUSH = 4
PERM_FILL = 5
PERM_INVALIDATE = 6
RESERVED = 7

# Status codes
OK = 0
STALE = 1
WRONGSEC = 2
ACCESS = 3
PERM_MISS = 4
ECC = 5
MALFORMED = 6

# Miss notice kinds
MISS_KIND_HANDLE = 0
MISS_KIND_PERMISSION = 1

# Ring registers
RING_KEY0 = 0
RING_KEY1 = 1
RING_KEY2 = 2
RING_KEY3 = 3
RING_KEY_COMMIT = 4
RING_STATUS = 5
RING_TAG_ECC = 6
RING_DATA_ECC = 7
RING_PERM_ECC = 8
RING_NOTICE_DROP = 9

# SRAM word errors
CLEAN = 0
SINGLE = 1
DOUBLE = 2


# ============================================================================
# SipHash
# ============================================================================

def _rotate(value, count):
    return ((value << count) | (value >> (64 - count))) & MASK64


def _sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK64
    v1 = _rotate(v1, 13)
    v1 ^= v0
    v0 = _rotate(v0, 32)
    v2 = (v2 + v3) & MASK64
    v3 = _rotate(v3, 16)
    v3 ^= v2
    v0 = (v0 + v3) & MASK64
    v3 = _rotate(v3, 21)
    v3 ^= v0
    v2 = (v2 + v1) & MASK64
    v1 = _rotate(v1, 17)
    v1 ^= v2
    v2 = _rotate(v2, 32)
    return v0, v1, v2, v3


def siphash(k0, k1, message, c=1, d=3):
    """SipHash-c-d of message (bytes) under the key halves k0 and k1."""
    v0 = k0 ^ 0x736F6D6570736575
    v1 = k1 ^ 0x646F72616E646F6D
    v2 = k0 ^ 0x6C7967656E657261
    v3 = k1 ^ 0x7465646279746573

    length = len(message)
    tail_start = length - length % 8
    words = [int.from_bytes(message[i:i + 8], "little") for i in range(0, tail_start, 8)]
    last = int.from_bytes(message[tail_start:], "little") | ((length & 0xFF) << 56)
    words.append(last)

    for word in words:
        v3 ^= word
        for _ in range(c):
            v0, v1, v2, v3 = _sip_round(v0, v1, v2, v3)
        v0 ^= word

    v2 ^= 0xFF
    for _ in range(d):
        v0, v1, v2, v3 = _sip_round(v0, v1, v2, v3)
    return v0 ^ v1 ^ v2 ^ v3


def key_halves(key_words):
    """k0 and k1 from the ring words KEY0 to KEY3."""
    k0 = (key_words[1] << 32) | key_words[0]
    k1 = (key_words[3] << 32) | key_words[2]
    return k0, k1


def split_fingerprint(fingerprint):
    """Slice, set and tag of a fingerprint."""
    return fingerprint & 0x3, (fingerprint >> 2) & 0xFF, fingerprint >> 10


# ============================================================================
# Packed words
# ============================================================================

@dataclass(frozen=True)
class HandleData:
    inode: int = 0
    export: int = 0
    extent: int = 0
    flags: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(word & MASK64, (word >> 64) & 0xFFFF, (word >> 80) & 0xFFFFFFFF, (word >> 112) & 0xFF)

    def pack(self):
        return self.inode | (self.export << 64) | (self.extent << 80) | (self.flags << 112)


@dataclass(frozen=True)
class PermissionEntry:
    flavor_mask: int = 0
    root_squash: bool = False
    all_squash: bool = False
    op_mask: int = 0
    anon_uid: int = 0
    anon_gid: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            word & 0xFF,
            bool((word >> 8) & 1),
            bool((word >> 9) & 1),
            (word >> 10) & 0xFF,
            (word >> 18) & 0xFFFFFFFF,
            (word >> 50) & 0xFFFFFFFF,
        )

    def pack(self):
        return (self.flavor_mask | (int(self.root_squash) << 8) | (int(self.all_squash) << 9)
                | (self.op_mask << 10) | (self.anon_uid << 18) | (self.anon_gid << 50))


@dataclass(frozen=True)
class Header:
    request_id: int = 0
    client_id: int = 0
    uid: int = 0
    gid: int = 0
    flavor: int = 0
    op_class: int = 0
    length: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(
            word & 0xFFFF,
            (word >> 16) & 0xFFFF,
            (word >> 32) & 0xFFFFFFFF,
            (word >> 64) & 0xFFFFFFFF,
            (word >> 96) & 0xF,
            (word >> 100) & 0x7,
            (word >> 103) & 0xFF,
        )

    def pack(self):
        return (self.request_id | (self.client_id << 16) | (self.uid << 32) | (self.gid << 64)
                | (self.flavor << 96) | (self.op_class << 100) | (self.length << 103))


@dataclass(frozen=True)
class Response:
    request_id: int
    status: int
    inode: int = 0
    export: int = 0
    extent: int = 0
    flags: int = 0
    uid: int = 0
    gid: int = 0


def beats_required(length):
    if length <= 16:
        return 1
    return 1 + (length - 16 + 31) // 32


def make_beats(header, handle, beat_count=None):
    """Request beats as (data, last) pairs; beat_count overrides the length rule."""
    if beat_count is None:
        beat_count = beats_required(max(header.length, 1))
    padded = bytes(handle) + bytes(16 + 32 * beat_count)
    beats = []
    for index in range(beat_count):
        if index == 0:
            data = header.pack() | (int.from_bytes(padded[0:16], "little") << 128)
        else:
            start = 16 + 32 * (index - 1)
            data = int.from_bytes(padded[start:start + 32], "little")
        beats.append((data, index == beat_count - 1))
    return beats


def handle_bytes(beats, length):
    raw = beats[0][0].to_bytes(32, "little")[16:32]
    for data, _ in beats[1:]:
        raw += data.to_bytes(32, "little")
    return raw[:length]


# ============================================================================
# Handle cache slice
# ============================================================================

@dataclass
class Way:
    valid: bool = False
    tag: int = 0
    data: HandleData = field(default_factory=HandleData)
    tag_error: int = CLEAN
    data_error: int = CLEAN


@dataclass
class TrackerEntry:
    state: str = "free"
    fingerprint: int = 0
    header: Header = None


class TreePlru:
    """Three-bit tree per set. Bit 0 picks the half, bits 1 and 2 the way in it.

    A bit value of 0 names the lower side as the victim.
    """

    def __init__(self):
        self.bits = [0, 0, 0]

    def victim(self):
        if self.bits[0] == 0:
            return 0 if self.bits[1] == 0 else 1
        return 2 if self.bits[2] == 0 else 3

    def touch(self, way):
        if way < 2:
            self.bits[0] = 1
            self.bits[1] = 1 if way == 0 else 0
        else:
            self.bits[0] = 0
            self.bits[2] = 1 if way == 2 else 0


class HoldWouldWait(Exception):
    """HANDLE_INVALIDATE_HOLD found no free tracker entry and blocks the update port."""


class Slice:
    def __init__(self, tracker_depth=TRACKER_DEPTH, threshold=0):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.plru = [TreePlru() for _ in range(SETS)]
        self.tracker = [TrackerEntry() for _ in range(tracker_depth)]
        self.threshold = threshold

    def free_entries(self):
        return sum(1 for entry in self.tracker if entry.state == "free")

    def accepts_lookup(self):
        return self.free_entries() > self.threshold

    def clear_tags(self):
        for ways in self.sets:
            for way in ways:
                way.valid = False
                way.tag = 0
                way.tag_error = CLEAN

    def find(self, fingerprint):
        """Way that holds the fingerprint, ignoring ways with a double-bit tag error."""
        _, set_index, tag = split_fingerprint(fingerprint)
        for number, way in enumerate(self.sets[set_index]):
            if way.tag_error != DOUBLE and way.valid and way.tag == tag:
                return number
        return None

    def fill_way(self, fingerprint):
        _, set_index, _ = split_fingerprint(fingerprint)
        holder = self.find(fingerprint)
        if holder is not None:
            return holder
        for number, way in enumerate(self.sets[set_index]):
            if not way.valid or way.tag_error == DOUBLE:
                return number
        return self.plru[set_index].victim()

    def owner_exists(self, fingerprint):
        return any(entry.state in ("miss", "held") and entry.fingerprint == fingerprint
                   for entry in self.tracker)

    def allocate(self, state, fingerprint, header=None):
        for entry in self.tracker:
            if entry.state == "free":
                entry.state = state
                entry.fingerprint = fingerprint
                entry.header = header
                return entry
        raise HoldWouldWait(hex(fingerprint))

    def release(self, fingerprint):
        """Free every entry of the fingerprint and return the parked headers."""
        parked = []
        for entry in self.tracker:
            if entry.state != "free" and entry.fingerprint == fingerprint:
                if entry.state in ("miss", "wait"):
                    parked.append(entry.header)
                entry.state = "free"
                entry.header = None
        return parked


# ============================================================================
# Permission cache
# ============================================================================

@dataclass
class PermissionWay:
    valid: bool = False
    key: int = 0
    entry: PermissionEntry = field(default_factory=PermissionEntry)
    error: int = CLEAN


def permission_key(export, client_id):
    return ((export & 0xFFFF) << 16) | (client_id & 0xFFFF)


def permission_set(key):
    return (key & 0xFF) ^ ((key >> 16) & 0xFF)


class PermissionCache:
    def __init__(self):
        self.sets = [[PermissionWay() for _ in range(PERM_WAYS)] for _ in range(PERM_SETS)]
        self.victim = [0] * PERM_SETS

    def clear(self):
        self.__init__()

    def lookup(self, key):
        """Way holding the key, or None."""
        ways = self.sets[permission_set(key)]
        for number, way in enumerate(ways):
            if way.valid and way.key == key:
                return number
        return None

    def fill(self, key, entry):
        set_index = permission_set(key)
        ways = self.sets[set_index]
        target = self.lookup(key)
        if target is None:
            invalid = [number for number, way in enumerate(ways) if not way.valid or way.error == DOUBLE]
            if invalid:
                target = invalid[0]
            else:
                target = self.victim[set_index]
                self.victim[set_index] ^= 1
        ways[target] = PermissionWay(True, key, entry)

    def invalidate(self, key):
        target = self.lookup(key)
        if target is not None:
            self.sets[permission_set(key)][target] = PermissionWay()


def effective_ids(entry, uid, gid, a1_gid_squash=False):
    """Effective uid and gid after root and all squash."""
    if entry.all_squash:
        return entry.anon_uid, entry.anon_gid
    if entry.root_squash:
        effective_uid = entry.anon_uid if uid == 0 else uid
        effective_gid = entry.anon_gid if (a1_gid_squash and gid == 0) else gid
        return effective_uid, effective_gid
    return uid, gid


# ============================================================================
# Block
# ============================================================================

class Block:
    """Nules-FHC at transaction level.

    Revision "A0" keeps a lookup threshold of 0 and squashes only uid 0.
    Revision "A1" keeps two tracker entries free and also maps gid 0 to the
    anonymous gid under root squash.
    """

    def __init__(self, revision="A0", tracker_depth=TRACKER_DEPTH, c_rounds=1, d_rounds=3):
        if revision not in ("A0", "A1"):
            raise ValueError(revision)
        self.revision = revision
        self.c_rounds = c_rounds
        self.d_rounds = d_rounds
        threshold = 2 if revision == "A1" else 0
        self.slices = [Slice(tracker_depth, threshold) for _ in range(SLICES)]
        self.permissions = PermissionCache()
        self.notices = []
        self.notice_table = []
        self.counters = dict(tag_corrected=0, tag_uncorrectable=0, data_corrected=0,
                             data_uncorrectable=0, perm_corrected=0, perm_uncorrectable=0,
                             notice_dropped=0)

        # ring side
        self.ring_keys = [0, 0, 0, 0]
        self.committed_key = None
        self.commit_pending = False

        # core side
        self.core_key = None

    # ------------------------------------------------------------------------
    # Ring registers
    # ------------------------------------------------------------------------

    def ring_write(self, address, value):
        value &= 0xFFFFFFFF
        if address <= RING_KEY3:
            self.ring_keys[address] = value
        elif address == RING_KEY_COMMIT and value & 1:
            self.committed_key = tuple(self.ring_keys)
            self.commit_pending = True
            self._take_key()

    def ring_read(self, address):
        if address <= RING_KEY3:
            return self.ring_keys[address]
        if address == RING_STATUS:
            return (int(self.committed_key is not None) | (int(self.commit_pending) << 1)
                    | (int(self.core_key is not None) << 2))
        pairs = {
            RING_TAG_ECC: ("tag_corrected", "tag_uncorrectable"),
            RING_DATA_ECC: ("data_corrected", "data_uncorrectable"),
            RING_PERM_ECC: ("perm_corrected", "perm_uncorrectable"),
        }
        if address in pairs:
            low, high = pairs[address]
            return self.counters[low] | (self.counters[high] << 16)
        if address == RING_NOTICE_DROP:
            return self.counters["notice_dropped"]
        return 0

    def ring_reset(self):
        self.ring_keys = [0, 0, 0, 0]
        self.committed_key = None
        self.commit_pending = False

    def core_reset(self):
        """Core reset: clears the core's state and fetches the committed key again."""
        ring = (self.ring_keys, self.committed_key)
        depth = len(self.slices[0].tracker)
        self.__init__(self.revision, depth, self.c_rounds, self.d_rounds)
        self.ring_keys, self.committed_key = ring
        self.core_key = self.committed_key

    def outstanding(self):
        return sum(1 for block_slice in self.slices for entry in block_slice.tracker
                   if entry.state in ("miss", "wait"))

    def _take_key(self):
        """The core loads a commit once every accepted request is answered."""
        if not self.commit_pending or self.outstanding():
            return
        if self.core_key is not None:
            for block_slice in self.slices:
                block_slice.clear_tags()
        self.core_key = self.committed_key
        self.commit_pending = False

    def admission_open(self):
        return self.core_key is not None and not self.commit_pending

    # ------------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------------

    def fingerprint(self, handle):
        k0, k1 = key_halves(self.core_key)
        return siphash(k0, k1, bytes(handle), self.c_rounds, self.d_rounds)

    def request(self, beats):
        """One request as (data, last) beats.

        Returns a Response, "parked" or "blocked". A blocked request was not
        accepted and leaves no trace.
        """
        header = Header.unpack(beats[0][0] & ((1 << 128) - 1))
        last_index = next((index for index, (_, last) in enumerate(beats) if last), len(beats) - 1)
        beats = beats[:last_index + 1]

        if not self.admission_open():
            return "blocked"

        length = header.length
        if length == 0 or length > MAX_HANDLE_BYTES or len(beats) != beats_required(length):
            return Response(header.request_id, MALFORMED)

        fingerprint = self.fingerprint(handle_bytes(beats, length))
        slice_index, set_index, _ = split_fingerprint(fingerprint)
        block_slice = self.slices[slice_index]
        if not block_slice.accepts_lookup():
            return "blocked"

        # tag words
        for way in block_slice.sets[set_index]:
            if way.tag_error == SINGLE:
                self._count("tag_corrected")
                way.tag_error = CLEAN
            elif way.tag_error == DOUBLE:
                self._count("tag_uncorrectable")
        hit_way = block_slice.find(fingerprint)
        for way in block_slice.sets[set_index]:
            if way.tag_error == DOUBLE:
                way.valid = False
                way.tag = 0
                way.tag_error = CLEAN

        if hit_way is None:
            if block_slice.owner_exists(fingerprint):
                block_slice.allocate("wait", fingerprint, header)
            else:
                block_slice.allocate("miss", fingerprint, header)
                self.notices.append((MISS_KIND_HANDLE, fingerprint))
            return "parked"

        way = block_slice.sets[set_index][hit_way]
        block_slice.plru[set_index].touch(hit_way)
        if way.data_error == DOUBLE:
            self._count("data_uncorrectable")
            way.valid = False
            way.tag = 0
            way.data_error = CLEAN
            return Response(header.request_id, ECC)
        if way.data_error == SINGLE:
            self._count("data_corrected")
        return self._permission_check(header, way.data)

    def _permission_check(self, header, data):
        key = permission_key(data.export, header.client_id)
        ways = self.permissions.sets[permission_set(key)]
        hit = None
        for way in ways:
            if way.valid and way.key == key:
                hit = way
        for way in ways:
            if way.error == SINGLE:
                self._count("perm_corrected")
            elif way.error == DOUBLE:
                self._count("perm_uncorrectable")
                if way is hit:
                    return Response(header.request_id, ECC)

        if hit is None:
            self._permission_notice(key)
            return Response(header.request_id, PERM_MISS)

        entry = hit.entry
        if header.flavor >= 8 or not (entry.flavor_mask >> header.flavor) & 1:
            return Response(header.request_id, WRONGSEC)
        if not (entry.op_mask >> header.op_class) & 1:
            return Response(header.request_id, ACCESS)
        uid, gid = effective_ids(entry, header.uid, header.gid, self.revision == "A1")
        return Response(header.request_id, OK, data.inode, data.export, data.extent, data.flags, uid, gid)

    def _permission_notice(self, key):
        if key in self.notice_table:
            return
        if len(self.notice_table) >= NOTICE_TABLE_ROWS:
            self._count("notice_dropped")
            return
        self.notice_table.append(key)
        self.notices.append((MISS_KIND_PERMISSION, key))

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def take_notices(self):
        notices, self.notices = self.notices, []
        return notices

    # ------------------------------------------------------------------------
    # Fill port
    # ------------------------------------------------------------------------

    def fill(self, command, key, data=0):
        """One fill port command. Returns the responses of the lookups it releases."""
        responses = []
        if command in (PERM_FILL, PERM_INVALIDATE):
            permission = key & 0xFFFFFFFF
            if command == PERM_FILL:
                self.permissions.fill(permission, PermissionEntry.unpack(data))
            else:
                self.permissions.invalidate(permission)
            if permission in self.notice_table:
                self.notice_table.remove(permission)
            return responses
        if command == RESERVED:
            return responses

        if command == HANDLE_FLUSH:
            for block_slice in self.slices:
                block_slice.clear_tags()
            return responses

        fingerprint = key & MASK64
        slice_index, set_index, tag = split_fingerprint(fingerprint)
        block_slice = self.slices[slice_index]
        ways = block_slice.sets[set_index]

        if command in (HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD):
            if command == HANDLE_INVALIDATE_HOLD and block_slice.free_entries() == 0:
                raise HoldWouldWait(hex(fingerprint))
            holder = block_slice.find(fingerprint)
            if holder is not None:
                ways[holder] = Way()
            if command == HANDLE_INVALIDATE_HOLD:
                block_slice.allocate("held", fingerprint)
            return responses

        handle = HandleData.unpack(data)
        if command == HANDLE_FILL:
            target = block_slice.fill_way(fingerprint)
            ways[target] = Way(True, tag, handle)
            block_slice.plru[set_index].touch(target)

        for header in block_slice.release(fingerprint):
            if command == HANDLE_FILL:
                responses.append(self._permission_check(header, handle))
            else:
                responses.append(Response(header.request_id, STALE))
        self._take_key()
        return responses

    # ------------------------------------------------------------------------
    # Error injection
    # ------------------------------------------------------------------------

    def inject_tag_error(self, fingerprint, way, kind):
        slice_index, set_index, _ = split_fingerprint(fingerprint)
        self.slices[slice_index].sets[set_index][way].tag_error = kind

    def inject_data_error(self, fingerprint, way, kind):
        slice_index, set_index, _ = split_fingerprint(fingerprint)
        self.slices[slice_index].sets[set_index][way].data_error = kind

    def inject_permission_error(self, key, way, kind):
        self.permissions.sets[permission_set(key)][way].error = kind
