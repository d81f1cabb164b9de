"""Tests of the transaction-level model and of the directed cases it generates."""

import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import make_cases  # noqa: E402
from wcb_model import (  # noqa: E402
    COUNT_MAX,
    FULL_MASK,
    KIND_DATA,
    KIND_FULL,
    KIND_MASK,
    Bridge,
    Completion,
    Stash,
    TimingDependent,
    bit_mask,
    compare,
    parse_flits,
)

CASES_DIR = Path(__file__).resolve().parent / "cases"


def lanes(*numbers):
    return sum(0xFF << (8 * number) for number in numbers)


def pattern(seed):
    return sum(((seed * 37 + index * 11) & 0xFF) << (8 * index) for index in range(64))


def stashes(bridge, stream):
    return [event for event in bridge.events[stream] if isinstance(event, Stash)]


def completions(bridge, stream):
    return [event for event in bridge.events[stream] if isinstance(event, Completion)]


# Merging and full lines


def test_eight_byte_writes_merge_into_one_full_line():
    bridge = Bridge()
    line = 0x12345
    expected = 0

    for step, lane in enumerate([5, 0, 3, 7, 1, 6, 2, 4]):
        data = pattern(step)
        bridge.write(line << 6 | 8 * lane, lanes(lane), data, stream=3, core=7)
        expected |= data & bit_mask(lanes(lane))
        assert len(bridge.pushes) == (1 if step == 7 else 0)

    bridge.drain()
    assert bridge.events[3] == [Stash(3, 7, line, 0, FULL_MASK, expected)]
    header, payload = bridge.events[3][0].flits()[0]
    assert header == (KIND_FULL << 62) | (7 << 56) | (3 << 50) | (0 << 34) | line
    assert payload == expected


def test_later_write_overwrites_earlier_bytes():
    bridge = Bridge()
    bridge.write(0x40, lanes(0, 1), pattern(1), stream=1, core=1)
    bridge.write(0x40, lanes(1), pattern(2), stream=1, core=1)
    bridge.write(0x40, FULL_MASK & ~lanes(0, 1), pattern(3), stream=1, core=1)
    bridge.drain()

    data = stashes(bridge, 1)[0].data
    assert data & bit_mask(lanes(0)) == pattern(1) & bit_mask(lanes(0))
    assert data & bit_mask(lanes(1)) == pattern(2) & bit_mask(lanes(1))


def test_full_write_closes_at_once_and_ignores_low_address_bits():
    bridge = Bridge()
    bridge.write(0xFF_FFFF_FFFF, FULL_MASK, pattern(4), stream=63, core=63)
    bridge.drain()
    assert bridge.events[63] == [Stash(63, 63, (1 << 34) - 1, 0, FULL_MASK, pattern(4))]
    assert not bridge.open_lines


def test_empty_write_has_no_effect():
    bridge = Bridge()
    bridge.write(0x80, lanes(2), pattern(5), stream=2, core=2)
    bridge.write(0x80, 0, pattern(6), stream=2, core=9)
    assert bridge.counters["WRITES"] == 1
    assert len(bridge.open_lines) == 1 and bridge.open_lines[0].core == 2
    bridge.write(0x80, 0, 0, stream=2, core=2, fence=True)
    bridge.drain()
    assert stashes(bridge, 2)[0].data == pattern(5) & bit_mask(lanes(2))


# Partial lines and the link format


def test_partial_line_goes_out_as_mask_flit_then_data_flit():
    bridge = Bridge()
    be = 1 << 1 | 1 << 17 | 1 << 63
    bridge.write(0x1000, be, (1 << 512) - 1, stream=6, core=33)
    bridge.write(0, 0, 0, stream=6, core=0, fence=True)
    bridge.drain()

    stash = stashes(bridge, 6)[0]
    assert not stash.full
    assert stash.data == bit_mask(be)
    (mask_header, mask_payload), (data_header, data_payload) = stash.flits()
    assert mask_header >> 62 == KIND_MASK and data_header >> 62 == KIND_DATA
    assert mask_header & ~(3 << 62) == data_header & ~(3 << 62)
    assert mask_header & ~(3 << 62) == (33 << 56) | (6 << 50) | (0 << 34) | 0x40
    assert mask_payload == be
    assert data_payload == bit_mask(be)
    assert parse_flits(stash.flits()) == [stash]


def test_flit_check_rejects_bad_partial_lines():
    good = Stash(1, 2, 0x77, 5, lanes(0), pattern(7) & bit_mask(lanes(0)))
    mask_flit, data_flit = good.flits()
    assert parse_flits([mask_flit, data_flit]) == [good]

    with pytest.raises(ValueError, match="invalid bytes"):
        parse_flits([mask_flit, (data_flit[0], data_flit[1] | 1 << 100)])
    with pytest.raises(ValueError, match="without its data flit"):
        parse_flits([mask_flit])
    with pytest.raises(ValueError, match="does not match"):
        parse_flits([mask_flit, (data_flit[0] ^ 1 << 34, data_flit[1])])
    with pytest.raises(ValueError, match="kind 2"):
        parse_flits([data_flit])


# Fences


def test_fence_rides_on_the_last_open_line():
    bridge = Bridge()
    bridge.write(0x100, lanes(0), pattern(1), stream=2, core=1)
    bridge.write(0x140, lanes(1), pattern(2), stream=2, core=1)
    bridge.write(0, 0, 0, stream=2, core=0, fence=True)

    assert [(record.marker, record.fence) for record in bridge.pushes] == [(False, False), (False, True)]
    bridge.drain()
    assert [stash.line for stash in stashes(bridge, 2)] == [0x4, 0x5]
    assert bridge.events[2][-1] == Completion(2, 2, 2, False)


def test_fence_needs_a_marker_when_no_line_is_open():
    bridge = Bridge()
    bridge.write(0x100, FULL_MASK, pattern(1), stream=2, core=1)
    bridge.write(0, 0, 0, stream=2, core=0, fence=True)

    assert bridge.pushes[-1].marker and bridge.pushes[-1].fence
    bridge.drain()
    assert bridge.events[2][-1] == Completion(2, 1, 1, False)
    assert sum(len(stash.flits()) for stash in stashes(bridge, 2)) == 1


def test_fence_with_data_merges_before_it_fences():
    bridge = Bridge()
    bridge.write(0x200, lanes(0), pattern(1), stream=4, core=4)
    bridge.write(0x200, lanes(1), pattern(2), stream=4, core=4, fence=True)
    bridge.write(0x200, lanes(2), pattern(3), stream=4, core=4)
    bridge.write(0, 0, 0, stream=4, core=0, fence=True)
    bridge.drain()

    first, second = stashes(bridge, 4)
    assert first.mask == lanes(0, 1) and second.mask == lanes(2)
    assert completions(bridge, 4) == [Completion(4, 1, 1), Completion(4, 2, 1)]


def test_fence_that_fills_or_detaches_a_line_closes_oldest_first():
    bridge = Bridge(strict=True)
    bridge.write(0x240, lanes(0), pattern(1), stream=4, core=4)
    bridge.write(0x280, FULL_MASK, pattern(2), stream=4, core=4, fence=True)
    bridge.write(0x2C0, lanes(0), pattern(3), stream=4, core=4)
    bridge.write(0x300, lanes(0), pattern(4), stream=4, core=4)
    bridge.write(0x2C0, lanes(1), pattern(5), stream=4, core=6, fence=True)
    bridge.drain()

    assert [(stash.line, stash.core, stash.mask) for stash in stashes(bridge, 4)] == [
        (0x9, 4, lanes(0)),
        (0xA, 4, FULL_MASK),
        (0xB, 4, lanes(0)),
        (0xC, 4, lanes(0)),
        (0xB, 6, lanes(1)),
    ]
    assert completions(bridge, 4) == [Completion(4, 2, 2), Completion(4, 5, 3)]


def test_same_line_across_a_fence_stays_in_order():
    bridge = Bridge()
    bridge.write(0x300, lanes(0), pattern(1), stream=5, core=5)
    bridge.write(0, 0, 0, stream=5, core=0, fence=True)
    bridge.write(0x300, lanes(0, 1), pattern(2), stream=5, core=5)
    assert len(bridge.open_lines) == 1
    bridge.write(0, 0, 0, stream=5, core=0, fence=True)
    bridge.drain()

    assert [event.__class__.__name__ for event in bridge.events[5]] == ["Stash", "Completion"] * 2
    old, new = stashes(bridge, 5)
    assert (old.seq, old.mask, old.data) == (0, lanes(0), pattern(1) & bit_mask(lanes(0)))
    assert (new.seq, new.mask, new.data) == (1, lanes(0, 1), pattern(2) & bit_mask(lanes(0, 1)))


def test_pure_fence_never_allocates():
    bridge = Bridge()
    bridge.write(0, 0, 0, stream=8, core=0, fence=True)
    assert not bridge.open_lines and not stashes(bridge, 8)

    bridge.write(0x400, lanes(3), pattern(1), stream=9, core=1)
    bridge.write(0x400, 0, 0, stream=8, core=0, fence=True)
    assert len(bridge.open_lines) == 1

    for number in range(bridge.open_limit - 1):
        bridge.write((0x1000 + number) << 6, lanes(0), pattern(number), stream=10 + number % 40, core=0)
    assert len(bridge.open_lines) == bridge.open_limit
    bridge.write(0x5000 << 6, 0, pattern(2), stream=60, core=0, fence=True)
    assert len(bridge.open_lines) == bridge.open_limit
    assert not bridge.hazards

    bridge.drain()
    assert completions(bridge, 8) == [Completion(8, 0, 0)] * 2
    assert completions(bridge, 60) == [Completion(60, 0, 0)]


def test_back_to_back_fences_complete_in_fence_order():
    bridge = Bridge()
    bridge.write(0x500, lanes(0), pattern(1), stream=11, core=0)
    bridge.write(0x540, lanes(0), pattern(2), stream=11, core=0)
    for _ in range(4):
        bridge.write(0, 0, 0, stream=11, core=0, fence=True)
    bridge.drain()
    assert completions(bridge, 11) == [Completion(11, 2, 2)] + [Completion(11, 2, 0)] * 3


def test_outstanding_count_saturates():
    bridge = Bridge()
    lines = COUNT_MAX + 6
    for number in range(lines):
        bridge.write(number << 6, FULL_MASK, 0, stream=12, core=0)
        if number % 4096 == 0:
            bridge.drain()
    bridge.write(0, 0, 0, stream=12, core=0, fence=True)
    bridge.write(0, 0, 0, stream=12, core=0, fence=True)
    bridge.drain()

    assert completions(bridge, 12) == [Completion(12, lines & 0xFFFF, COUNT_MAX), Completion(12, lines & 0xFFFF, 0)]
    assert [stash.seq for stash in stashes(bridge, 12)[COUNT_MAX - 1 : COUNT_MAX + 3]] == [0xFFFE, 0xFFFF, 0, 1]


# Cores and the stream-to-core map


def test_core_change_detaches_the_open_line():
    bridge = Bridge()
    bridge.write(0x600, lanes(0), pattern(1), stream=13, core=2)
    bridge.write(0x600, lanes(1), pattern(2), stream=13, core=3)
    assert len(bridge.open_lines) == 1 and bridge.open_lines[0].core == 3
    bridge.write(0x600, lanes(2), pattern(3), stream=14, core=4)
    bridge.write(0x600, lanes(3), pattern(4), stream=14, core=4)
    bridge.write(0, 0, 0, stream=13, core=0, fence=True)
    bridge.write(0, 0, 0, stream=14, core=0, fence=True)
    bridge.drain()

    assert [(stash.core, stash.mask) for stash in stashes(bridge, 13)] == [(2, lanes(0)), (3, lanes(1))]
    assert [(stash.core, stash.mask) for stash in stashes(bridge, 14)] == [(4, lanes(2, 3))]
    assert completions(bridge, 13) == [Completion(13, 2, 2)]
    assert not bridge.hazards


def test_map_override_replaces_the_fabric_core():
    bridge = Bridge()
    bridge.set_map(15, 40, True)
    bridge.write(0x700, lanes(0), pattern(1), stream=15, core=3)
    bridge.write(0x700, lanes(1), pattern(2), stream=15, core=9)
    bridge.write(0x700, lanes(2), pattern(3), stream=16, core=9)
    bridge.set_map(15, 40, False)
    bridge.write(0x740, lanes(0), pattern(4), stream=15, core=9)
    for stream in (15, 16):
        bridge.write(0, 0, 0, stream=stream, core=0, fence=True)
    bridge.drain()

    assert [(stash.core, stash.mask) for stash in stashes(bridge, 15)] == [(40, lanes(0, 1)), (9, lanes(0))]
    assert [stash.core for stash in stashes(bridge, 16)] == [9]


# Resets


def test_link_reset_drops_lines_and_fails_fences():
    bridge = Bridge()
    bridge.write(0x800, lanes(0), pattern(1), stream=20, core=1)
    bridge.write(0, 0, 0, stream=20, core=0, fence=True)
    bridge.write(0x840, lanes(0), pattern(2), stream=20, core=1)
    bridge.write(0x880, FULL_MASK, pattern(3), stream=21, core=1, fence=True)
    bridge.drain()
    bridge.write(0x8C0, lanes(1), pattern(4), stream=22, core=1)
    bridge.write(0x900, lanes(2), pattern(5), stream=18, core=1, fence=True)

    dropped = bridge.link_reset()
    assert sorted(record.line for record in dropped) == [0x21, 0x23, 0x24]
    assert bridge.log[-1] == Completion(18, 0, 0, True)
    assert completions(bridge, 20) == [Completion(20, 1, 1, False)]
    assert not bridge.open_lines

    for stream in (20, 21, 22, 18):
        bridge.write(0xA00, lanes(0), pattern(stream), stream=stream, core=0)
        bridge.write(0, 0, 0, stream=stream, core=0, fence=True)
        bridge.write(0, 0, 0, stream=stream, core=0, fence=True)
    bridge.drain()

    assert completions(bridge, 20)[-2:] == [Completion(20, 1, 1, True), Completion(20, 1, 0, False)]
    assert completions(bridge, 21)[-2:] == [Completion(21, 1, 1, False), Completion(21, 1, 0, False)]
    assert completions(bridge, 22)[-2:] == [Completion(22, 1, 1, True), Completion(22, 1, 0, False)]
    assert completions(bridge, 18) == [Completion(18, 0, 0, True), Completion(18, 1, 1, False), Completion(18, 1, 0)]


def test_error_completions_go_out_in_stream_order():
    bridge = Bridge()
    for stream in (40, 3, 17, 3):
        bridge.write(0xB00, lanes(stream % 8), pattern(stream), stream=stream, core=0, fence=True)
    bridge.link_reset()
    assert bridge.log == [Completion(3, 0, 0, True)] * 2 + [Completion(17, 0, 0, True), Completion(40, 0, 0, True)]


def test_fabric_reset_keeps_sequence_numbers_and_counts():
    bridge = Bridge()
    bridge.set_map(30, 12, True)
    bridge.write(0xC00, FULL_MASK, pattern(1), stream=30, core=0)
    bridge.drain()
    bridge.write(0xC40, lanes(0), pattern(2), stream=30, core=0)
    bridge.write(0xC80, FULL_MASK, pattern(3), stream=30, core=0)

    dropped = bridge.fab_reset()
    assert [record.line for record in dropped] == [0x31, 0x32]
    assert bridge.resolve_core(30, 5) == 5
    assert bridge.counters["WRITES"] == 0

    bridge.write(0xCC0, lanes(0), pattern(4), stream=30, core=5, fence=True)
    bridge.drain()
    assert [stash.seq for stash in stashes(bridge, 30)] == [0, 1]
    assert completions(bridge, 30) == [Completion(30, 2, 2)]


def test_both_resets_restart_everything_without_completions():
    bridge = Bridge()
    bridge.set_map(31, 7, True)
    bridge.write(0xCC0, FULL_MASK, pattern(1), stream=31, core=0)
    bridge.drain()
    bridge.write(0xD00, lanes(0), pattern(2), stream=31, core=0, fence=True)
    bridge.write(0xD40, lanes(0), pattern(3), stream=31, core=0)

    assert [record.line for record in bridge.reset()] == [0x35, 0x34]
    assert completions(bridge, 31) == []
    bridge.write(0xD80, lanes(0), pattern(4), stream=31, core=2, fence=True)
    bridge.drain()
    assert stashes(bridge, 31)[-1] == Stash(31, 2, 0x36, 0, lanes(0), pattern(4) & bit_mask(lanes(0)))
    assert completions(bridge, 31) == [Completion(31, 1, 1, False)]


# Other model steps


def test_two_streams_hold_one_line_apart():
    bridge = Bridge()
    bridge.write(0xD00, lanes(0, 1), pattern(1), stream=33, core=1)
    bridge.write(0xD00, lanes(1, 2), pattern(2), stream=34, core=1)
    assert len(bridge.open_lines) == 2
    for stream in (34, 33):
        bridge.write(0, 0, 0, stream=stream, core=0, fence=True)
    bridge.drain()
    assert stashes(bridge, 33)[0].data == pattern(1) & bit_mask(lanes(0, 1))
    assert stashes(bridge, 34)[0].data == pattern(2) & bit_mask(lanes(1, 2))


def test_expire_and_evict_close_the_oldest_line_first():
    bridge = Bridge()
    for number, stream in enumerate([36, 37, 36, 38]):
        bridge.write((0xE0 + number) << 6, lanes(0), pattern(number), stream=stream, core=0)
    bridge.evict()
    bridge.expire(2)
    assert [entry.line for entry in bridge.open_lines] == [0xE3]
    assert bridge.counters == {"WRITES": 4, "LINES": 3, "FENCES": 0, "EVICTIONS": 1}
    bridge.expire()
    bridge.drain()
    assert [stash.line for stash in stashes(bridge, 36)] == [0xE0, 0xE2]


def test_steps_that_depend_on_timing_are_reported():
    bridge = Bridge()
    bridge.write(0xF00, FULL_MASK, 0, stream=1, core=0)
    bridge.write(0xF00, lanes(0), 0, stream=1, core=0)
    bridge.write(0xF40, lanes(0), 0, stream=2, core=0)
    bridge.write(0xF80, FULL_MASK, 0, stream=2, core=0)
    assert len(bridge.hazards) == 2

    strict = Bridge(strict=True, open_limit=2)
    strict.write(0xF00, FULL_MASK, 0, stream=1, core=0)
    with pytest.raises(TimingDependent, match="again"):
        strict.write(0xF00, lanes(0), 0, stream=1, core=0)

    strict = Bridge(strict=True, open_limit=2)
    strict.write(0xF40, lanes(0), 0, stream=2, core=0)
    with pytest.raises(TimingDependent, match="older"):
        strict.write(0xF80, FULL_MASK, 0, stream=2, core=0)

    strict = Bridge(strict=True, open_limit=2)
    for number in range(2):
        strict.write(number << 6, lanes(0), 0, stream=number, core=0)
    with pytest.raises(TimingDependent, match="open lines"):
        strict.write(2 << 6, lanes(0), 0, stream=2, core=0)


# Directed cases


def read_cases():
    stim = make_cases.parse_words((CASES_DIR / "cases.stim").read_text())
    exp = make_cases.parse_words((CASES_DIR / "cases.exp").read_text())
    writes = [[make_cases.decode_write(word) for word in group] for group in stim]
    events = [[make_cases.decode_event(word) for word in group] for group in exp]
    return writes, events


def test_case_files_match_the_generator():
    stim, exp, _ = make_cases.build([make() for make in make_cases.CASES])
    assert (CASES_DIR / "cases.stim").read_text() == stim
    assert (CASES_DIR / "cases.exp").read_text() == exp
    assert stim.startswith("//") and exp.startswith("//")


def test_expected_results_replay_from_the_stimulus():
    writes, events = read_cases()
    assert len(writes) == len(events) == len(make_cases.CASES)
    for case_writes in writes:
        make_cases.check_case(case_writes)
    for expected, observed in zip(events, make_cases.replay(writes, strict=True)):
        assert compare(expected, observed) == []


def test_comparison_reports_a_wrong_expectation():
    writes, events = read_cases()
    observed = make_cases.replay(writes)[1]
    expected = events[1]
    assert compare(expected, observed) == []

    line_index = next(index for index, event in enumerate(expected) if isinstance(event, Stash))
    fence_index = next(index for index, event in enumerate(expected) if isinstance(event, Completion))
    stream = expected[line_index].stream
    same_stream = [index for index, event in enumerate(expected) if event.stream == stream]
    neighbour = next(index for index, pair in enumerate(zip(expected, expected[1:])) if pair[0].stream != pair[1].stream)

    wrong_data = list(expected)
    wrong_data[line_index] = replace(expected[line_index], data=expected[line_index].data ^ 1 << 200)
    wrong_count = list(expected)
    wrong_count[fence_index] = replace(expected[fence_index], lines=expected[fence_index].lines + 1)
    swapped = list(expected)
    first, second = same_stream[0], same_stream[1]
    swapped[first], swapped[second] = swapped[second], swapped[first]
    missing = expected[:-1]

    assert "data expected" in compare(wrong_data, observed)[0]
    assert "lines expected" in compare(wrong_count, observed)[0]
    assert compare(swapped, observed)
    assert "expected" in compare(missing, observed)[0]

    across = list(expected)
    across[neighbour], across[neighbour + 1] = across[neighbour + 1], across[neighbour]
    assert compare(across, observed) == []


def test_case_checks_reject_bad_cases():
    case = make_cases.Case("open_line_left", 9)
    case.write(50, 0, 0x10, lanes(0))
    with pytest.raises(make_cases.CaseError, match="pure fence"):
        make_cases.check_case(case.writes)

    slow = make_cases.Case("timeout", 9)
    for _ in range(4):
        slow.write(50, 0, 0x10, lanes(0), gap=60)
    slow.fence(50)
    with pytest.raises(make_cases.CaseError, match="cycles"):
        make_cases.replay([slow.writes], strict=True)

    refill = make_cases.Case("refill", 9)
    refill.write(50, 0, 0x10, FULL_MASK)
    refill.write(50, 0, 0x10, lanes(0))
    refill.fence(50)
    with pytest.raises(TimingDependent):
        make_cases.build([refill])


def test_record_formats_round_trip():
    write = make_cases.Write(0xAB, True, 0x3F, 0x21, 0xFF_FFFF_FFC0, FULL_MASK, pattern(9))
    assert make_cases.decode_write(make_cases.encode_write(write)) == write
    assert make_cases.encode_write(write) >> 637 == 0

    stash = Stash(5, 6, (1 << 34) - 1, None, lanes(7), pattern(8) & bit_mask(lanes(7)))
    assert make_cases.decode_event(make_cases.encode_event(stash)) == stash
    fence = Completion(63, 0xFFFF, 0xFFFF, True)
    assert make_cases.decode_event(make_cases.encode_event(fence)) == fence
    assert make_cases.encode_event(fence) >> 636 == 2
