# -----------------------------------------------------------------------------
# test_icache_model.py : tests of the transaction-level reference model
# -----------------------------------------------------------------------------
import pytest

import icache_model as m

BRANCH = 0x00000063
JAL = 0x0000006F
JALR = 0x00000067
ADD = 0x00000033


def words(*values):
    return b"".join(value.to_bytes(4, "little") for value in values)


def pattern(line):
    return words(line, line + 1, line + 2, line ^ 0xFFFF)


def address(tag, index):
    return (tag << 12) | (index << 4)


@pytest.fixture
def cache():
    return m.IcacheModel(m.Memory(fill=pattern))


def take(cache, port, edge=None):
    return cache.deliver(port, edge)


def info(cache):
    value, error = cache.apb_read(m.ERRLOG_INFO)
    assert not error
    return {
        "valid": value & 1,
        "overflow": (value >> 1) & 1,
        "type": (value >> 4) & 0x7,
        "set": (value >> 8) & 0xFF,
        "way": (value >> 16) & 0x3,
    }


# -----------------------------------------------------------------------------
# Predecode and data layout
# -----------------------------------------------------------------------------

def test_predecode_bit_order():
    line = words(BRANCH | 0x100, JAL | 0x80, JALR, ADD)
    assert m.predecode(line) == 0b00_10_10_01


def test_group_byte_order(cache):
    cache.memory.load(0x40, bytes(range(16)))
    cache.request(0, 0x40)
    response = take(cache, 0)
    assert response.data == int.from_bytes(bytes(range(16)), "little")
    assert response.data & 0xFF == 0


# -----------------------------------------------------------------------------
# Hits, misses, order and flush
# -----------------------------------------------------------------------------

def test_miss_then_hit_in_order(cache):
    first = address(1, 5)
    second = address(2, 5)
    cache.request(0, first)
    cache.request(0, second)
    cache.request(0, first + 8)
    assert take(cache, 0).line == m.line_of(first)
    assert take(cache, 0).line == m.line_of(second)
    third = take(cache, 0)
    assert third.data == m.group_of(pattern(m.line_of(first)))
    assert cache.locate(first) is not None
    assert cache.locate(second) is not None


def test_flush_drops_pending(cache):
    cache.request(1, address(1, 1))
    cache.request(1, address(1, 2))
    cache.flush(1)
    assert cache.pending(1) == 0
    cache.request(1, address(1, 3))
    assert take(cache, 1).line == m.line_of(address(1, 3))


def test_outside_window_not_allocated(cache):
    outside = 0x08000000 | address(1, 7)
    cache.request(2, outside)
    response = take(cache, 2)
    assert not response.error
    assert response.data == m.group_of(pattern(m.line_of(outside)))
    assert cache.locate(outside) is None


def test_window_write_moves_window_and_invalidates(cache):
    inside = address(3, 9)
    cache.request(0, inside)
    take(cache, 0)
    assert cache.locate(inside) is not None
    cache.apb_write(m.WINDOW, 0x08000000 | 0x1234)
    assert cache.apb_read(m.WINDOW) == (0x08000000, False)
    assert cache.locate(inside) is None
    cache.request(0, 0x08000000 | inside)
    take(cache, 0)
    assert cache.locate(0x08000000 | inside) is not None


def test_invalidate_all(cache):
    cache.request(0, address(1, 1))
    take(cache, 0)
    cache.apb_write(m.CTRL, 0b011)
    assert cache.locate(address(1, 1)) is None
    assert cache.apb_read(m.CTRL) == (1, False)


def test_disabled_cache_does_not_allocate(cache):
    cache.apb_write(m.CTRL, 0)
    cache.request(0, address(1, 1))
    take(cache, 0)
    assert cache.locate(address(1, 1)) is None


# -----------------------------------------------------------------------------
# Replacement and locking
# -----------------------------------------------------------------------------

def fill_set(cache, index, tags):
    for tag in tags:
        cache.request(0, address(tag, index))
        take(cache, 0)


def test_pseudo_lru_victim(cache):
    fill_set(cache, 4, [1, 2, 3, 4])
    assert [cache.locate(address(tag, 4))[1] for tag in (1, 2, 3, 4)] == [0, 1, 2, 3]
    cache.request(0, address(1, 4))
    take(cache, 0)
    fill_set(cache, 4, [5])
    assert cache.locate(address(5, 4))[1] == 2
    assert cache.locate(address(3, 4)) is None


def test_locked_ways_never_victims(cache):
    fill_set(cache, 6, [1, 2, 3, 4])
    cache.apb_write(m.LOCK, 0b0111)
    fill_set(cache, 6, [5, 6, 7])
    for tag in (1, 2, 3):
        assert cache.locate(address(tag, 6)) is not None
    assert cache.locate(address(7, 6)) == (6, 3)


def test_all_ways_locked_no_allocate(cache):
    cache.apb_write(m.LOCK, 0xF)
    cache.request(0, address(1, 8))
    response = take(cache, 0)
    assert not response.error
    assert cache.locate(address(1, 8)) is None


# -----------------------------------------------------------------------------
# Snoops
# -----------------------------------------------------------------------------

def test_snoop_invalidates_and_new_data_follows(cache):
    target = address(2, 3)
    cache.request(0, target)
    take(cache, 0)
    cache.store(target + 4, words(0xDEADBEEF), edge=100)
    assert cache.locate(target) is None
    cache.request(0, target)
    response = take(cache, 0, edge=110)
    assert (response.data >> 32) & 0xFFFFFFFF == 0xDEADBEEF


def test_old_data_allowed_only_before_fourth_edge(cache):
    target = address(2, 3)
    old = pattern(m.line_of(target))
    new = bytearray(old)
    new[0:4] = words(0x11111111)
    cache.request(0, target, edge=96)
    cache.store(target, words(0x11111111), edge=100)
    assert cache.expected(0, edge=103).choices == [old, bytes(new)]
    assert cache.expected(0, edge=104).choices == [bytes(new)]
    assert cache.check(0, m.group_of(old), m.predecode(old), False, edge=104) is not None


def test_copy_two_parity_counts_as_match(cache):
    cache.request(0, address(1, 2))
    take(cache, 0)
    index, way = cache.locate(address(1, 2))
    cache.inject_tag_error(index, way, copy="2")
    cache.store(address(9, 2), words(1), edge=10)
    assert cache.locate(address(1, 2)) is None
    assert cache.apb_read(m.ERR_TAG) == (1, False)


# -----------------------------------------------------------------------------
# Errors, counters and log
# -----------------------------------------------------------------------------

def test_axi_error_returns_error_without_allocation(cache):
    bad = address(4, 4)
    cache.memory.error_lines.add(m.line_of(bad))
    cache.request(3, bad)
    response = take(cache, 3)
    assert response.error
    assert response.data is None
    assert cache.locate(bad) is None
    assert cache.apb_read(m.ERR_AXI) == (1, False)
    assert info(cache)["type"] == m.ERR_AXI_RESPONSE
    assert cache.apb_read(m.ERRLOG_ADDR) == (m.line_of(bad) << 4, False)


def test_data_parity_refetch_is_transparent(cache):
    target = address(5, 10)
    fill_set(cache, 10, [5])
    cache.apb_write(m.LOCK, 0b0001)
    index, way = cache.locate(target)
    cache.inject_data_error(index, way)
    cache.request(0, target)
    response = take(cache, 0)
    assert not response.error
    assert response.data == m.group_of(pattern(m.line_of(target)))
    assert cache.locate(target) == (index, way)
    assert cache.apb_read(m.ERR_DATA) == (1, False)
    log = info(cache)
    assert (log["type"], log["set"], log["way"]) == (m.ERR_DATA_PARITY, index, way)


def test_predecode_parity_logged_as_predecode(cache):
    fill_set(cache, 11, [1])
    index, way = cache.locate(address(1, 11))
    cache.inject_data_error(index, way, predecode_part=True)
    cache.request(0, address(1, 11))
    take(cache, 0)
    assert info(cache)["type"] == m.ERR_PREDECODE


def test_tag_parity_repaired_and_hit_stands(cache):
    fill_set(cache, 12, [1, 2])
    cache.inject_tag_error(12, 1)
    cache.request(0, address(1, 12))
    assert not take(cache, 0).error
    assert cache.locate(address(2, 12)) == (12, 1)
    assert cache.apb_read(m.ERR_TAG) == (1, False)
    assert info(cache)["type"] == m.ERR_TAG_PARITY


def test_stuck_tag_bit_is_hard_fault(cache):
    fill_set(cache, 13, [1])
    cache.inject_tag_error(13, 0, stuck=True)
    cache.request(0, address(1, 13))
    response = take(cache, 0)
    assert response.data == m.group_of(pattern(m.line_of(address(1, 13))))
    assert cache.apb_read(m.ERR_TAG) == (2, False)
    log = info(cache)
    assert (log["type"], log["overflow"]) == (m.ERR_TAG_PARITY, 1)
    assert cache.locate(address(1, 13)) == (13, 0)


def test_multiple_hit_invalidates_both(cache):
    fill_set(cache, 14, [1, 2])
    cache.inject_alias(14, 1, address(1, 14))
    cache.request(0, address(1, 14))
    assert not take(cache, 0).error
    assert info(cache)["type"] == m.ERR_MULTI_HIT
    assert cache.apb_read(m.ERR_TAG) == (1, False)


def test_replacement_parity_resets_set(cache):
    fill_set(cache, 15, [1])
    cache.inject_replacement_error(15)
    fill_set(cache, 15, [1])
    assert cache.apb_read(m.ERR_REPL) == (1, False)
    assert info(cache)["type"] == m.ERR_REPL_PARITY


def test_queue_parity_refetch(cache):
    cache.inject_queue_error(2)
    cache.request(2, address(3, 3))
    response = take(cache, 2)
    assert response.data == m.group_of(pattern(m.line_of(address(3, 3))))
    assert cache.apb_read(m.ERR_DATA) == (1, False)
    assert info(cache)["type"] == m.ERR_QUEUE


def test_two_queue_errors_at_one_edge_log_lower_port(cache):
    lines = {1: m.line_of(address(5, 7)), 2: m.line_of(address(6, 9))}
    for port in (2, 1):
        cache.inject_queue_error(port)
        cache.request(port, lines[port] << 4)
    responses = cache.deliver_at_one_edge([2, 1])
    for response, port in zip(responses, (2, 1)):
        assert response.data == m.group_of(pattern(lines[port]))
    assert cache.apb_read(m.ERR_DATA) == (2, False)
    log = info(cache)
    assert (log["valid"], log["overflow"], log["type"]) == (1, 1, m.ERR_QUEUE)
    assert log["set"] == lines[1] & 0xFF
    assert cache.apb_read(m.ERRLOG_ADDR) == (lines[1] << 4, False)


def test_errors_at_one_edge_follow_source_order(cache):
    cache.report_at_one_edge([("queue0", m.ERR_QUEUE, 0x123, 0),
                              ("axi", m.ERR_AXI_RESPONSE, 0x456, 0),
                              ("lookup1", m.ERR_TAG_PARITY, 0x789, 2)])
    log = info(cache)
    assert (log["type"], log["way"], log["overflow"]) == (m.ERR_TAG_PARITY, 2, 1)
    assert cache.apb_read(m.ERR_TAG) == (1, False)
    assert cache.apb_read(m.ERR_DATA) == (1, False)
    assert cache.apb_read(m.ERR_AXI) == (1, False)


def test_log_keeps_first_and_clears(cache):
    for tag in (1, 2):
        cache.memory.error_lines.add(m.line_of(address(tag, 0)))
        cache.request(0, address(tag, 0))
        take(cache, 0)
    log = info(cache)
    assert (log["valid"], log["overflow"]) == (1, 1)
    assert cache.apb_read(m.ERRLOG_ADDR) == (m.line_of(address(1, 0)) << 4, False)
    assert cache.apb_read(m.STATUS) == (0b100, False)
    cache.apb_write(m.ERRLOG_INFO, 0)
    assert info(cache)["valid"] == 0
    assert cache.apb_read(m.ERR_AXI) == (2, False)
    cache.apb_write(m.ERR_AXI, 0x1234)
    assert cache.apb_read(m.ERR_AXI) == (0, False)


def test_counter_saturates(cache):
    cache.counters[m.ERR_AXI] = m.COUNTER_MAX
    cache.memory.error_lines.add(1)
    cache.request(0, 0x10)
    take(cache, 0)
    assert cache.apb_read(m.ERR_AXI) == (0xFFFF, False)


# -----------------------------------------------------------------------------
# Preload walker and registers
# -----------------------------------------------------------------------------

def test_preload_into_locked_way(cache):
    fill_set(cache, 20, [7])
    assert cache.locate(address(7, 20)) == (20, 0)
    cache.apb_write(m.LOCK, 0b1000)
    cache.apb_write(m.DESC_BASE, address(7, 20))
    cache.apb_write(m.DESC_BASE + 4, (1 << 31) | (3 << 16) | 3)
    cache.apb_write(m.CTRL, 0b101)
    assert cache.locate(address(7, 20)) == (20, 3)
    assert cache.locate(address(7, 21)) == (21, 3)
    assert cache.locate(address(7, 22)) == (22, 3)
    assert not cache.sets[20][0].valid


def test_register_masks_and_errors(cache):
    cache.apb_write(m.DESC_BASE + 8, 0xFFFFFFFF)
    cache.apb_write(m.DESC_BASE + 12, 0xFFFFFFFF)
    assert cache.apb_read(m.DESC_BASE + 8) == (0xFFFFFFF0, False)
    assert cache.apb_read(m.DESC_BASE + 12) == (0x800301FF, False)
    assert cache.apb_read(0x010) == (0, True)
    assert cache.apb_write(0x100, 1)
    assert cache.apb_read(m.LOCK) == (0, False)


def test_access_during_clk_reset(cache):
    cache.apb_write(m.LOCK, 0x3)
    cache.set_clk_reset(True)
    assert cache.apb_read(m.LOCK) == (0, True)
    assert cache.apb_write(m.LOCK, 0x5)
    cache.set_clk_reset(False)
    assert cache.apb_read(m.LOCK) == (0, False)
