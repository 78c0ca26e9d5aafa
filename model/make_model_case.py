#!/usr/bin/env python3
# ============================================================================
# make_model_case.py  Directed testbench case from the reference model
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cidr_model as m  # noqa: E402

CASE_PATH = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_case.hex"

# ----------------------------------------------------------------------------
# Record layout, 256 bits a line
# ----------------------------------------------------------------------------
MAGIC = 0xA5
WRITE = 0x01
READ = 0x02
REQUEST = 0x03
RESPONSE = 0x04
SYNC = 0x05
MAP = 0x06
ARM = 0x07
DRAIN = 0x08
END = 0x0F

DROPPED = 0x80


def record(operation, port=0, address=0, value=0, word0=0, word1=0):
    return ((operation & 0xFF) << 248 | (port & 0xFF) << 240 | (address & 0xFFFF) << 224
            | (value & 0xFFFFFFFF) << 192 | (word0 & (1 << 64) - 1) << 128 | (word1 & (1 << 64) - 1) << 64)


class Case:

    def __init__(self, seed):
        self.unit = m.Unit()
        self.random = random.Random(seed)
        self.records = []
        self.serial = 0
        self.local_ids = {}

    # Register bus
    def write(self, address, value):
        self.unit.write(address, value)
        self.records.append(record(WRITE, address=address, value=value))

    def read(self, address, mask=0xFFFFFFFF):
        self.records.append(record(READ, address=address, value=self.unit.read(address), word0=mask))

    def map(self, host, index, value):
        self.unit.write(m.partition_address(host, m.WORD_MAP + index), value)
        self.records.append(record(MAP, port=host, address=index, value=value))

    def arm(self, host, half, mask):
        self.write(m.partition_address(host, m.WORD_INJ_MASK), mask)
        self.write(m.partition_address(host, m.WORD_INJ_CTRL), 1 << half)
        weight = min(bin(mask).count("1"), 2)
        self.records.append(record(ARM, port=host | half << 2, address=weight))

    def drain(self):
        self.unit.end_drain()
        self.records.append(record(DRAIN))

    def sync(self, gap=0):
        self.records.append(record(SYNC, value=gap))

    # Device requests: the address carries the device and a serial number
    def header(self, device, host, cache_id):
        self.serial += 1
        address = self.random.getrandbits(14) << 26 | device << 24 | self.serial
        return m.header(self.random.getrandbits(5), self.random.getrandbits(12), self.random.getrandbits(1),
                        cache_id, host, address)

    def request(self, device, lane, host, cache_id):
        original = self.header(device, host, cache_id)
        outcome = self.unit.device_request(device, lane, original)
        if len(outcome) == 1 and isinstance(outcome[0], m.Dropped):
            self.records.append(record(REQUEST, port=device | lane << 2 | DROPPED, word0=original))
            return None
        if len(outcome) != 1:
            raise RuntimeError("a request of the case waits for a tag")
        stamped = outcome[0]
        self.local_ids[(host, stamped.tag)] = m.bits(stamped.header, 21, 18)
        self.records.append(record(REQUEST, port=device | lane << 2, word0=original, word1=stamped.header))
        return stamped.tag

    # Host responses: data [15:4] carries the tag, then the host, for the bench
    def response_data(self, host, tag, opcode, cqid=None):
        data = host << m.TAG_BITS | tag & ((1 << m.TAG_BITS) - 1)
        spare = 12 - m.TAG_BITS - 2
        if spare > 0:
            data |= self.random.getrandbits(spare) << (m.TAG_BITS + 2)
        return m.response(opcode, data, self.random.getrandbits(2), tag if cqid is None else cqid,
                          self.local_ids.get((host, tag), 0))

    def response(self, host, lane, tag, opcode, cqid=None):
        data = self.response_data(host, tag, opcode, cqid)
        outcome, stamped = self.unit.host_response(host, lane, data)
        if stamped:
            raise RuntimeError("a release of the case stamps a waiting request")
        if isinstance(outcome, m.Delivered):
            self.records.append(record(RESPONSE, port=host | lane << 2 | outcome.device << 4, word0=data,
                                       word1=outcome.data))
        else:
            self.records.append(record(RESPONSE, port=host | lane << 2 | DROPPED, word0=data))
        return outcome

    def lines(self):
        body = [record(MAGIC, value=len(self.records) + 1)] + self.records + [record(END)]
        return [f"{line:064x}" for line in body]


# ----------------------------------------------------------------------------
# The case
# ----------------------------------------------------------------------------
def build(seed=7):
    case = Case(seed)
    unit = case.unit
    issue = case.request

    # Maps: distinct pairs, a duplicate that never wins, an invalid entry
    for host in range(m.HOSTS):
        for index in range(12):
            case.map(host, index, m.map_entry(1, (index + host) % 4, (3 * index + host) % 16))
        case.map(host, 12, unit.partitions[host].map[2])
        case.map(host, 13, m.map_entry(0, 1, 15))
        case.map(host, 14, m.map_entry(1, 2, 14))
        case.map(host, 15, unit.partitions[host].map[14])
    case.drain()
    case.write(m.REG_CTRL, 1)
    case.read(m.REG_STATUS, 0x3)
    for word in m.WORD_DED_LOG:
        case.read(m.partition_address(2, word))

    def cache_id_of(host, index):
        return m.bits(unit.partitions[host].map[index], 7, 4)

    def device_of(host, index):
        return m.bits(unit.partitions[host].map[index], 2, 1)

    # Requests, one device and one host lane at a time
    outstanding = {(host, lane): [] for host in range(m.HOSTS) for lane in range(m.LANES)}
    for host in range(m.HOSTS):
        for lane in range(m.LANES):
            for index in (0, 2, 5, 14, 9):
                device = device_of(host, index)
                tag = issue(device, lane, host, cache_id_of(host, index))
                outstanding[(host, lane)].append(tag)
                case.sync()
    issue(1, 0, 2, 15)
    issue(1, 1, 3, 15)
    case.sync(30)

    # Finals in a new order, WritePull and GO, Fast_GO_WritePull and ExtCmp
    for host in range(m.HOSTS):
        for lane in range(m.LANES):
            tags = outstanding[(host, lane)]
            # Each final waits for its release, so the free order is known
            case.response(host, lane, tags[1], m.WRITE_PULL)
            case.response(host, lane, tags[3], m.FAST_GO_WRITE_PULL)
            case.response(host, lane, tags[2], 0b0100)
            case.sync(8)
            case.response(host, lane, tags[1], 0b0101)
            case.sync(8)
            case.response(host, lane, tags[3], 0b0110)
            case.sync(8)
            outstanding[(host, lane)] = [tags[0], tags[4]]

    # Protocol errors: never issued, twice, wrong lane, above the width and the half's range
    case.response(0, 0, m.make_tag(0, 200), 0b0100)
    case.response(1, 1, outstanding[(1, 1)][0], 0b0100)
    case.response(1, 1, outstanding[(1, 1)][0], 0b0100)
    case.response(2, 1, outstanding[(2, 0)][0], 0b0100)
    case.response(2, 0, outstanding[(2, 0)][0], 0b1000)
    case.response(3, 0, m.make_tag(0, 5), 0b0100, cqid=0x800 | m.make_tag(0, 5))
    case.response(3, 1, m.make_tag(1, 5), 0b0100, cqid=0x800 | 1 << m.TAG_BITS | m.make_tag(1, 5))
    if m.HALF_TAGS < 1 << m.INDEX_BITS:
        case.response(3, 0, m.make_tag(0, m.HALF_TAGS), 0b0100)
        case.response(3, 1, m.make_tag(1, m.INDEX_MASK), 0b0100)
    outstanding[(1, 1)].pop(0)
    outstanding[(2, 0)].pop(0)
    case.sync(10)

    # New map for host 0 while its tags are outstanding: the entries restore
    for index in range(12):
        case.map(0, index, m.map_entry(1, (index + 1) % 4, (5 * index + 2) % 16))
    for lane in range(m.LANES):
        for tag in outstanding[(0, lane)]:
            case.response(0, lane, tag, 0b1111)
        case.sync()
        outstanding[(0, lane)] = []

    # Single-bit and double-bit errors by injection
    case.arm(1, 0, 1 << 3)
    case.read(m.partition_address(1, m.WORD_INJ_CTRL), 0x3)
    tag = issue(device_of(1, 4), 0, 1, cache_id_of(1, 4))
    case.sync()
    case.read(m.partition_address(1, m.WORD_INJ_CTRL), 0x3)
    case.response(1, 0, tag, 0b0100)
    case.sync()

    case.arm(2, 1, 1 << 7 | 1 << 20)
    tag = issue(device_of(2, 6), 1, 2, cache_id_of(2, 6))
    case.sync()
    case.response(2, 1, tag, 0b0100)
    case.sync(8)
    case.read(m.partition_address(2, m.WORD_DED_LOG[1]))

    case.arm(3, 0, 1 << 1 | 1 << 28)
    tag = issue(device_of(3, 7), 0, 3, cache_id_of(3, 7))
    case.sync()
    case.response(3, 0, tag, m.WRITE_PULL)
    case.sync(8)
    case.read(m.partition_address(3, m.WORD_OUTSTANDING[0]), 0x3FF)
    case.read(m.partition_address(3, m.WORD_DED_LOG[0]))
    case.response(3, 0, tag, 0b0100)
    case.sync(8)
    case.read(m.partition_address(3, m.WORD_OUTSTANDING[0]), 0x3FF)
    case.read(m.partition_address(3, m.WORD_DED_LOG[0]))
    case.write(m.partition_address(3, m.WORD_DED_LOG[0]), 0xFFFF_FFFF)
    case.read(m.partition_address(3, m.WORD_DED_LOG[0]))

    case.arm(0, 1, 1 << 16)
    tag = issue(device_of(0, 3), 1, 0, cache_id_of(0, 3))
    case.sync()
    case.response(0, 1, tag, m.WRITE_PULL)
    case.sync()
    case.response(0, 1, tag, 0b0100)
    case.sync()

    # Half 1 of host 3 runs out of never-used tags, then reuses in freed order
    partition = unit.partitions[3]
    device = device_of(3, 5)
    cache_id = cache_id_of(3, 5)
    batch = []
    while partition.fresh[1] < m.HALF_TAGS:
        batch.append(issue(device, 1, 3, cache_id))
    case.sync()
    order = [batch[i] for i in (17, 3, 40, 41, 200, 0, 99, 150, 7, 8, 250, 64)]
    for tag in order:
        case.response(3, 1, tag, 0b0100)
        case.sync(8)
    reused = []
    for _ in range(partition.free_count(1)):
        reused.append(issue(device, 1, 3, cache_id))
    case.sync()
    for tag in [tag for tag in batch if tag not in order] + reused:
        case.response(3, 1, tag, 0b0110)
    case.sync()
    for (host, lane), tags in outstanding.items():
        for tag in tags:
            case.response(host, lane, tag, 0b0100)
        case.sync()
    case.sync(40)

    # Registers
    for host in range(m.HOSTS):
        for word in range(m.LOCAL_IDS):
            case.read(m.partition_address(host, word), 0xF7)
        case.read(m.partition_address(host, m.WORD_INJ_CTRL), 0x3)
        for word in (*m.WORD_REQ_COUNT, *m.WORD_RSP_COUNT, *m.COUNTER_WORDS, *m.WORD_DED_LOG):
            case.read(m.partition_address(host, word))
        for word in (*m.WORD_FREE, *m.WORD_OUTSTANDING):
            case.read(m.partition_address(host, word), 0x3FF)
    case.read(m.REG_IRQ_STATUS, 0x1FFFF)
    case.read(m.REG_OVERFLOW_COUNT, 0xFFFF)
    case.read(m.REG_PARAMS)
    case.write(m.REG_IRQ_STATUS, 0x0000F)
    case.read(m.REG_IRQ_STATUS, 0x1FFFF)
    case.read(m.REG_STATUS, 0x1F)
    return case


def text(seed=7):
    banner = "// " + "=" * 76
    header = [banner, "// model_case.hex  Directed case written by model/make_model_case.py", banner]
    return "\n".join(header + build(seed).lines()) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the directed testbench case from the reference model")
    parser.add_argument("--output", type=Path, default=CASE_PATH)
    parser.add_argument("--check", action="store_true", help="compare with the file instead of writing it")
    arguments = parser.parse_args()
    content = text()
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != content:
            print(f"{arguments.output} differs from the model's case", file=sys.stderr)
            return 1
        return 0
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
