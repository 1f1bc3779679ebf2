import collections
import os
import random
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import olu_ref  # noqa: E402

SEEDS = (0x000, 0x001, 0x155, 0x2AA, 0x3FF, 0x0C7)
CASES = os.path.join(ROOT, "tests", "cases")


def patch_pairs(x0, y0, seed):
    pairs = collections.Counter()
    for y in range(y0, y0 + 32):
        for x in range(x0, x0 + 32):
            bank, set_index, _ = olu_ref.pixel_hash(olu_ref.make_key(x, y), seed)
            pairs[(bank, set_index)] += 1
    return pairs


# HASH OVER SCREEN PATCHES
@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("origin", [(0, 0), (32, 0), (1024, 2016), (4064, 4064)])
def test_aligned_patch_fills_every_pair_once(seed, origin):
    pairs = patch_pairs(origin[0], origin[1], seed)
    assert len(pairs) == olu_ref.NUM_BANKS * olu_ref.SETS
    assert set(pairs.values()) == {1}


@pytest.mark.parametrize("seed", SEEDS)
@pytest.mark.parametrize("origin", [(1, 0), (0, 1), (17, 9), (31, 31), (2000, 3001)])
def test_misaligned_patch_puts_at_most_four_in_a_set(seed, origin):
    pairs = patch_pairs(origin[0], origin[1], seed)
    assert sum(pairs.values()) == 1024
    assert max(pairs.values()) <= olu_ref.WAYS


def test_key_rebuilds_from_tag_index_and_seed():
    rng = random.Random(7)
    for _ in range(20000):
        key = rng.randrange(1 << olu_ref.KEY_W)
        seed = rng.randrange(1 << olu_ref.INDEX_W)
        index = olu_ref.pixel_index(key, seed)
        assert olu_ref.key_from(olu_ref.pixel_tag(key), index, seed) == key


def test_quad_never_shares_a_bank():
    rng = random.Random(11)
    for _ in range(5000):
        x = rng.randrange(2048) * 2
        y = rng.randrange(2048) * 2
        seed = rng.randrange(1 << olu_ref.INDEX_W)
        keys = [olu_ref.make_key(x + (lane & 1), y + (lane >> 1)) for lane in range(4)]
        assert [olu_ref.pixel_lane(key) for key in keys] == [0, 1, 2, 3]
        banks = [olu_ref.pixel_hash(key, seed)[0] for key in keys]
        assert len({((bank >> 2) & 1, bank & 1) for bank in banks}) == 4


def test_hash_vectors_match_model():
    with open(os.path.join(CASES, "hash_vectors.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    vectors = lines[1:]
    assert len(vectors) == 256
    for line in vectors:
        assert len(line) == 15
        value = int(line, 16)
        assert value >> 58 == 0
        seed = value >> 48
        key = (value >> 24) & olu_ref.KEY_MASK
        bank = (value >> 21) & 0x7
        set_index = (value >> 14) & 0x7F
        tag = value & 0x3FFF
        assert olu_ref.pixel_hash(key, seed) == (bank, set_index, tag)
        assert olu_ref.key_from(tag, (set_index << 3) | bank, seed) == key


# ORDER AND EXACTLY ONCE
def overlap_run(seed, round_trip, tables=True):
    rng = random.Random(seed)
    trace = olu_ref.overlap_trace(rng, cycles=600, pixel_count=24, fill=0.9, span=16)
    result = olu_ref.run(trace, seed=seed, round_trip=round_trip, tables=tables)
    return trace, result


@pytest.mark.parametrize("seed,round_trip", [(0, 1), (0x155, 16), (0x3FF, 64), (0x0C7, 200)])
def test_per_pixel_launch_order(seed, round_trip):
    trace, result = overlap_run(seed, round_trip)
    assert result.chained > len(trace) // 2
    arrival = collections.defaultdict(list)
    for _, lane, fragment in trace:
        arrival[(olu_ref.fragment_key(fragment), lane)].append(olu_ref.fragment_payload(fragment))
    launched = collections.defaultdict(list)
    for launch in result.launches:
        launched[(olu_ref.fragment_key(launch.fragment), launch.intake_lane)].append(
            olu_ref.fragment_payload(launch.fragment))
    assert launched == arrival
    assert olu_ref.check_launches(trace, result.launches) == []


@pytest.mark.parametrize("seed", [0, 0x2AA])
def test_every_fragment_launched_exactly_once(seed):
    trace, result = overlap_run(seed, round_trip=32)
    launched = collections.Counter(launch.fragment for launch in result.launches)
    assert launched == collections.Counter(fragment for _, _, fragment in trace)
    assert sum(len(lanes) for _, lanes in result.warps) == len(trace)
    assert all(1 <= len(lanes) <= olu_ref.WARP_LANES for _, lanes in result.warps)
    assert result.dropped == 0


def test_one_busy_fragment_per_pixel():
    trace, result = overlap_run(5, round_trip=48)
    busy_until = {}
    for launch in result.launches:
        key = olu_ref.fragment_key(launch.fragment)
        assert busy_until.get(key, -1) <= launch.cycle
        busy_until[key] = launch.cycle + 48


def test_check_finds_swapped_and_lost_fragments():
    trace, result = overlap_run(3, round_trip=8)
    launches = list(result.launches)
    by_pixel = collections.defaultdict(list)
    for position, launch in enumerate(launches):
        by_pixel[olu_ref.fragment_key(launch.fragment)].append(position)
    first, second = next(positions for positions in by_pixel.values() if len(positions) > 1)[:2]
    swapped = list(launches)
    swapped[first], swapped[second] = swapped[second], swapped[first]
    assert olu_ref.check_launches(trace, swapped)
    assert olu_ref.check_launches(trace, launches[:-1])
    assert olu_ref.check_launches(trace, launches + launches[:1])


def test_overlap_cases_match_model():
    trace = olu_ref.read_trace(os.path.join(CASES, "overlap_trace.hex"))
    assert trace == gen_cases.overlap_trace()
    with open(os.path.join(CASES, "overlap_expected.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    assert lines[1:] == gen_cases.expected_lines(trace)
    assert len(lines) - 1 == len(trace)
    result = olu_ref.run(trace)
    assert olu_ref.check_launches(trace, result.launches) == []


# BANK TIMING
@pytest.mark.parametrize("queued", range(6))
def test_burst_enters_back_to_back_below_six_queued(queued):
    assert olu_ref.admission_cycles([0, 1, 2, 3], queued) == [1, 2, 3, 4]


def test_admission_counts_new_lookups_in_t1_and_t2():
    assert olu_ref.admission_cycles([0, 1, 2, 3], 6) == [1, 2, 4, 5]
    assert olu_ref.admission_cycles([0, 1, 2, 3], 7) == [1, 4, 7, 10]
    assert olu_ref.admission_cycles([0, 5], 7) == [1, 6]
    with pytest.raises(ValueError):
        olu_ref.admission_cycles([0], olu_ref.RETRY_SLOTS)


def test_held_read_beside_a_direct_miss():
    operations = [("W", "pop"), ("M1", "miss"), ("M2", "miss")]
    assert olu_ref.wake_cycles(operations) == {"W": 2, "M2": 3, "M1": 4}
    # one credit short: the read waits for a credit after the miss
    assert olu_ref.wake_cycles(operations, credits=2) == {"W": 2, "M2": 3}
    assert olu_ref.wake_cycles([("A", "miss"), ("B", "miss")]) == {"A": 1, "B": 2}
    assert olu_ref.wake_cycles([("A", "miss")], credits=0) == {}


def test_flush_rule_cuts_warps_at_gaps_over_the_timeout():
    assert olu_ref.flush_warps([2, 3, 4], 1) == [0, 0, 0]
    assert olu_ref.flush_warps([2, 3, 5], 1) == [0, 0, 1]
    assert olu_ref.flush_warps([0, 3, 6], 3) == [0, 0, 0]
    assert olu_ref.flush_warps([0, 4], 3) == [0, 1]


def test_bank_timing_cases_match_model():
    for name, lines in (("bank_admission.hex", gen_cases.admission_lines()),
                        ("bank_wake.hex", gen_cases.wake_lines())):
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read().splitlines() == [gen_cases.HEADER] + lines
    assert gen_cases.wake_lines() == ["00", "20", "10"]


# FLUSH TIMEOUT AND ERROR CAPTURE
def test_partial_warp_waits_for_the_reset_timeout():
    trace = [(0, 1, olu_ref.make_fragment(olu_ref.make_key(1, 0), 1))]
    at_once = olu_ref.run(trace, flush_timeout=0).warps[0][0]
    assert olu_ref.FLUSH_TIMEOUT_RESET == 32
    assert olu_ref.run(trace).warps[0][0] - at_once == 32
    assert olu_ref.run(trace, flush_timeout=7).warps[0][0] - at_once == 7


def test_flush_timeout_reset_matches_rtl_and_bench():
    with open(os.path.join(ROOT, "rtl", "olu_csr.sv")) as handle:
        rtl = re.search(r"FLUSH_TIMEOUT_RESET\s*=\s*16'd(\d+);", handle.read())
    with open(os.path.join(ROOT, "tb", "olu_tb_pkg.sv")) as handle:
        bench = re.search(r"int FLUSH_TIMEOUT_RESET\s*=\s*(\d+);", handle.read())
    assert rtl and bench
    assert int(rtl.group(1)) == int(bench.group(1)) == olu_ref.FLUSH_TIMEOUT_RESET


def clear_near_error(kind, distance, error_set):
    """A CLEAR acting at edge 0 and one error whose handshake is distance
    edges from it, after an earlier capture that is kept or cleared."""
    earlier = olu_ref.Error(olu_ref.WRONG_LANE, key=0x000001)
    error = olu_ref.Error(kind, key=0x123456, lane=2 if kind == olu_ref.WRONG_LANE else 0, source=0xE000)
    delay = olu_ref.WRONG_LANE_DELAY if kind == olu_ref.WRONG_LANE else olu_ref.DROP_DELAY
    events = [(-40, "error", earlier), (0, "clear", None), (distance + delay, "error", error)]
    if not error_set:
        events.append((-20, "error_clear", None))
    counts, flag, captured = olu_ref.error_registers(events)
    return counts[kind], flag, captured is error


@pytest.mark.parametrize("kind,own", [(olu_ref.WRONG_LANE, -1), (olu_ref.DROPPED, -8)])
@pytest.mark.parametrize("error_set", [True, False])
def test_clear_starts_the_pass_after_its_own_cycle(kind, own, error_set):
    for distance in range(own - 3, 3):
        counted, flag, new = clear_near_error(kind, distance, error_set)
        in_pass = distance > own
        assert counted == int(in_pass)
        assert flag == in_pass
        assert new == (in_pass or (not error_set and distance < own))


@pytest.mark.parametrize("clear_first", [True, False])
def test_clear_and_error_clear_back_to_back(clear_first):
    earlier = olu_ref.Error(olu_ref.WRONG_LANE, key=0x000001)
    between = olu_ref.Error(olu_ref.WRONG_LANE, key=0x000002, lane=2)
    first, second = ("clear", "error_clear") if clear_first else ("error_clear", "clear")
    events = [(-40, "error", earlier), (0, first, None), (2, "error", between), (8, second, None)]
    counts, flag, captured = olu_ref.error_registers(events)
    assert not flag
    assert captured is between
    assert counts[olu_ref.WRONG_LANE] == int(clear_first)
    with pytest.raises(ValueError):
        olu_ref.error_registers([(0, "clear", None), (0, "error_clear", None)])


# THROUGHPUT
def test_full_rate_from_empty_tables():
    bound = olu_ref.throughput_bound()
    assert bound["cycles_full_rate"] == 1024
    result = olu_ref.run(olu_ref.stream_trace(2 * bound["cycles_full_rate"]), round_trip=64)
    rate, interval = olu_ref.measure(result, bound["cycles_full_rate"])
    assert rate == pytest.approx(4.0, abs=0.01)
    assert interval <= bound["warp_interval_full_rate"] + 0.1


def test_release_rate_bounds_sustained_intake():
    result = olu_ref.run(olu_ref.stream_trace(6144), round_trip=64)
    late = sum(1 for cycle in result.intake_cycles if 4096 <= cycle < 6144)
    assert late / 2048 <= olu_ref.NUM_RELEASE + 0.05


def test_trace_file_round_trip():
    trace = [(3, 1, olu_ref.make_fragment(0x000001, 0xABCDE)), (65535, 3, (1 << 64) - 1)]
    lines = [olu_ref.trace_line(*item) for item in trace]
    assert all(len(line) == 21 for line in lines)
    assert olu_ref.parse_trace(["// comment"] + lines) == trace
    with pytest.raises(ValueError):
        olu_ref.parse_trace(["0" * 20])


# REGISTER RESPONSES BY REVISION
READ_ONLY_ADDRESSES = [0x10, 0x14] + list(range(0x20, 0x40, 4)) + [0x40]
UNMAPPED_ADDRESSES = [0x18, 0x1C] + list(range(0x44, 0x100, 4))


def test_id_by_revision():
    assert olu_ref.REVISION == 3
    assert olu_ref.id_value(2) == 0x4F4C_0002
    assert olu_ref.id_value() == olu_ref.id_value(3) == 0x4F4C_0003
    assert olu_ref.id_value(3) == 0x4F4C_0003
    assert olu_ref.id_value(2) ^ olu_ref.id_value(3) == 1
    for revision in (1, 4, None):
        with pytest.raises(ValueError):
            olu_ref.id_value(revision)


def test_id_matches_rtl_bench_and_revision_3_patch():
    with open(os.path.join(ROOT, "rtl", "olu_csr.sv")) as handle:
        rtl = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", handle.read())
    with open(os.path.join(ROOT, "tb", "olu_tb_pkg.sv")) as handle:
        package = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", handle.read())
    with open(os.path.join(ROOT, "tb", "goby_olu_tb.sv")) as handle:
        bench = re.search(r"REVISION_ID\s*=\s*32'h([0-9A-Fa-f_]+);", handle.read())
    with open(os.path.join(ROOT, "eco", "revision3", "rtl.patch")) as handle:
        patch = handle.read()
    removed = re.search(r"^-.*ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", patch, re.M)
    added = re.search(r"^\+.*ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);", patch, re.M)
    assert rtl and package and bench and removed and added
    value = lambda match: int(match.group(1).replace("_", ""), 16)
    assert value(package) == value(removed) == olu_ref.id_value(2)
    assert value(rtl) == value(bench) == value(added) == olu_ref.id_value(3)


@pytest.mark.parametrize("quiescent", [True, False])
@pytest.mark.parametrize("address", READ_ONLY_ADDRESSES)
def test_read_only_write_answers_okay_in_revision_2_and_slverr_in_3(address, quiescent):
    word = address >> 2
    assert olu_ref.write_response(word, quiescent) == olu_ref.RESP_SLVERR
    assert olu_ref.write_response(word, quiescent, revision=2) == olu_ref.RESP_OKAY
    assert olu_ref.write_response(word, quiescent, revision=3) == olu_ref.RESP_SLVERR
    assert olu_ref.read_response(word) == olu_ref.RESP_OKAY


@pytest.mark.parametrize("revision", olu_ref.REVISIONS)
def test_writable_registers_keep_their_responses(revision):
    for quiescent in (True, False):
        for address in (0x00, 0x08, 0x0C):
            assert olu_ref.write_response(address >> 2, quiescent, revision) == olu_ref.RESP_OKAY
    assert olu_ref.write_response(0x04 >> 2, True, revision) == olu_ref.RESP_OKAY
    assert olu_ref.write_response(0x04 >> 2, False, revision) == olu_ref.RESP_SLVERR


@pytest.mark.parametrize("revision", olu_ref.REVISIONS)
def test_unmapped_addresses_answer_decerr(revision):
    assert len(UNMAPPED_ADDRESSES) == olu_ref.WORDS - len(olu_ref.MAPPED_WORDS) == 49
    for address in UNMAPPED_ADDRESSES:
        for quiescent in (True, False):
            assert olu_ref.write_response(address >> 2, quiescent, revision) == olu_ref.RESP_DECERR
        assert olu_ref.read_response(address >> 2) == olu_ref.RESP_DECERR
    for word in (-1, olu_ref.WORDS):
        with pytest.raises(ValueError):
            olu_ref.write_response(word, True, revision)


def test_revisions_differ_only_at_read_only_words():
    changed = [word for word in range(olu_ref.WORDS) for quiescent in (True, False)
               if olu_ref.write_response(word, quiescent, 2) != olu_ref.write_response(word, quiescent, 3)]
    assert sorted(set(changed)) == [address >> 2 for address in READ_ONLY_ADDRESSES]
    assert len(changed) == 2 * 11
    with pytest.raises(ValueError):
        olu_ref.write_response(olu_ref.WORD_ID, True, revision=4)
