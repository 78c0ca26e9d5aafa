# ============================================================================
# test_model.py  Tests of the reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cidr_model as m  # noqa: E402
import make_model_case  # noqa: E402


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
@pytest.fixture
def unit():
    unit = m.Unit()
    for host in range(m.HOSTS):
        for device in range(m.DEVICES):
            unit.write(m.partition_address(host, device), m.map_entry(1, device, 4 + device))
    unit.end_drain()
    unit.write(m.REG_CTRL, 1)
    return unit


def send(unit, device, lane, host, cache_id, cqid=0x123, address=0x55):
    return unit.device_request(device, lane, m.header(0x1A, cqid, 1, cache_id, host, address))


def stamp(unit, device, lane, host, cache_id, cqid=0x123):
    outcome = send(unit, device, lane, host, cache_id, cqid)
    assert len(outcome) == 1 and isinstance(outcome[0], m.Stamped)
    return outcome[0]


def answer(unit, host, lane, tag, opcode=0b0100, local_id=0, cqid=None):
    data = m.response(opcode, 0xABC, 2, tag if cqid is None else cqid, local_id)
    return unit.host_response(host, lane, data)


def counter(unit, host, word):
    return unit.read(m.partition_address(host, word))


# ----------------------------------------------------------------------------
# Cache ID map
# ----------------------------------------------------------------------------
def test_lowest_valid_match_wins(unit):
    unit.write(m.partition_address(0, 9), m.map_entry(1, 2, 6))
    unit.write(m.partition_address(0, 1), m.map_entry(0, 2, 6))
    stamped = stamp(unit, 2, 0, 0, 6)
    assert m.bits(stamped.header, 21, 18) == 2


def test_unmapped_request_is_dropped_and_counted(unit):
    outcome = send(unit, 3, 1, 2, 9)
    assert isinstance(outcome[0], m.Dropped) and outcome[0].reason == "unmapped"
    assert counter(unit, 2, m.WORD_UNMAPPED) == 1
    assert unit.read(m.REG_IRQ_STATUS) == 1 << (4 * 2 + m.EVENT_UNMAPPED)
    assert unit.read(m.partition_address(2, m.WORD_FREE[1])) == m.HALF_TAGS


def test_stamped_header_fields(unit):
    original = m.header(0x1A, 0xFED, 1, 5, 3, 0x12_3456_789A)
    stamped = unit.device_request(1, 1, original)[0]
    assert m.bits(stamped.header, 16, 5) == stamped.tag == 1 << m.INDEX_BITS
    assert m.bits(stamped.header, 21, 18) == 1
    assert m.bits(stamped.header, 23, 22) == 0
    assert m.bits(stamped.header, 4, 0) == 0x1A
    assert m.bits(stamped.header, 17, 17) == 1
    assert m.bits(stamped.header, 63, 24) == 0x12_3456_789A


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------
def test_never_used_tags_in_ascending_order_per_half(unit):
    lane0 = [stamp(unit, 0, 0, 1, 4).tag for _ in range(3)]
    lane1 = [stamp(unit, 0, 1, 1, 4).tag for _ in range(3)]
    assert lane0 == [0, 1, 2]
    assert lane1 == [m.make_tag(1, index) for index in range(3)]


def test_half_range_fills_the_tag_width(unit):
    tags = [stamp(unit, 0, 1, 1, 4).tag for _ in range(m.HALF_TAGS)]
    assert tags[-1] == m.make_tag(1, m.HALF_TAGS - 1) < 1 << m.TAG_BITS
    assert send(unit, 0, 1, 1, 4) == []
    assert counter(unit, 1, m.WORD_FREE[1]) == 0


def test_freed_tags_reused_oldest_first(unit):
    tags = [stamp(unit, 1, 0, 0, 5).tag for _ in range(m.HALF_TAGS)]
    assert send(unit, 1, 0, 0, 5) == []
    for tag in (40, 7, 200):
        _, stamped = answer(unit, 0, 0, tags[tag], local_id=1)
        if tag == 40:
            assert [item.tag for item in stamped] == [40]
    assert [stamp(unit, 1, 0, 0, 5).tag for _ in range(2)] == [7, 200]


def test_release_before_internal_free_in_one_cycle(unit):
    partition = unit.partitions[0]
    partition.fresh[0] = m.HALF_TAGS
    partition.in_flight.add(7)
    partition.free(0, [7], [17])
    assert list(partition.free_list[0]) == [7, 17]


def test_free_and_outstanding_add_up(unit):
    tags = [stamp(unit, 2, 1, 3, 6).tag for _ in range(10)]
    answer(unit, 3, 1, tags[0], opcode=m.WRITE_PULL, local_id=2)
    answer(unit, 3, 1, tags[1], local_id=2)
    free = counter(unit, 3, m.WORD_FREE[1])
    outstanding = counter(unit, 3, m.WORD_OUTSTANDING[1])
    assert (free, outstanding) == (m.HALF_TAGS - 9, 9)


# ----------------------------------------------------------------------------
# Responses
# ----------------------------------------------------------------------------
def test_response_restores_cqid_and_cache_id_from_the_entry(unit):
    stamped = stamp(unit, 3, 0, 2, 7, cqid=0x9A5)
    unit.write(m.partition_address(2, 3), m.map_entry(1, 1, 15))
    delivered, _ = answer(unit, 2, 0, stamped.tag, local_id=3)
    assert delivered.device == 3
    assert m.bits(delivered.data, 29, 18) == 0x9A5
    assert m.bits(delivered.data, 33, 30) == 7
    assert m.bits(delivered.data, 17, 0) == m.bits(m.response(0b0100, 0xABC, 2, 0, 0), 17, 0)


@pytest.mark.parametrize("first, second", [(m.WRITE_PULL, 0b0100), (m.FAST_GO_WRITE_PULL, 0b0110)])
def test_non_final_keeps_the_tag(unit, first, second):
    tag = stamp(unit, 0, 0, 0, 4).tag
    delivered, _ = answer(unit, 0, 0, tag, opcode=first)
    assert not delivered.final
    assert tag in unit.partitions[0].outstanding
    delivered, _ = answer(unit, 0, 0, tag, opcode=second)
    assert delivered.final
    assert tag not in unit.partitions[0].outstanding
    assert list(unit.partitions[0].free_list[0]) == [tag]


def test_duplicate_final_is_spurious(unit):
    tag = stamp(unit, 1, 1, 1, 5).tag
    answer(unit, 1, 1, tag)
    dropped, _ = answer(unit, 1, 1, tag)
    assert dropped.reason == "spurious"
    assert counter(unit, 1, m.WORD_SPURIOUS) == 1
    assert unit.read(m.REG_IRQ_STATUS) & 1 << (4 + m.EVENT_PROTOCOL)


def test_wrong_lane_and_above_range(unit):
    tag = stamp(unit, 1, 0, 1, 5).tag
    dropped, _ = answer(unit, 1, 1, tag)
    assert dropped.reason == "wrong_lane"
    dropped, _ = answer(unit, 1, 0, 5, cqid=0x805)
    assert dropped.reason == "spurious"
    assert counter(unit, 1, m.WORD_WRONG_LANE) == 1
    assert counter(unit, 1, m.WORD_SPURIOUS) == 1
    delivered, _ = answer(unit, 1, 0, tag)
    assert isinstance(delivered, m.Delivered)


@pytest.mark.skipif(m.HALF_TAGS == 1 << m.INDEX_BITS, reason="every index of the half is in range")
@pytest.mark.parametrize("lane, half, index", [(0, 0, m.HALF_TAGS), (1, 1, m.INDEX_MASK), (0, 1, 400), (1, 0, m.HALF_TAGS)])
def test_index_above_the_half_is_spurious(unit, lane, half, index):
    dropped, _ = answer(unit, 0, lane, m.make_tag(half, index))
    assert dropped.reason == "spurious"
    assert counter(unit, 0, m.WORD_SPURIOUS) == 1
    assert counter(unit, 0, m.WORD_WRONG_LANE) == 0


def test_response_in_the_drain_window_is_counted_without_event():
    unit = m.Unit()
    dropped, _ = answer(unit, 2, 1, 300)
    assert dropped.reason == "drain"
    assert counter(unit, 2, m.WORD_DRAIN_DROPS) == 1
    assert unit.read(m.REG_IRQ_STATUS) == 0


def test_request_before_traffic_enable_overflows():
    unit = m.Unit()
    unit.end_drain()
    outcome = send(unit, 0, 0, 0, 4)
    assert outcome[0].reason == "overflow"
    assert unit.read(m.REG_OVERFLOW_COUNT) == 1
    assert unit.read(m.REG_IRQ_STATUS) == 1 << m.IRQ_OVERFLOW


# ----------------------------------------------------------------------------
# SEC-DED by injection
# ----------------------------------------------------------------------------
def arm(unit, host, half, mask):
    unit.write(m.partition_address(host, m.WORD_INJ_MASK), mask)
    unit.write(m.partition_address(host, m.WORD_INJ_CTRL), 1 << half)


def test_injection_is_cleared_by_its_write(unit):
    arm(unit, 0, 1, 0x10)
    assert counter(unit, 0, m.WORD_INJ_CTRL) == 2
    stamp(unit, 0, 0, 0, 4)
    assert counter(unit, 0, m.WORD_INJ_CTRL) == 2
    stamp(unit, 0, 1, 0, 4)
    assert counter(unit, 0, m.WORD_INJ_CTRL) == 0


def test_single_bit_error_is_corrected_on_every_read(unit):
    arm(unit, 3, 0, 1 << 28)
    tag = stamp(unit, 2, 0, 3, 6, cqid=0x321).tag
    first, _ = answer(unit, 3, 0, tag, opcode=m.WRITE_PULL)
    second, _ = answer(unit, 3, 0, tag)
    assert m.bits(first.data, 29, 18) == m.bits(second.data, 29, 18) == 0x321
    assert counter(unit, 3, m.WORD_SEC_COUNT) == 2


def test_double_bit_error_on_final_frees_at_once(unit):
    arm(unit, 1, 1, 0b11)
    tag = stamp(unit, 3, 1, 1, 7).tag
    dropped, _ = answer(unit, 1, 1, tag)
    assert dropped.reason == "ded"
    assert counter(unit, 1, m.WORD_DED_COUNT) == 1
    assert list(unit.partitions[1].free_list[1]) == [tag]
    assert counter(unit, 1, m.WORD_OUTSTANDING[1]) == 0


def test_double_bit_error_on_write_pull_keeps_the_tag(unit):
    arm(unit, 2, 0, 0b101)
    tag = stamp(unit, 0, 0, 2, 4).tag
    answer(unit, 2, 0, tag, opcode=m.WRITE_PULL)
    assert counter(unit, 2, m.WORD_OUTSTANDING[0]) == 1
    answer(unit, 2, 0, tag)
    assert counter(unit, 2, m.WORD_OUTSTANDING[0]) == 0
    assert counter(unit, 2, m.WORD_DED_COUNT) == 2


def test_go_before_write_pull_makes_the_write_pull_spurious(unit):
    arm(unit, 2, 0, 0b101)
    tag = stamp(unit, 0, 0, 2, 4).tag
    answer(unit, 2, 0, tag)
    dropped, _ = answer(unit, 2, 0, tag, opcode=m.WRITE_PULL)
    assert dropped.reason == "spurious"


# ----------------------------------------------------------------------------
# Double-bit error logs
# ----------------------------------------------------------------------------
def ded_logs(unit, host):
    return [counter(unit, host, word) for word in m.WORD_DED_LOG]


def test_ded_log_reads_zero_until_the_first_drop(unit):
    for host in range(m.HOSTS):
        assert ded_logs(unit, host) == [0, 0]
    tag = stamp(unit, 0, 1, 2, 4).tag
    answer(unit, 2, 1, tag)
    assert ded_logs(unit, 2) == [0, 0]


@pytest.mark.parametrize("half", [0, 1])
def test_ded_log_holds_a_final_drop(unit, half):
    tags = [stamp(unit, 1, half, 3, 5).tag for _ in range(6)]
    arm(unit, 3, half, 0b11 << 9)
    tag = stamp(unit, 1, half, 3, 5).tag
    answer(unit, 3, half, tag, local_id=1)
    log = ded_logs(unit, 3)[half]
    assert log == 1 << 31 | 1 << 16 | tag
    assert m.bits(log, 9, 0) == m.make_tag(half, len(tags))
    assert m.bits(log, 9, 9) == half
    assert ded_logs(unit, 3)[1 - half] == 0


def test_ded_log_final_flag_of_write_pull_then_go(unit):
    arm(unit, 0, 0, 0b101)
    tag = stamp(unit, 0, 0, 0, 4).tag
    answer(unit, 0, 0, tag, opcode=m.WRITE_PULL)
    assert ded_logs(unit, 0)[0] == 1 << 31 | tag
    answer(unit, 0, 0, tag, opcode=0b0100)
    assert ded_logs(unit, 0)[0] == 1 << 31 | 1 << 30 | 1 << 16 | tag


def test_ded_log_keeps_the_last_drop_of_each_half(unit):
    first = []
    for half in range(m.LANES):
        arm(unit, 1, half, 0b11)
        first.append(stamp(unit, 2, half, 1, 6).tag)
    arm(unit, 1, 0, 0b110)
    second = stamp(unit, 2, 0, 1, 6).tag
    for half in range(m.LANES):
        answer(unit, 1, half, first[half], opcode=m.FAST_GO_WRITE_PULL, local_id=2)
    answer(unit, 1, 0, second, local_id=2)
    assert ded_logs(unit, 1) == [m.ded_log(second, True, overrun=True), m.ded_log(first[1], False)]
    assert counter(unit, 1, m.WORD_DED_COUNT) == 3


def test_other_drops_leave_the_ded_log(unit):
    arm(unit, 2, 1, 0b1001)
    tag = stamp(unit, 3, 1, 2, 7).tag
    answer(unit, 2, 1, tag, local_id=3)
    logged = ded_logs(unit, 2)
    answer(unit, 2, 1, tag, local_id=3)
    answer(unit, 2, 0, tag, local_id=3)
    answer(unit, 2, 1, m.make_tag(1, 9))
    arm(unit, 2, 1, 1 << 4)
    corrected = stamp(unit, 3, 1, 2, 7).tag
    answer(unit, 2, 1, corrected, local_id=3)
    assert counter(unit, 2, m.WORD_SEC_COUNT) == 1
    assert ded_logs(unit, 2) == logged


def test_ded_log_kept_by_other_writes_and_bist_until_reset(unit):
    arm(unit, 0, 1, 0b11)
    tag = stamp(unit, 0, 1, 0, 4).tag
    answer(unit, 0, 1, tag)
    logged = ded_logs(unit, 0)
    unit.write(m.partition_address(0, m.WORD_DED_COUNT), 0)
    unit.write(m.partition_address(0, m.WORD_DED_LOG[0] - 1), 0)
    unit.write(m.partition_address(1, m.WORD_DED_LOG[1]), 0)
    unit.write(m.REG_IRQ_STATUS, 0x1FFFF)
    unit.run_bist()
    assert ded_logs(unit, 0) == logged
    unit.reset()
    assert ded_logs(unit, 0) == [0, 0]


def ded_drop(unit, host, half, opcode=0b0100, mask=0b11):
    arm(unit, host, half, mask)
    tag = stamp(unit, host % 4, half, host, 4 + host % 4).tag
    answer(unit, host, half, tag, opcode=opcode, local_id=host % 4)
    return tag


def clear(unit, host, half, value=0):
    unit.write(m.partition_address(host, m.WORD_DED_LOG[half]), value)


@pytest.mark.parametrize("half", [0, 1])
def test_second_drop_before_a_clear_sets_overrun(unit, half):
    first = ded_drop(unit, 2, half)
    second = ded_drop(unit, 2, half, opcode=m.WRITE_PULL)
    log = ded_logs(unit, 2)[half]
    assert log == m.ded_log(second, False, overrun=True)
    assert m.bits(log, 30, 30) == 1 and m.bits(log, 9, 0) == second != first
    assert ded_drop(unit, 2, half) and m.bits(ded_logs(unit, 2)[half], 31, 30) == 0b11
    assert counter(unit, 2, m.WORD_DED_COUNT) == 3


@pytest.mark.parametrize("value", [0, 0xFFFF_FFFF, m.LOG_VALID | m.LOG_OVERRUN, 0x0001_03FF])
@pytest.mark.parametrize("half", [0, 1])
def test_write_clears_valid_and_overrun_and_keeps_tag_and_final(unit, half, value):
    ded_drop(unit, 1, half, opcode=0b0110)
    tag = ded_drop(unit, 1, half, opcode=m.FAST_GO_WRITE_PULL)
    clear(unit, 1, half, value)
    log = ded_logs(unit, 1)[half]
    assert log == m.ded_log(tag, False) & ~m.LOG_VALID
    assert m.bits(log, 9, 9) == half
    clear(unit, 1, half, value)
    assert ded_logs(unit, 1)[half] == log


def test_write_before_the_first_drop_leaves_zero(unit):
    for host in range(m.HOSTS):
        for half in range(m.LANES):
            clear(unit, host, half, 0xFFFF_FFFF)
        assert ded_logs(unit, host) == [0, 0]


def test_first_drop_after_a_clear_is_new(unit):
    ded_drop(unit, 3, 1)
    ded_drop(unit, 3, 1)
    clear(unit, 3, 1)
    tag = ded_drop(unit, 3, 1)
    assert ded_logs(unit, 3)[1] == m.ded_log(tag, True)


def test_clear_of_one_half_keeps_the_other(unit):
    tags = [ded_drop(unit, 0, half, opcode=opcode) for half, opcode in ((0, 0b0100), (1, m.WRITE_PULL))]
    logged = ded_logs(unit, 0)
    clear(unit, 0, 1)
    assert ded_logs(unit, 0) == [logged[0], m.ded_log(tags[1], False) & ~m.LOG_VALID]
    clear(unit, 0, 0)
    assert ded_logs(unit, 0) == [m.ded_log(tags[0], True) & ~m.LOG_VALID, m.ded_log(tags[1], False) & ~m.LOG_VALID]


def test_clear_leaves_the_count_and_the_events(unit):
    ded_drop(unit, 2, 0)
    unit.write(m.REG_IRQ_STATUS, 0x1FFFF)
    clear(unit, 2, 0, 0xFFFF_FFFF)
    assert counter(unit, 2, m.WORD_DED_COUNT) == 1
    assert unit.read(m.REG_IRQ_STATUS) == 0


# Offsets from the write's cfg_ack to the drop's err_event pulse
@pytest.mark.parametrize("offset, expected_valid", [(-3, 0), (-1, 0), (0, 1), (1, 1), (4, 1)])
def test_drop_against_a_clear(unit, offset, expected_valid):
    ded_drop(unit, 1, 1)
    arm(unit, 1, 1, 0b11 << 20)
    tag = stamp(unit, 1, 1, 1, 5).tag
    data = m.response(m.WRITE_PULL, 0x123, 1, tag, 1)
    outcome, _ = unit.write_and_response(m.partition_address(1, m.WORD_DED_LOG[1]), 0, 1, 1, data, offset)
    assert outcome.reason == "ded"
    log = ded_logs(unit, 1)[1]
    assert log == m.ded_log(tag, False) & ~(0 if expected_valid else m.LOG_VALID)
    assert m.bits(log, 30, 30) == 0
    assert counter(unit, 1, m.WORD_DED_COUNT) == 2


def test_drain_drop_leaves_the_ded_log():
    unit = m.Unit()
    answer(unit, 1, 0, 17)
    assert counter(unit, 1, m.WORD_DRAIN_DROPS) == 1
    assert ded_logs(unit, 1) == [0, 0]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_counters_wrap_at_sixteen_bits(unit):
    partition = unit.partitions[0]
    partition.counters["spurious"] = 0xFFFF
    answer(unit, 0, 0, 99)
    assert counter(unit, 0, m.WORD_SPURIOUS) == 0


def test_irq_status_is_write_one_to_clear(unit):
    send(unit, 0, 0, 0, 15)
    send(unit, 0, 0, 1, 15)
    unit.write(m.REG_IRQ_ENABLE, 1 << 4)
    assert unit.irq == 1
    unit.write(m.REG_IRQ_STATUS, 1 << 4)
    assert unit.irq == 0
    assert unit.read(m.REG_IRQ_STATUS) == 1


def test_global_registers(unit):
    assert unit.read(m.REG_ID) == 0x43494452
    assert unit.read(m.REG_PARAMS) == m.REVISION << 16 | m.TAGS_PER_HOST
    assert m.REVISION == 0x13
    if m.TAGS_PER_HOST == 768:
        assert unit.read(m.REG_PARAMS) == 0x0013_0300
    unit.write(m.REG_PARAMS, 0)
    assert unit.read(m.REG_PARAMS) >> 24 == 0
    assert unit.read(m.REG_STATUS) == 0b11
    unit.run_bist()
    assert unit.read(m.REG_STATUS) == 0b10111
    assert send(unit, 0, 0, 0, 4)[0].reason == "overflow"


# ----------------------------------------------------------------------------
# Sizes from the package
# ----------------------------------------------------------------------------
def test_sizes_follow_the_package():
    assert m.TAGS_PER_HOST in (512, 768)
    assert 1 << (m.INDEX_BITS - 1) < m.HALF_TAGS <= 1 << m.INDEX_BITS
    assert m.TAG_BITS <= 12


def test_package_constant_missing_is_an_error():
    with pytest.raises(ValueError):
        m.package_constant("localparam int HALF_TAGS = 384;", "TAGS_PER_HOST")


# ----------------------------------------------------------------------------
# The testbench's directed case
# ----------------------------------------------------------------------------
def test_committed_case_matches_the_model():
    assert make_model_case.CASE_PATH.read_text() == make_model_case.text()
