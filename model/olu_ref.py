#!/usr/bin/env python3
import argparse
import random
import sys
from collections import defaultdict, deque
from dataclasses import dataclass, field

# UNIT SIZE
NUM_BANKS = 8
NUM_LANES = 4
NUM_RELEASE = 2
WARP_LANES = 32
MERGE_WIDTH = 4
SETS = 128
WAYS = 4
HELD_DEPTH = 256
LOOKUP_CREDITS = 7
WAKE_CREDITS = 4
RETRY_SLOTS = 8

# REGISTERS
FLUSH_TIMEOUT_RESET = 32
REVISION = 3          # the RTL's; revision 2 answers OKAY to writes of read-only registers
REVISIONS = (2, 3)
ID_BASE = 0x4F4C_0000

RESP_OKAY = 0b00
RESP_SLVERR = 0b10
RESP_DECERR = 0b11

# Word addresses, byte address >> 2
WORD_CTRL = 0x00
WORD_SEED = 0x01
WORD_FLUSH_TIMEOUT = 0x02
WORD_STATUS = 0x03
WORD_ERROR_INFO = 0x04
WORD_ERROR_KEY = 0x05
WORD_COUNTERS = tuple(range(0x08, 0x10))
WORD_ID = 0x10
WORDS = 64
READ_ONLY_WORDS = (WORD_ERROR_INFO, WORD_ERROR_KEY) + WORD_COUNTERS + (WORD_ID,)
MAPPED_WORDS = (WORD_CTRL, WORD_SEED, WORD_FLUSH_TIMEOUT, WORD_STATUS) + READ_ONLY_WORDS

# FORMATS
KEY_W = 24
PAYLOAD_W = 40
SOURCE_W = 16
TAG_W = 14
INDEX_W = 10
SEED_MASK = (1 << INDEX_W) - 1
KEY_MASK = (1 << KEY_W) - 1
PAYLOAD_MASK = (1 << PAYLOAD_W) - 1
FRAGMENT_MASK = (1 << 64) - 1


# HASH
def key_xy(key):
    return key & 0xFFF, (key >> 12) & 0xFFF


def make_key(x, y):
    return ((y & 0xFFF) << 12) | (x & 0xFFF)


def pixel_tag(key):
    x, y = key_xy(key)
    return ((y >> 5) << 7) | (x >> 5)


def fold(tag):
    return (tag & SEED_MASK) ^ (tag >> 10)


def low_bits(key):
    x, y = key_xy(key)
    return (((y >> 1) & 0xF) << 6) | (((x >> 2) & 0x7) << 3) | ((y & 1) << 2) | (x & 0x3)


def pixel_index(key, seed):
    return low_bits(key) ^ fold(pixel_tag(key)) ^ (seed & SEED_MASK)


def pixel_hash(key, seed):
    """Return (bank, set, tag) of a key under a seed."""
    index = pixel_index(key, seed)
    return index & 0x7, index >> 3, pixel_tag(key)


def key_from(tag, index, seed):
    low = index ^ fold(tag) ^ (seed & SEED_MASK)
    x = (((tag & 0x7F) << 5) | (((low >> 3) & 0x7) << 2) | (low & 0x3))
    y = (((tag >> 7) << 5) | (((low >> 6) & 0xF) << 1) | ((low >> 2) & 1))
    return make_key(x, y)


def pixel_lane(key):
    x, y = key_xy(key)
    return ((y & 1) << 1) | (x & 1)


# FRAGMENTS AND RELEASES
def make_fragment(key, payload):
    return ((payload & PAYLOAD_MASK) << KEY_W) | (key & KEY_MASK)


def fragment_key(fragment):
    return fragment & KEY_MASK


def fragment_payload(fragment):
    return (fragment >> KEY_W) & PAYLOAD_MASK


def make_release(key, source):
    return ((source & ((1 << SOURCE_W) - 1)) << KEY_W) | (key & KEY_MASK)


# TRACE FILES
def trace_line(cycle, lane, fragment):
    return f"{(cycle << 68) | (lane << 64) | fragment:021x}"


def parse_trace(lines):
    trace = []
    for number, line in enumerate(lines, 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != 21:
            raise ValueError(f"line {number}: expected 21 hex digits, got {text!r}")
        value = int(text, 16)
        lane = (value >> 64) & 0xF
        if lane >= NUM_LANES:
            raise ValueError(f"line {number}: lane {lane} out of range")
        trace.append((value >> 68, lane, value & FRAGMENT_MASK))
    return trace


def read_trace(path):
    with open(path) as handle:
        return parse_trace(handle)


# SIMULATION
@dataclass
class Launch:
    cycle: int
    warp: int
    lane: int        # lane of the warp, 0 to 31
    intake_lane: int
    fragment: int


@dataclass
class Result:
    launches: list = field(default_factory=list)
    warps: list = field(default_factory=list)
    intake_cycles: list = field(default_factory=list)
    cycles: int = 0
    chained: int = 0
    dropped: int = 0
    stalls: int = 0


class Pixel:
    __slots__ = ("bank", "set", "chain", "owner")

    def __init__(self, bank, set_index):
        self.bank = bank
        self.set = set_index
        self.chain = deque()
        self.owner = None


def run(trace, seed=0, round_trip=64, flush_timeout=FLUSH_TIMEOUT_RESET, tables=True, max_cycles=1_000_000):
    """Launch the fragments of a trace and group them into warps.

    The model keeps the ordering rules, the table sizes, the bank input
    queues and the one operation per bank and cycle, but not the pipeline
    timing of the RTL. A bank stalls while the head of its input queue finds
    no free way or held entry, where the RTL parks a set conflict in its
    retry queue and goes on, so launch cycles and warp boundaries are only
    indicative. Every launched fragment is released round_trip cycles after
    its warp launches, at most two releases per cycle, and a partial warp
    launches flush_timeout cycles after its last lane was written (None
    waits for 32 lanes), or in a cycle in which a bank stalls, since the
    stalled lookup may wait for the partial warp's own releases.
    """
    lanes = [deque() for _ in range(NUM_LANES)]
    seen = set()
    for order, (cycle, lane, fragment) in enumerate(sorted(trace, key=lambda item: item[0])):
        if (cycle, lane) in seen:
            raise ValueError(f"two fragments on lane {lane} in cycle {cycle}")
        seen.add((cycle, lane))
        lanes[lane].append((cycle, fragment))

    pixels = {}
    way_count = defaultdict(int)
    held_count = [0] * NUM_BANKS
    wake = deque()
    assembly = []
    last_write = 0
    releases = deque()
    inputs = [deque() for _ in range(NUM_BANKS)]
    result = Result()
    round_robin = 0
    cycle = 0

    def pending():
        return any(lanes) or any(inputs) or wake or assembly or releases

    while pending():
        if cycle >= max_cycles:
            raise RuntimeError(f"no progress after {max_cycles} cycles")
        picked = set()

        # releases first, a second release to the same bank waits
        released = set()
        while releases and releases[0][0] <= cycle and len(released) < NUM_RELEASE:
            key = releases[0][1]
            bank = pixel_hash(key, seed)[0]
            if bank in released:
                break
            releases.popleft()
            released.add(bank)
            pixel = pixels.get(key)
            if pixel is None or pixel.owner is None:
                result.dropped += 1
                continue
            if pixel.chain:
                intake_lane, fragment = pixel.chain.popleft()
                held_count[bank] -= 1
                pixel.owner = fragment
                wake.append((intake_lane, fragment))
            else:
                pixel.owner = None
                way_count[(bank, pixel.set)] -= 1
                del pixels[key]

        # one lookup per bank in a cycle without a release
        stalled = False
        for bank in range(NUM_BANKS):
            if bank in released or not inputs[bank]:
                continue
            lane, fragment = inputs[bank][0]
            key = fragment_key(fragment)
            set_index = pixel_hash(key, seed)[1]
            pixel = pixels.get(key)
            if pixel is not None:
                if tables and held_count[bank] >= HELD_DEPTH:
                    result.stalls += 1
                    stalled = True
                    continue
                held_count[bank] += 1
                pixel.chain.append((lane, fragment))
                result.chained += 1
            else:
                if tables and way_count[(bank, set_index)] >= WAYS:
                    result.stalls += 1
                    stalled = True
                    continue
                way_count[(bank, set_index)] += 1
                pixel = Pixel(bank, set_index)
                pixel.owner = fragment
                pixels[key] = pixel
                wake.append((lane, fragment))
            inputs[bank].popleft()

        # crossbar, lanes in round-robin order, one lane per bank
        for step in range(NUM_LANES):
            lane = (round_robin + step) % NUM_LANES
            if not lanes[lane] or lanes[lane][0][0] > cycle:
                continue
            fragment = lanes[lane][0][1]
            bank = pixel_hash(fragment_key(fragment), seed)[0]
            if bank in picked or len(inputs[bank]) >= LOOKUP_CREDITS:
                continue
            picked.add(bank)
            inputs[bank].append((lane, fragment))
            lanes[lane].popleft()
            result.intake_cycles.append(cycle)
        round_robin = (round_robin + 1) % NUM_LANES

        # merge woken lanes into the warp
        for _ in range(MERGE_WIDTH):
            if not wake or len(assembly) == WARP_LANES:
                break
            assembly.append(wake.popleft())
            last_write = cycle

        # launch a full warp, or a partial one after the flush time or a stall
        full = len(assembly) == WARP_LANES
        timed_out = flush_timeout is not None and cycle - last_write >= flush_timeout
        flushed = assembly and (timed_out or stalled)
        if full or flushed:
            warp = len(result.warps)
            result.warps.append((cycle, [fragment for _, fragment in assembly]))
            for position, (intake_lane, fragment) in enumerate(assembly):
                result.launches.append(Launch(cycle, warp, position, intake_lane, fragment))
                releases.append((cycle + round_trip, fragment_key(fragment)))
            assembly = []

        cycle += 1

    result.cycles = cycle
    return result


# BANK TIMING
# run() above leaves the bank pipeline out. These functions give the cycle
# rules of one bank that the testbench checks through the flush timer.
def admission_cycles(arrivals, queued):
    """Cycles in which new lookups, written into a bank's input queue in the
    given cycles, enter T0. No release or retry candidate competes, every
    lookup misses, and the queued entries stay in the retry queue. A lookup
    can enter in the cycle after it is written, and enters only while the
    queued entries and the new lookups in T1 and T2 are fewer than
    RETRY_SLOTS."""
    if queued >= RETRY_SLOTS:
        raise ValueError(f"{queued} queued entries leave no room for a new lookup")
    waiting = deque(sorted(arrivals))
    entered = []
    in_t1 = in_t2 = False
    cycle = waiting[0] + 1 if waiting else 0
    while waiting:
        take = waiting[0] < cycle and queued + in_t1 + in_t2 < RETRY_SLOTS
        if take:
            entered.append(cycle)
            waiting.popleft()
        in_t2, in_t1 = in_t1, take
        cycle += 1
    return entered


def wake_cycles(operations, credits=WAKE_CREDITS):
    """Cycle in which each fragment leaves on a bank's wake port, for a list
    of (name, kind) operations in T2, one per cycle from cycle 0. kind is
    "miss" (a lookup that took a way), "pop" (a release that wakes the
    chained fragment named) or None. A miss takes the wake register, and
    leaves one cycle later, when a credit is left and no held-buffer read
    was issued in the cycle before; otherwise it is written to the held
    buffer and joins the ready list. The held buffer reads the ready-list
    head, or the fragment a pop wakes, in every cycle without a write while
    a credit is left after that cycle's miss, and the fragment read leaves
    two cycles after the read. No credit returns, so a fragment left without
    one is missing from the result."""
    ready = deque()
    leaves = {}
    read_before = False
    for cycle, (name, kind) in enumerate(operations):
        direct = kind == "miss" and not read_before and credits > 0
        write = kind == "miss" and not direct
        room = credits > 1 if direct else credits > 0
        read = not write and room and (bool(ready) or kind == "pop")
        if direct:
            leaves[name] = cycle + 1
        if read:
            leaves[ready.popleft() if ready else name] = cycle + 2
            if kind == "pop" and name not in leaves:
                ready.append(name)
        elif kind == "pop" or write:
            ready.append(name)
        credits -= int(direct) + int(read)
        read_before = read
    cycle = len(operations)
    while ready and credits > 0:
        leaves[ready.popleft()] = cycle + 2
        credits -= 1
        cycle += 1
    return leaves


def flush_warps(write_cycles, timeout):
    """Warp number of each lane written in the given cycles (in order, one
    lane a cycle at most), by the flush rule with FLUSH_EN set and the launch
    register free: a lane written within timeout cycles of the one before
    joins its warp."""
    warps = []
    for position, cycle in enumerate(write_cycles):
        if position == 0:
            warps.append(0)
        else:
            joined = cycle - write_cycles[position - 1] <= timeout
            warps.append(warps[-1] if joined else warps[-1] + 1)
    return warps


# COUNTERS AND ERROR CAPTURE
# Core cycles as the interface specification counts them from edge c, the
# first core edge that samples the bvalid of a CLEAR or ERROR-clear write:
# the write acts in cycle c, a wrong-lane handshake at edge h is an error
# of cycle h + 1, and a dropped release handshake at h one of cycle h + 8.
WRONG_LANE_DELAY = 1
DROP_DELAY = 8
WRONG_LANE = 1
DROPPED = 2


@dataclass
class Error:
    kind: int        # WRONG_LANE or DROPPED
    key: int
    lane: int = 0
    source: int = 0


def error_registers(events):
    """Counters of both error kinds, ERROR and the captured error after a
    list of (cycle, what, error) events, what being "error", "clear"
    (CTRL.CLEAR) or "error_clear" (write 1 to STATUS bit 1). Errors of one
    cycle are taken wrong lanes first, lower lane first, then in list order.
    CLEAR drops the errors of its own cycle from the counters and from the
    capture, and arms the capture for the next cycle. The ERROR clear
    re-arms the capture in its own cycle."""
    cycles = defaultdict(lambda: {"errors": [], "clear": False, "error_clear": False})
    for cycle, what, error in events:
        if what == "error":
            cycles[cycle]["errors"].append(error)
        elif what in ("clear", "error_clear"):
            cycles[cycle][what] = True
        else:
            raise ValueError(f"unknown event {what!r}")

    counts = {WRONG_LANE: 0, DROPPED: 0}
    flag = False
    captured = None
    for cycle in sorted(cycles):
        step = cycles[cycle]
        if step["clear"] and step["error_clear"]:
            raise ValueError(f"CLEAR and the ERROR clear cannot act in one cycle ({cycle})")
        errors = sorted(step["errors"], key=lambda error: (error.kind != WRONG_LANE, error.lane))
        if step["clear"]:
            counts = {WRONG_LANE: 0, DROPPED: 0}
            flag = False
            continue
        for error in errors:
            counts[error.kind] += 1
        if not flag or step["error_clear"]:
            flag = bool(errors)
            if errors:
                captured = errors[0]
    return counts, flag, captured


# REGISTER RESPONSES
def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {REVISIONS}")


def id_value(revision=REVISION):
    check_revision(revision)
    return ID_BASE | revision


def write_response(word, quiescent, revision=REVISION):
    """Response to a write of a word address. The strobes never matter.
    Revision 3 refuses writes to the read-only registers with SLVERR, where
    revision 2 answers OKAY. Neither revision changes the register."""
    check_revision(revision)
    if not 0 <= word < WORDS:
        raise ValueError(f"word address {word} out of range")
    if word not in MAPPED_WORDS:
        return RESP_DECERR
    if word == WORD_SEED:
        return RESP_OKAY if quiescent else RESP_SLVERR
    if word in READ_ONLY_WORDS and revision >= 3:
        return RESP_SLVERR
    return RESP_OKAY


def read_response(word):
    if not 0 <= word < WORDS:
        raise ValueError(f"word address {word} out of range")
    return RESP_OKAY if word in MAPPED_WORDS else RESP_DECERR


# CHECKS
def launch_order(launches):
    """Per pixel and intake lane, the fragments in launch order."""
    order = defaultdict(list)
    for launch in launches:
        order[(fragment_key(launch.fragment), launch.intake_lane)].append(launch.fragment)
    return order


def arrival_order(trace):
    order = defaultdict(list)
    for _, lane, fragment in sorted(trace, key=lambda item: item[0]):
        order[(fragment_key(fragment), lane)].append(fragment)
    return order


def check_launches(trace, launches):
    """Return a list of faults: fragments lost, repeated or out of order."""
    faults = []
    expected = arrival_order(trace)
    actual = launch_order(launches)
    for pixel_lane_pair in sorted(set(expected) | set(actual)):
        want = expected.get(pixel_lane_pair, [])
        got = actual.get(pixel_lane_pair, [])
        if want != got:
            key, lane = pixel_lane_pair
            faults.append(f"pixel {key:06x} lane {lane}: expected {len(want)} in arrival order, "
                          f"got {len(got)}{'' if sorted(want) != sorted(got) else ' out of order'}")
    return faults


def pixel_launch_order(trace, seed=0, round_trip=64):
    """Expected payloads per pixel, pixels in order of first arrival."""
    result = run(trace, seed=seed, round_trip=round_trip)
    order = launch_order(result.launches)
    first = {}
    for cycle, lane, fragment in sorted(trace, key=lambda item: (item[0], item[1])):
        first.setdefault((fragment_key(fragment), lane), (cycle, lane))
    pairs = sorted(first, key=lambda pair: first[pair])
    return [(pair[0], order[pair]) for pair in pairs]


# TRACES
def overlap_trace(rng, cycles, pixel_count, fill=1.0, origin=(0, 0), span=64):
    """Random trace in which every lane draws from a small pool of pixels."""
    pools = [[] for _ in range(NUM_LANES)]
    while min(len(pool) for pool in pools) < max(1, pixel_count // NUM_LANES):
        key = make_key(origin[0] + rng.randrange(span), origin[1] + rng.randrange(span))
        pool = pools[pixel_lane(key)]
        if key not in pool:
            pool.append(key)
    trace = []
    payload = 0
    for cycle in range(cycles):
        for lane in range(NUM_LANES):
            if rng.random() < fill:
                payload += 1
                trace.append((cycle, lane, make_fragment(rng.choice(pools[lane]), payload)))
    return trace


def stream_trace(cycles):
    """Four fragments a cycle, every one a new pixel, quads in raster order
    within aligned 32 x 32 tiles."""
    trace = []
    payload = 0
    for quad in range(cycles):
        tile = quad // 256
        qx = (tile % 128) * 32 + (quad % 16) * 2
        qy = (tile // 128 % 128) * 32 + (quad // 16 % 16) * 2
        for lane in range(NUM_LANES):
            payload += 1
            key = make_key(qx + (lane & 1), qy + (lane >> 1))
            trace.append((quad, lane, make_fragment(key, payload)))
    return trace


# FIGURES
def throughput_bound():
    """Cycles that full intake lasts from empty tables, and the rates after it."""
    ways = NUM_BANKS * SETS * WAYS
    held = NUM_BANKS * HELD_DEPTH
    growth = NUM_LANES - NUM_RELEASE
    return {
        "ways": ways,
        "held_entries": held,
        "intake_per_cycle": NUM_LANES,
        "releases_per_cycle": NUM_RELEASE,
        "growth_per_cycle": growth,
        "cycles_all_chained": held // growth,
        "cycles_all_new_pixels": ways // growth,
        "cycles_full_rate": min(held, ways) // growth,
        "warp_interval_full_rate": WARP_LANES // MERGE_WIDTH,
        "warp_interval_sustained": WARP_LANES // NUM_RELEASE,
    }


def measure(result, window):
    """Intake rate and full-warp interval over the first window cycles."""
    taken = sum(1 for cycle in result.intake_cycles if cycle < window)
    full = [cycle for cycle, lanes in result.warps if len(lanes) == WARP_LANES and cycle < window]
    interval = (full[-1] - full[0]) / (len(full) - 1) if len(full) > 1 else None
    return taken / window, interval


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(prog="olu_ref.py")
    commands = parser.add_subparsers(dest="command", required=True)

    hash_command = commands.add_parser("hash", help="bank, set and tag of a key")
    hash_command.add_argument("key", type=lambda text: int(text, 16))
    hash_command.add_argument("--seed", type=lambda text: int(text, 0), default=0)

    run_command = commands.add_parser("run", help="launch a trace file")
    run_command.add_argument("trace")
    run_command.add_argument("--seed", type=lambda text: int(text, 0), default=0)
    run_command.add_argument("--round-trip", type=int, default=64)
    run_command.add_argument("--flush-timeout", type=int, default=FLUSH_TIMEOUT_RESET)

    figures_command = commands.add_parser("figures", help="throughput bound and a sample run")
    figures_command.add_argument("--window", type=int, default=1024)
    figures_command.add_argument("--round-trip", type=int, default=64)

    args = parser.parse_args(argv)

    if args.command == "hash":
        bank, set_index, tag = pixel_hash(args.key, args.seed)
        print(f"key {args.key:06x} seed {args.seed:03x} index {pixel_index(args.key, args.seed):03x} "
              f"bank {bank} set {set_index} tag {tag:04x} lane {pixel_lane(args.key)}")
        return 0

    if args.command == "run":
        trace = read_trace(args.trace)
        result = run(trace, seed=args.seed, round_trip=args.round_trip,
                     flush_timeout=args.flush_timeout)
        for launch in result.launches:
            print(f"{launch.warp} {launch.cycle} {launch.lane} {launch.fragment:016x}")
        faults = check_launches(trace, result.launches)
        for fault in faults:
            print(f"FAULT {fault}", file=sys.stderr)
        return 1 if faults else 0

    for name, value in throughput_bound().items():
        print(f"bound {name} {value}")
    for name, trace in (("stream", stream_trace(4 * args.window)),
                        ("overlap", overlap_trace(random.Random(1), 4 * args.window, 256))):
        result = run(trace, round_trip=args.round_trip)
        rate, interval = measure(result, args.window)
        late_rate, _ = measure(result, 4 * args.window)
        print(f"run {name} window {args.window} intake_per_cycle {rate:.3f} "
              f"warp_interval_cycles {interval if interval is None else round(interval, 2)} "
              f"intake_per_cycle_over_{4 * args.window} {late_rate:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
