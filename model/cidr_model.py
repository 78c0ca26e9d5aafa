# ============================================================================
# cidr_model.py  Reference model of the unit's function
# ============================================================================

import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "common" / "cidr_pkg.sv"


def package_constant(text, name):
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"{name} not found as an integer localparam of the package")
    return int(found.group(1))


# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------
HOSTS = 4
DEVICES = 4
LANES = 2
LOCAL_IDS = 16
COUNTER_MASK = 0xFFFF

# Tag layout as the package derives it; half 1 starts at 2^INDEX_BITS
TAGS_PER_HOST = package_constant(PACKAGE_PATH.read_text(), "TAGS_PER_HOST")
HALF_TAGS = TAGS_PER_HOST // 2
INDEX_BITS = (HALF_TAGS - 1).bit_length()
TAG_BITS = INDEX_BITS + 1
INDEX_MASK = (1 << INDEX_BITS) - 1

WRITE_PULL = 0b0001
FAST_GO_WRITE_PULL = 0b1101
NON_FINAL = (WRITE_PULL, FAST_GO_WRITE_PULL)

EVENT_UNMAPPED = 0
EVENT_PROTOCOL = 1
EVENT_DED = 2
EVENT_SEC = 3
IRQ_OVERFLOW = 16

ID_VALUE = 0x43494452
REVISION = 0x13

# DED_LOG flags
LOG_VALID = 1 << 31
LOG_OVERRUN = 1 << 30

# Global registers, byte offsets
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_BIST_FAIL = 0x014
REG_OVERFLOW_COUNT = 0x018
REG_PARAMS = 0x01C

# Partition registers, word addresses
WORD_MAP = 0x00
WORD_INJ_MASK = 0x10
WORD_INJ_CTRL = 0x11
WORD_REQ_COUNT = (0x20, 0x21)
WORD_RSP_COUNT = (0x22, 0x23)
WORD_UNMAPPED = 0x24
WORD_SPURIOUS = 0x25
WORD_WRONG_LANE = 0x26
WORD_SEC_COUNT = 0x27
WORD_DED_COUNT = 0x28
WORD_DRAIN_DROPS = 0x29
WORD_DED_LOG = (0x2A, 0x2B)
WORD_FREE = (0x30, 0x31)
WORD_OUTSTANDING = (0x32, 0x33)

COUNTER_WORDS = {
    WORD_UNMAPPED: "unmapped",
    WORD_SPURIOUS: "spurious",
    WORD_WRONG_LANE: "wrong_lane",
    WORD_SEC_COUNT: "sec",
    WORD_DED_COUNT: "ded",
    WORD_DRAIN_DROPS: "drain_drops",
}


def partition_address(host, word):
    return 0x1000 + 0x400 * host + 4 * word


def is_final(opcode):
    return opcode not in NON_FINAL


def make_tag(half, index):
    return half << INDEX_BITS | index


def tag_half(tag):
    return tag >> INDEX_BITS


def tag_index(tag):
    return tag & INDEX_MASK


# ----------------------------------------------------------------------------
# Message fields
# ----------------------------------------------------------------------------
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low, field):
    width_mask = (1 << (high - low + 1)) - 1
    return (value & ~(width_mask << low)) | ((field & width_mask) << low)


def header(opcode, cqid, nt, cache_id, host, address):
    value = opcode & 0x1F
    value |= (cqid & 0xFFF) << 5
    value |= (nt & 1) << 17
    value |= (cache_id & 0xF) << 18
    value |= (host & 0x3) << 22
    value |= (address & ((1 << 40) - 1)) << 24
    return value


def response(opcode, data, pre, cqid, cache_id):
    value = opcode & 0xF
    value |= (data & 0xFFF) << 4
    value |= (pre & 0x3) << 16
    value |= (cqid & 0xFFF) << 18
    value |= (cache_id & 0xF) << 30
    return value


def map_entry(valid, device, cache_id):
    return (valid & 1) | ((device & 3) << 1) | ((cache_id & 0xF) << 4)


def ded_log(tag, final, overrun=False):
    return LOG_VALID | (LOG_OVERRUN if overrun else 0) | int(final) << 16 | tag & ((1 << TAG_BITS) - 1)


# ----------------------------------------------------------------------------
# Outcomes
# ----------------------------------------------------------------------------
@dataclass
class Stamped:
    host: int
    lane: int
    header: int
    tag: int
    device: int


@dataclass
class Delivered:
    host: int
    lane: int
    device: int
    data: int
    final: bool
    tag: int


@dataclass
class Dropped:
    host: int
    reason: str


@dataclass
class RemapEntry:
    cqid: int
    device: int
    cache_id: int
    opcode: int
    flipped_bits: int


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
class Partition:

    def __init__(self, host):
        self.host = host
        self.reset()

    def reset(self):
        self.map = [0] * LOCAL_IDS
        self.inject_mask = 0
        self.inject_armed = [False, False]
        self.counters = {name: 0 for name in COUNTER_WORDS.values()}
        self.request_count = [0, 0]
        self.response_count = [0, 0]
        self.ded_log = [0, 0]
        self.entries = {}
        self.outstanding = set()
        self.in_flight = set()
        self.fresh = [0, 0]
        self.free_list = [deque(), deque()]
        self.waiting = [deque(), deque()]
        self.events = 0
        self.draining = False

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def event(self, kind):
        self.events |= 1 << kind

    # Cache ID map: the lowest valid match wins
    def lookup(self, device, cache_id):
        for index, value in enumerate(self.map):
            if value & 1 and bits(value, 2, 1) == device and bits(value, 7, 4) == cache_id:
                return index
        return None

    def free_count(self, half):
        return HALF_TAGS - self.fresh[half] + len(self.free_list[half])

    def outstanding_count(self, half):
        return sum(1 for tag in self.outstanding if tag_half(tag) == half)

    # Oldest free tag: never-used ones first, then in the order freed
    def pop_tag(self, half):
        if self.fresh[half] < HALF_TAGS:
            tag = make_tag(half, self.fresh[half])
            self.fresh[half] += 1
            return tag
        if self.free_list[half]:
            return self.free_list[half].popleft()
        return None

    def request(self, lane, device, original):
        local_id = self.lookup(device, bits(original, 21, 18))
        if local_id is None:
            self.count("unmapped")
            self.event(EVENT_UNMAPPED)
            return [Dropped(self.host, "unmapped")]
        self.waiting[lane].append((device, original, local_id))
        return self.issue(lane)

    def issue(self, lane):
        stamped = []
        while self.waiting[lane]:
            tag = self.pop_tag(lane)
            if tag is None:
                break
            device, original, local_id = self.waiting[lane].popleft()
            flipped = 0
            if self.inject_armed[lane]:
                flipped = bin(self.inject_mask & 0x1FFFFFFF).count("1")
                self.inject_armed[lane] = False
            self.entries[tag] = RemapEntry(bits(original, 16, 5), device, bits(original, 21, 18),
                                           bits(original, 4, 0), flipped)
            self.outstanding.add(tag)
            out = place(original, 16, 5, tag)
            out = place(out, 21, 18, local_id)
            out = place(out, 23, 22, 0)
            self.request_count[lane] = (self.request_count[lane] + 1) & COUNTER_MASK
            stamped.append(Stamped(self.host, lane, out, tag, device))
        return stamped

    def response(self, lane, data):
        if self.draining:
            self.count("drain_drops")
            return Dropped(self.host, "drain")
        cqid = bits(data, 29, 18)
        opcode = bits(data, 3, 0)
        final = is_final(opcode)
        if cqid >> TAG_BITS or tag_index(cqid) >= HALF_TAGS:
            self.count("spurious")
            self.event(EVENT_PROTOCOL)
            return Dropped(self.host, "spurious")
        if tag_half(cqid) != lane:
            self.count("wrong_lane")
            self.event(EVENT_PROTOCOL)
            return Dropped(self.host, "wrong_lane")
        tag = cqid
        if tag not in self.outstanding:
            self.count("spurious")
            self.event(EVENT_PROTOCOL)
            return Dropped(self.host, "spurious")
        entry = self.entries[tag]
        if final:
            self.outstanding.discard(tag)
        if entry.flipped_bits >= 2:
            if entry.flipped_bits > 2:
                raise ValueError("more than two flipped bits are not specified")
            self.count("ded")
            self.event(EVENT_DED)
            self.ded_log[lane] = ded_log(tag, final, overrun=bool(self.ded_log[lane] & LOG_VALID))
            if final:
                self.free(lane, [], [tag])
            return Dropped(self.host, "ded")
        if entry.flipped_bits == 1:
            self.count("sec")
            self.event(EVENT_SEC)
        if final:
            self.in_flight.add(tag)
        restored = place(data, 29, 18, entry.cqid)
        restored = place(restored, 33, 30, entry.cache_id)
        self.response_count[lane] = (self.response_count[lane] + 1) & COUNTER_MASK
        return Delivered(self.host, lane, entry.device, restored, final, tag)

    # A release and an internal free in one cycle: the release first
    def free(self, half, released, internal):
        for tag in list(released) + list(internal):
            if tag_half(tag) != half:
                raise ValueError(f"tag {tag} is not of half {half}")
            self.in_flight.discard(tag)
            self.free_list[half].append(tag)

    def release(self, tag):
        half = tag_half(tag)
        if tag not in self.in_flight:
            raise ValueError(f"release of tag {tag}, which is not in flight")
        self.free(half, [tag], [])
        return self.issue(half)

    def read(self, word):
        if word < LOCAL_IDS:
            return self.map[word]
        if word == WORD_INJ_MASK:
            return self.inject_mask
        if word == WORD_INJ_CTRL:
            return int(self.inject_armed[0]) | (int(self.inject_armed[1]) << 1)
        if word in WORD_REQ_COUNT:
            return self.request_count[WORD_REQ_COUNT.index(word)]
        if word in WORD_RSP_COUNT:
            return self.response_count[WORD_RSP_COUNT.index(word)]
        if word in COUNTER_WORDS:
            return self.counters[COUNTER_WORDS[word]]
        if word in WORD_DED_LOG:
            return self.ded_log[WORD_DED_LOG.index(word)]
        if word in WORD_FREE:
            return self.free_count(WORD_FREE.index(word))
        if word in WORD_OUTSTANDING:
            return self.outstanding_count(WORD_OUTSTANDING.index(word))
        return 0

    def write(self, word, value):
        if word < LOCAL_IDS:
            self.map[word] = value & 0xF7
        elif word == WORD_INJ_MASK:
            self.inject_mask = value & 0x1FFFFFFF
        elif word == WORD_INJ_CTRL:
            self.inject_armed = [bool(value & 1), bool(value & 2)]
        elif word in WORD_DED_LOG:
            self.ded_log[WORD_DED_LOG.index(word)] &= ~(LOG_VALID | LOG_OVERRUN)


# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------
class Unit:

    def __init__(self):
        self.partitions = [Partition(host) for host in range(HOSTS)]
        self.reset()

    def reset(self):
        for partition in self.partitions:
            partition.reset()
            partition.draining = True
        self.traffic_enable = 0
        self.drain_ended = False
        self.irq_status = 0
        self.irq_enable = 0
        self.overflow_count = 0
        self.ports_closed = False
        self.bist_done = False
        self.bist_fail = 0

    def end_drain(self):
        self.drain_ended = True
        for partition in self.partitions:
            partition.draining = False

    @property
    def credits_started(self):
        return self.drain_ended and self.traffic_enable == 1

    def collect_events(self):
        for host, partition in enumerate(self.partitions):
            self.irq_status |= partition.events << (4 * host)
            partition.events = 0

    @property
    def irq(self):
        self.collect_events()
        return int((self.irq_status & self.irq_enable) != 0)

    # Device request ports
    def device_request(self, device, lane, original, credit_clear=False):
        if credit_clear or not self.credits_started or self.ports_closed:
            self.overflow_count = (self.overflow_count + 1) & COUNTER_MASK
            self.irq_status |= 1 << IRQ_OVERFLOW
            return [Dropped(bits(original, 23, 22), "overflow")]
        host = bits(original, 23, 22)
        outcome = self.partitions[host].request(lane, device, original)
        self.collect_events()
        return outcome

    # Host response ports; a delivered final response releases its tag
    def host_response(self, host, lane, data, accept=True):
        outcome = self.partitions[host].response(lane, data)
        self.collect_events()
        if isinstance(outcome, Delivered) and outcome.final and accept:
            return outcome, self.partitions[host].release(outcome.tag)
        return outcome, []

    def release(self, host, tag):
        return self.partitions[host].release(tag)

    # A register write and a host response close together. Offset counts the
    # cycles from the write's cfg_ack to the response's err_event pulse, and a
    # pulse in the cycle of the cfg_ack or later comes after the write.
    def write_and_response(self, address, value, host, lane, data, offset):
        if offset >= 0:
            self.write(address, value)
            return self.host_response(host, lane, data)
        outcome = self.host_response(host, lane, data)
        self.write(address, value)
        return outcome

    def status(self):
        return (int(self.drain_ended) | (int(self.credits_started) << 1) | (int(self.ports_closed) << 2)
                | (int(self.bist_done) << 4))

    def read(self, address):
        self.collect_events()
        if 0x1000 <= address < 0x2000:
            host = (address - 0x1000) // 0x400
            return self.partitions[host].read(((address - 0x1000) % 0x400) // 4)
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.traffic_enable
        if address == REG_STATUS:
            return self.status()
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_BIST_FAIL:
            return self.bist_fail
        if address == REG_OVERFLOW_COUNT:
            return self.overflow_count
        if address == REG_PARAMS:
            return REVISION << 16 | TAGS_PER_HOST
        return 0

    def write(self, address, value):
        self.collect_events()
        if 0x1000 <= address < 0x2000:
            host = (address - 0x1000) // 0x400
            self.partitions[host].write(((address - 0x1000) % 0x400) // 4, value)
        elif address == REG_CTRL:
            self.traffic_enable = value & 1
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0x1FFFF
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0x1FFFF

    # Memory BIST: ports closed until reset, every SRAM good
    def run_bist(self):
        self.ports_closed = True
        self.bist_done = True
        self.bist_fail = 0
