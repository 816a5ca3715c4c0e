import argparse
import math
import os
import random
from dataclasses import dataclass, field

from tps_model import PROBES, Descriptor, Quad, Unit, fp16_from_float, quad_from_derivatives, sample

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

MEASURE_NONE = 0
MEASURE_RATE = 1
MEASURE_LATENCY = 2

DRAIN = 1


@dataclass
class Case:
    name: str
    descriptors: list
    quads: list = field(default_factory=list)
    flags: list = field(default_factory=list)
    warmup: int = 0
    measure: int = MEASURE_NONE
    resident: bool = False
    notes: dict = field(default_factory=dict)

    def add(self, quad, drain=False):
        quad.tag = len(self.quads) & 255
        self.quads.append(quad)
        self.flags.append(DRAIN if drain else 0)


@dataclass
class Summary:
    name: str
    quads: int
    warmup: int
    groups: int
    misses: int
    bytes: int
    traces: list


# DESCRIPTORS

def random_descriptor(rng, wlog=None, hlog=None):
    return Descriptor(base=rng.randrange(1 << 34),
                      wlog=rng.randrange(3, 13) if wlog is None else wlog,
                      hlog=rng.randrange(3, 13) if hlog is None else hlog,
                      max_lod=rng.randrange(16),
                      max_aniso=rng.randrange(1, 17),
                      attr=rng.randrange(32),
                      reserved=rng.randrange(256))


def descriptor_set(rng, first):
    return first + [random_descriptor(rng) for _ in range(16 - len(first))]


def resident_texture(rng):
    # 64 x 64 texels are 64 blocks, so every line has its own set in its bank
    return Descriptor(base=rng.randrange(1 << 34), wlog=6, hlog=6, max_lod=0, max_aniso=16,
                      attr=rng.randrange(32))


def texel_point(rng, size_log=16):
    return rng.randrange(1 << (size_log + 8))


# ANISOTROPIC RATE CASES

def aniso_case(name, seed, derivatives, count=64):
    rng = random.Random(seed)
    texture = resident_texture(rng)
    case = Case(name, descriptor_set(rng, [texture]), measure=MEASURE_RATE, resident=True)
    quads = [quad_from_derivatives(texel_point(rng), texel_point(rng), *derivatives) for _ in range(count)]
    for quad in quads:
        case.add(quad)
    case.warmup = count
    for index, quad in enumerate(quads):
        case.add(clone(quad), drain=index == 0)
    return case


def clone(quad):
    return Quad.from_word(quad.word())


# ONE TO ONE CASES

def one_to_one_quad(rng, kind):
    x = rng.randrange(64)
    y = rng.randrange(64)
    if kind == "aligned":
        x = (x & ~3) | rng.randrange(2)
        y = (y & ~3) | rng.randrange(2)
        return quad_from_derivatives(x * 256 + 128, y * 256 + 128, 1, 0, 0, 1)
    if kind == "corner":
        x = x | 3
        y = y | 3
        return quad_from_derivatives(x * 256 + 128 + rng.randrange(256), y * 256 + 128 + rng.randrange(256),
                                     1, 0, 0, 1)
    if kind == "magnified":
        scale = rng.choice([0.5, 0.25, 0.125])
        return quad_from_derivatives(texel_point(rng), texel_point(rng), scale, 0, 0, scale)
    if kind == "rotated":
        cos, sin = rng.choice([(0.707, 0.707), (0.866, 0.5), (0.5, -0.866), (-0.707, 0.707)])
        return quad_from_derivatives(texel_point(rng), texel_point(rng), cos, sin, -sin, cos)
    return quad_from_derivatives(texel_point(rng), texel_point(rng), 1, 0, 0, 1)


def bank_load(trace):
    per_bank = [0] * 4
    for request in trace.requests:
        per_bank[request.bank] += 1
    return max(per_bank)


def hit11_case():
    rng = random.Random(1101)
    texture = resident_texture(rng)
    case = Case("hit11", descriptor_set(rng, [texture]), measure=MEASURE_LATENCY, resident=True)
    quads = []
    for kind in ("aligned", "corner", "magnified", "rotated", "random"):
        quads += [one_to_one_quad(rng, kind) for _ in range(6)]

    # worst cases: most groups, then most requests in one bank
    candidates = [one_to_one_quad(rng, rng.choice(["aligned", "corner", "rotated", "random"])) for _ in range(3000)]
    scored = sorted(candidates, key=lambda quad: score_latency(quad, texture), reverse=True)
    quads += scored[:6]

    for quad in quads:
        case.add(quad)
    case.warmup = len(quads)
    for quad in quads:
        case.add(clone(quad), drain=True)
    return case


def score_latency(quad, texture):
    trace = sample(quad, texture)
    return (len(trace.groups), bank_load(trace), len(trace.requests))


def one11_case():
    rng = random.Random(1111)
    texture = resident_texture(rng)
    case = Case("one11", descriptor_set(rng, [texture]), measure=MEASURE_RATE, resident=True)
    quads = [one_to_one_quad(rng, "random") for _ in range(96)]
    for quad in quads:
        case.add(quad)
    case.warmup = len(quads)
    for index, quad in enumerate(quads):
        case.add(clone(quad), drain=index == 0)
    return case


# RANDOM CASES

def random_half(rng, extremes):
    roll = rng.random()
    if extremes and roll < 0.04:
        return rng.choice([0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x03FF, 0x7BFF, 0x0001])
    if roll < 0.10:
        return 0x0000
    magnitude = 2 ** rng.uniform(-4, 6 if extremes else 5)
    return fp16_from_float(rng.choice([-1, 1]) * magnitude)


def random_quad(rng, descriptor_count, extremes):
    ratio = rng.uniform(1, 20)
    angle = rng.uniform(0, 2 * math.pi)
    minor = 2 ** rng.uniform(-3, 5 if extremes else 3)
    major = minor * ratio
    if rng.random() < 0.5:
        dudx, dvdx = major * math.cos(angle), major * math.sin(angle)
        dudy, dvdy = -minor * math.sin(angle), minor * math.cos(angle)
    else:
        dudy, dvdy = major * math.cos(angle), major * math.sin(angle)
        dudx, dvdx = minor * math.sin(angle), -minor * math.cos(angle)
    values = [max(-60000.0, min(60000.0, value)) for value in (dudx, dvdx, dudy, dvdy)]
    quad = quad_from_derivatives(texel_point(rng), texel_point(rng), *values,
                                 desc=rng.randrange(descriptor_count), mask=random_mask(rng))
    if rng.random() < 0.15:
        slot = rng.randrange(4)
        setattr(quad, ("dudx", "dvdx", "dudy", "dvdy")[slot], random_half(rng, extremes))
    if rng.random() < 0.2:
        quad.u = [texel_point(rng) for _ in range(4)]
        quad.v = [texel_point(rng) for _ in range(4)]
    return quad


def random_mask(rng):
    roll = rng.random()
    if roll < 0.08:
        return 0
    if roll < 0.6:
        return 15
    return rng.randrange(16)


def random_case(name, seed, count, extremes):
    rng = random.Random(seed)
    descriptors = []
    for _ in range(16):
        descriptor = random_descriptor(rng)
        if extremes:
            descriptor.wlog = rng.randrange(16)
            descriptor.hlog = rng.randrange(16)
            descriptor.max_aniso = rng.randrange(32)
            if rng.random() < 0.3:
                descriptor.base = (1 << 34) - rng.randrange(1, 64)
        descriptors.append(descriptor)
    descriptors[0].max_aniso = 16
    descriptors[1].max_aniso = 16
    case = Case(name, descriptors)
    for _ in range(count):
        case.add(random_quad(rng, 16, extremes))
    return case


# DIRECTED CASE

def point_quad(x, y, desc=0, mask=1):
    return quad_from_derivatives(x * 256 + 128, y * 256 + 128, 1, 0, 0, 1, desc=desc, mask=mask)


def directed_case():
    rng = random.Random(4242)
    same_set = Descriptor(base=0x2_0000_0000 + 64 * 5, wlog=10, hlog=10, max_lod=0, max_aniso=16, attr=0x11)
    corner64 = Descriptor(base=0x3_1234_5600, wlog=6, hlog=6, max_lod=0, max_aniso=16, attr=0x12)
    corner128 = Descriptor(base=0x3_1234_5600, wlog=7, hlog=7, max_lod=0, max_aniso=16, attr=0x13)
    plain = Descriptor(base=0x1_0000_0000, wlog=8, hlog=8, max_lod=4, max_aniso=16, attr=0x14)
    missing = [Descriptor(base=0x0_5000_0000 + 0x0_1000_0000 * k, wlog=7, hlog=7, max_lod=2, max_aniso=8, attr=attr)
               for k, attr in enumerate((0x01, 0x1E, 0x0A, 0x15))]
    descriptors = [same_set, corner64, corner128, plain] + missing
    descriptors += [random_descriptor(rng) for _ in range(16 - len(descriptors))]
    case = Case("directed", descriptors)
    segments = {}

    def mark(label):
        segments[label] = len(case.quads)

    # back-to-back requests to one line with an empty FIFO, on a miss then on a hit
    mark("DR-03")
    for _ in range(2):
        case.add(quad_from_derivatives(20 * 256 + 128, 24 * 256 + 128, 1, 0, 0, 1, desc=3), drain=True)
        case.add(point_quad(36, 40, desc=3), drain=True)
        case.add(point_quad(36, 40, desc=3, mask=2))
        case.add(point_quad(36, 39, desc=3, mask=4))

    # back-to-back quads with different tags, masks and split footprints
    mark("DR-04")
    for index, mask in enumerate((15, 5, 10, 1, 8, 14, 7, 0, 15, 3)):
        u = (rng.randrange(64) * 4 + 3) * 256 + rng.randrange(64, 256)
        v = (rng.randrange(64) * 4 + 3) * 256 + rng.randrange(64, 256)
        ratio = rng.choice([1, 2, 4, 8, 16])
        case.add(quad_from_derivatives(u, v, ratio * 0.9, ratio * 0.4, -0.4, 0.9, desc=3, mask=mask),
                 drain=index == 0)

    # back-to-back missing quads with different descriptors and attributes
    mark("DR-06")
    for k in range(4):
        case.add(quad_from_derivatives(40 * 256 + 100, 50 * 256 + 30, 2, 0, 0, 1, desc=4 + k), drain=k == 0)
    case.notes["DR-06"] = (segments["DR-06"], 4)

    # evict then hit in one set
    mark("evict")
    a = (8, 8)
    b = (8 + 512, 8)
    c = (8, 16)
    case.add(point_quad(*a), drain=True)
    case.add(point_quad(*b), drain=True)
    case.add(point_quad(*c), drain=True)
    case.add(point_quad(*a))
    case.add(point_quad(*c), drain=True)
    case.add(point_quad(*b))
    case.add(point_quad(*b))

    # masked quad between full quads
    mark("mask0")
    full = quad_from_derivatives(1000 * 256, 700 * 256, 4, 1, -0.25, 1, desc=3)
    for mask in (15, 0, 15, 0, 0, 15):
        quad = clone(full)
        quad.mask = mask
        case.add(quad, drain=False)

    # corner quad at widths 64 and 128 of one base
    mark("corner")
    for desc in (1, 2, 1, 2):
        case.add(quad_from_derivatives(31 * 256 + 200, 15 * 256 + 200, 1, 0, 0, 1, desc=desc), drain=True)

    # protocol model traces on lines B, C and A of one set of bank 0, a new set for each run
    descriptors[8] = TRACE_ONCE
    descriptors[9] = TRACE_TWICE
    points = {8: bank_set_points(TRACE_ONCE, 0), 9: bank_set_points(TRACE_TWICE, 0)}
    filler = bank_set_points(TRACE_ONCE, 1)[0][0]
    resident = bank_set_points(TRACE_ONCE, 0)[63][0]
    runs = {"T1": [], "T2": [], "T3": [], "T4": [], "T5": []}

    def line(desc, run, which):
        return point_quad(*points[desc][run][which], desc=desc)

    def run(label, desc, steps):
        # steps: "B", "C", "A" name the run's lines, "F" a filler hit in bank 1,
        # "H" a hit in another set of bank 0, "|" a drain before the next quad
        number = len(runs["T1"]) + len(runs["T3"]) + len(runs["T4"]) + len(runs["T5"]) if desc == 8 else len(runs["T2"])
        runs[label].append((len(case.quads), steps))
        drain = True
        for step in steps:
            if step == "|":
                drain = True
                continue
            if step == "F":
                quad = point_quad(*filler, desc=8)
            elif step == "H":
                quad = point_quad(*resident, desc=8)
            else:
                quad = line(desc, number, "BCA".index(step))
            case.add(quad, drain=drain)
            drain = False

    mark("traces")
    case.add(point_quad(*filler, desc=8), drain=True)
    case.add(point_quad(*resident, desc=8))

    # trace 1: A stalls on two locked ways while a second C waits behind it; C must hit
    for gap_bc in (0, 3):
        for gap_ca in (0, 1):
            for gap_ac in (0, 1, 2):
                run("T1", 8, "B" + "F" * gap_bc + "C" + "F" * gap_ca + "A" + "F" * gap_ac + "C")
    run("T1", 8, "BCACC")
    run("T1", 8, "BFFFCACFC")

    # trace 2: A evicts B while a second B is in the tag pipeline; that B must miss
    for steps in ("BC|AB", "BC|AFB", "BC|AFFB", "BC|CAB", "BCAB", "BCAFB", "BFFCFFFAFB"):
        run("T2", 9, steps)

    # trace 3: back-to-back requests for one line, on a miss and then on a hit
    for steps in ("BB", "BFB", "BBB", "BB|BB"):
        run("T3", 8, steps)

    # trace 4: the second B joins a miss that waits in the FIFO and must return after it
    for steps in ("BB", "BHB", "BBHB", "BHHBB"):
        run("T4", 8, steps)

    # trace 5: C must wait for an unlocked way, not take the LRU way while B waits for its read
    for steps in ("BAC", "BACA", "BACF", "BFACA"):
        run("T5", 8, steps)

    # victim by the LRU bit of its own set: set 32 of bank 0 points at way 1 while set 48 fills from way 0
    mark("lru")
    if not sets_empty(case, 0, (32, 48)):
        raise SystemExit("directed: sets 32 and 48 of bank 0 are in use before the LRU quads")
    x, y = points[8][48][:2]
    for point in (points[8][32][0], x, y, x):
        case.add(point_quad(*point, desc=8), drain=True)

    # lock count of a line with several requests waiting: a miss in another set holds the FIFO,
    # so X's requests and W's wait behind it while Z waits for a way of their set
    mark("lock")
    if not sets_empty(case, 0, LOCK_SETS + LOCK_HOLD_SETS):
        raise SystemExit("directed: the lock sets of bank 0 are in use before the lock quads")
    for way, (held, hold) in enumerate(zip(LOCK_SETS, LOCK_HOLD_SETS)):
        x, w, z = points[8][held]
        for point in ((x, w) if way == 0 else (w, x)):
            case.add(point_quad(*point, desc=8), drain=True)
        case.add(point_quad(*points[8][hold][0], desc=8), drain=True)
        for point in [x] * LOCK_REQUESTS + [w, z]:
            case.add(point_quad(*point, desc=8))

    # level choice at exact powers of two of the major length and one step above them
    mark("levels")
    descriptors[10] = LEVEL_LADDER
    for lengths in level_ladder():
        for length, ratio in lengths:
            minor = math.ceil(length * 256 / ratio) / 256
            case.add(quad_from_derivatives(1000 * 256 + 40, 3000 * 256 + 200, length, 0, 0, minor, desc=10))
            case.add(quad_from_derivatives(3000 * 256 + 200, 1000 * 256 + 40, minor, 0, 0, length, desc=10))

    case.notes["segments"] = segments
    case.notes["runs"] = runs
    return case


def sets_empty(case, bank, sets):
    unit = Unit(case.descriptors)
    unit.run(case.quads)
    return all(way is None for index in sets for way in unit.cache.banks[bank].tags[index])


# X sits in way 0 of the first set and in way 1 of the second.
LOCK_SETS = (38, 39)
LOCK_HOLD_SETS = (40, 41)
LOCK_REQUESTS = 5


# A 32768 x 32768 texture leaves levels 0 to 12 free, so every step of the level shows.
LEVEL_LADDER = Descriptor(base=0x3_8000_0000, wlog=15, hlog=15, max_lod=15, max_aniso=16, attr=0x1b)


def level_ladder():
    # each power of two exact and one step above, the step at least the 1/256 texel of the length
    for power in range(16):
        length = float(1 << power)
        above = length + max(length * 2 ** -10, 2 ** -8)
        for ratio in ((1, 2) if power < 5 else (16,)):
            yield [(length, ratio), (above, ratio)]


# Lines of descriptor 8 are fetched at most once in the directed run, which the bench checks.
TRACE_ONCE = Descriptor(base=0x2_4000_0000, wlog=10, hlog=10, max_lod=0, max_aniso=16, attr=0x18)
TRACE_TWICE = Descriptor(base=0x2_8000_0000, wlog=10, hlog=10, max_lod=0, max_aniso=16, attr=0x19)


def bank_set_points(desc, bank):
    # three single-texel points on three lines of each set of one bank, indexed by set
    found = {}
    for y in range(0, 64, 4):
        for x in range(0, 1 << desc.wlog, 4):
            request = sample(point_quad(x, y), desc).requests[0]
            if request.bank != bank:
                continue
            lines = found.setdefault((request.line >> 2) & 63, {})
            if len(lines) < 3:
                lines.setdefault(request.line, (x, y))
    return [list(found[index].values()) for index in range(64)]


# ONE BANK CASE

def stall_case():
    rng = random.Random(7007)
    texture = Descriptor(base=rng.randrange(1 << 34), wlog=9, hlog=9, max_lod=0, max_aniso=4, attr=0x07)
    case = Case("stall", descriptor_set(rng, [texture]))
    while len(case.quads) < 240:
        scale = rng.choice([0.125, 0.25, 0.5])
        stretch = rng.choice([1, 1, 2, 4])
        x = rng.randrange(0, 512, 8)
        y = rng.randrange(0, 512, 8)
        quad = quad_from_derivatives(x * 256 + rng.randrange(128, 384), y * 256 + rng.randrange(128, 384),
                                     scale * stretch, 0, 0, scale, mask=random_mask(rng) or 15)
        trace = sample(quad, texture)
        if all(request.bank == 0 for request in trace.requests):
            case.add(quad)
    return case


# CONFLICT CASE

# Sets per batch. The issue-order FIFO holds 16 of these two-group quads, so a batch keeps
# at most 16 misses of a bank in flight, half its miss slots. The slot burst fills them all.
CONFLICT_BATCH = 16


def conflict_quad(rng, desc, block):
    # four pixels in the four tiles of one 2x2 block, one request per bank, all in one set
    bx, by = block % 8, block // 8
    u = (8 * bx + rng.randrange(3)) * 256 + 128 + rng.randrange(256)
    v = (8 * by + rng.randrange(3)) * 256 + 128 + rng.randrange(256)
    return quad_from_derivatives(u, v, 4, 0, 0, 4, desc=desc)


def conflict_case():
    rng = random.Random(3003)
    base = rng.randrange(1 << 34) & ~63
    offsets = rng.sample(range(1, 1 << 12), 2)
    textures = [Descriptor(base=(base + 64 * k) & ((1 << 34) - 1), wlog=6, hlog=6, max_lod=0, max_aniso=16,
                           attr=0x1A + n) for n, k in enumerate([0] + offsets)]
    case = Case("conflict", descriptor_set(rng, textures))

    # lines A, B and C of every set of every bank: A and B lock both ways, C waits for A's way
    for first in range(0, 64, CONFLICT_BATCH):
        for desc in range(3):
            for block in range(first, first + CONFLICT_BATCH):
                case.add(conflict_quad(rng, desc, block))
    # A again evicts B, then C hits
    for desc in (0, 2):
        for block in range(64):
            case.add(conflict_quad(rng, desc, block))
    check_conflict(case)

    # one new line of bank 0 per quad, more than the bank's miss slots, behind the long L2 latency
    case.descriptors[3] = SLOT_BURST
    for lines in bank_set_points(SLOT_BURST, 0)[:SLOT_BURST_QUADS]:
        case.add(point_quad(*lines[0], desc=3))
    return case


SLOT_BURST = Descriptor(base=0x2_c000_0000, wlog=10, hlog=10, max_lod=0, max_aniso=16, attr=0x1d)
SLOT_BURST_QUADS = 40


def check_conflict(case):
    lines = {}
    for quad in case.quads:
        requests = sample(quad, case.descriptors[quad.desc]).requests
        sets = {(request.line >> 2) & 63 for request in requests}
        if sorted(request.bank for request in requests) != [0, 1, 2, 3] or len(sets) != 1:
            raise SystemExit("conflict: a quad does not ask for one set in each bank")
        for request in requests:
            lines.setdefault((request.bank, (request.line >> 2) & 63), set()).add(request.line)
    if len(lines) != 256 or any(len(tags) != 3 for tags in lines.values()):
        raise SystemExit("conflict: not three lines in every set of every bank")


# PLAIN STREAM

def stream_case(name, seed, quad_seed):
    rng = random.Random(seed)
    descriptors = [random_descriptor(rng, wlog=rng.randrange(6, 11), hlog=rng.randrange(6, 11))
                   for _ in range(16)]
    case = Case(name, descriptors)
    rng = random.Random(quad_seed)
    for _ in range(200):
        case.add(random_quad(rng, 4, False))
    return case


# WRITING

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(case, directory):
    unit = Unit(case.descriptors)
    traces = unit.run(case.quads)
    measured = traces[case.warmup:]
    groups = sum(len(trace.groups) for trace in measured)
    misses = sum(not lookup.hit for trace in measured for lookup in trace.lookups)

    if case.resident:
        check_resident(case.name, traces, case.warmup)

    header = [case.warmup, case.measure, groups, misses]
    files = {
        "desc": hex_lines([descriptor.word() for descriptor in case.descriptors], 16),
        "quad": hex_lines([quad.word() for quad in case.quads], 68),
        "res": hex_lines([trace.result for trace in traces], 66),
        "count": hex_lines([len(case.quads)], 8),
        "cfg": hex_lines(header + case.flags, 8),
    }
    size = 0
    for suffix, text in files.items():
        with open(os.path.join(directory, f"{case.name}.{suffix}.hex"), "w") as handle:
            handle.write(text)
        size += len(text)
    return Summary(case.name, len(case.quads), case.warmup, groups, misses, size, traces)


def check_resident(name, traces, warmup):
    per_set = {}
    for trace in traces:
        for line in trace.lines:
            per_set.setdefault((line & 3, (line >> 2) & 63), set()).add(line)
    crowded = [key for key, lines in per_set.items() if len(lines) > 2]
    if crowded:
        raise SystemExit(f"{name}: more than two lines in bank and set {crowded[0]}")
    if any(not lookup.hit for trace in traces[warmup:] for lookup in trace.lookups):
        raise SystemExit(f"{name}: measured pass misses")


def miss_table(case, summary):
    start, count = case.notes["DR-06"]
    rows = []
    for index in range(start, start + count):
        quad = case.quads[index]
        descriptor = case.descriptors[quad.desc]
        lines = [lookup.line for lookup in summary.traces[index].lookups if not lookup.hit]
        rows.append((index, quad.desc, descriptor.attr, lines))
    return rows


# README

README_HEAD = """Test cases
==========

Every file in this directory, this README included, is written by ``model/gen_cases.py`` from the reference model in ``model/tps_model.py``.
To regenerate them, run ``python3 model/gen_cases.py`` from the top of the checkout.
The seeds are fixed, so the output is the same on every run.
The expected results do not depend on ``PROBES``, but the group counts in the ``cfg`` files do. They are written for the ``PROBES`` of ``rtl/tps_pkg.sv`` ({probes}).

Each case starts from reset, with an empty cache, and writes all 16 descriptors and commits them before its first quad.
The L2 content is a pure function of the line address: for line ``l``, tile row ``r`` and column ``c`` the key is ``k = (l << 4) | (r << 2) | c``, ``h = (k * 0x9E3779B97F4A7C15) mod 2^64`` and the texel is ``(h >> 32) ^ (h & 0xFFFFFFFF)``.

Files
-----

Every file holds hexadecimal numbers, one to a line, most significant digit first, with no comments.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<case>.desc.hex``
     - 16 lines of 16 digits, descriptor 0 first
   * - ``<case>.quad.hex``
     - one line of 68 digits per quad, ``quad_data[271:0]``, in the order in which they are sent
   * - ``<case>.res.hex``
     - one line of 66 digits per quad, the expected ``res_data[263:0]``, in the same order
   * - ``<case>.count.hex``
     - one line of 8 digits, the number of quads
   * - ``<case>.cfg.hex``
     - lines of 8 digits: four header lines, then one line of flags per quad

The ``cfg`` header lines are:

.. list-table::
   :header-rows: 1

   * - line
     - content
   * - 0
     - number of warm-up quads at the start. The rest are measured.
   * - 1
     - measurement: 0 none, 1 rate (cycles per quad over the measured quads, sent back to back), 2 latency (the longest acceptance-to-result time of a measured quad)
   * - 2
     - issue groups of the measured quads, which is the ideal number of cycles for them at full hit rate
   * - 3
     - misses that the model predicts in the measured quads for a quiet run in order (lookups one at a time, LRU victims, nothing in flight)

In the per-quad flags, bit 0 asks the bench to wait until every earlier quad has returned its result before it offers this quad.
Other bits are 0.
The quad tags count up from 0 in every case and wrap at 256.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - quads
     - warm-up
     - content
"""

CASE_TEXT = {
    "aniso_u": "16:1 quads along u (du/dx 16, dv/dy 1) at level 0, random sub-texel positions, in a 64 x 64 texture that stays resident. The measured pass repeats the warm-up quads and gives ``aniso16_cycles``.",
    "aniso_d": "16:1 quads at 45 degrees (du/dx and dv/dx 11.5, du/dy -0.75, dv/dy 0.75), otherwise as ``aniso_u``. Gives ``aniso16d_cycles``.",
    "aniso_v": "16:1 quads along v (du/dx 1, dv/dy 16), otherwise as ``aniso_u``. Gives ``aniso16v_cycles``.",
    "hit11": "1:1 quads that are aligned, straddle a tile corner, are magnified or rotated, plus the candidates with the most groups and the most requests in one bank. The measured copies are sent one at a time and all hit. Gives ``hit_latency_cycles``.",
    "one11": "1:1 quads at random positions, sent back to back after a warm-up pass, all hits.",
    "random1": "Random descriptors (sizes 8 to 4096) and quads: ratios 1 to 20 in every orientation, some zero derivatives, random masks including 0, mostly misses.",
    "random2": "As ``random1`` with the extremes: size fields below 3, ``max_aniso`` 0 and above 16, bases that wrap at 2^36, infinities, NaNs and subnormals, very large derivatives.",
    "directed": "Hand-made sequences, listed below.",
    "stall": "Magnified and up to 4:1 quads whose every request goes to bank 0, many of them misses. Run with results throttled to check the credits and the overflow assertions.",
    "conflict": "Quads with pixels 4 texels apart (du/dx and dv/dy 4) at level 0 on three 64 x 64 textures whose bases differ by multiples of 256 lines, so that each quad asks for one line in each bank, all in one set, and the three textures give lines A, B and C of every set of every bank. In batches of 16 sets the quads ask for A, then B, then C, so that A and B lock both ways while they wait for their fills, and C must wait until A's way is free. Then A is asked for again and evicts B, and C hits. A bank reads its requests in lookup order, so the least recently used way is always the first to be free and the victims are the model's: the bench checks that the run makes exactly the model's number of misses. It also holds ``l2req_ready`` low until every bank has misses waiting and checks the round-robin order after it. The last 40 quads are single texels on descriptor 3, each on a new line of bank 0 in its own set, so that one request per line fills all 32 miss slots of bank 0 while the fills are still on their way.",
    "stream": "A plain stream of mixed quads on four descriptors, with no drains, for cutting at any point with a reset or an invalidate.",
    "stream_alt": "The quads of ``stream`` with a second set of descriptors. A commit from the ``stream`` set to this set in mid-stream gives results from either file for the quads accepted between the commit write and ``STATUS`` reading 0.",
}


TRACE_TEXT = {
    "T1": "Trace 1, A stalls on two locked ways with a second C behind it, which must hit",
    "T2": "Trace 2, A evicts B while a second B is in the tag pipeline or right behind it, which must miss",
    "T3": "Trace 3, back-to-back requests for one line, which must join on a miss and hit after it",
    "T4": "Trace 4, a second B joins a miss that waits in the FIFO and must return after it",
    "T5": "Trace 5, C waits for an unlocked way instead of evicting B before B's read",
}


def write_readme(directory, cases, summaries, directed, misses):
    text = README_HEAD.format(probes=PROBES)
    for case, summary in zip(cases, summaries):
        text += f"   * - ``{case.name}``\n     - {summary.quads}\n     - {summary.warmup}\n     - {CASE_TEXT[case.name]}\n"

    segments = directed.notes["segments"]
    text += f"""
Directed sequences
------------------

The ``directed`` case runs these sequences in order. The quad numbers are those of the case.

- Quads {segments['DR-03']} to {segments['DR-04'] - 1}: two quads whose groups ask back to back for one line, each sent into an empty unit, first missing and then hitting (two row pairs of one line, then three single-pixel quads on one line and row pair).
- Quads {segments['DR-04']} to {segments['DR-06'] - 1}: quads sent back to back with different tags and masks (one of them 0), footprints that straddle tile corners and ratios from 1:1 to 16:1.
- Quads {segments['DR-06']} to {segments['evict'] - 1}: four quads sent back to back on descriptors 4 to 7, whose lines are all new, so every request misses with its own descriptor's attribute. The expected misses are listed below.
- Quads {segments['evict']} to {segments['mask0'] - 1}: single-texel quads on lines A, B and C of bank 0 and one set (texture 1024 x 1024, texels (8, 8), (520, 8) and (8, 16)). After A and B, C misses and evicts A, and A, sent right behind it, must miss too (it evicts B). Then C is sent again and hits, B right behind it misses and evicts A, and a second B right behind that hits the line just allocated.
- Quads {segments['mask0']} to {segments['corner'] - 1}: one 4:1 quad sent six times back to back, with masks 1111, 0000, 1111, 0000, 0000 and 1111.
- Quads {segments['corner']} to {segments['traces'] - 1}: one 1:1 quad whose footprints straddle a tile corner, on descriptors 1 and 2, which share a base and are 64 and 128 texels wide.
- Quads {segments['traces']} to {segments['lru'] - 1}: the counterexample traces of the protocol models (``doc/protocol_models.rst``), as single-texel quads on 1024 x 1024 textures. Each run uses lines B, C and A of a new set of bank 0 and starts into an empty unit. F is a quad that hits a line of bank 1 and only spaces the run out, H a quad that hits a line of bank 0 in another set, and a bar a wait for all earlier results. The runs on descriptor 8 fetch every line once, and the bench fails a second miss for any line of that texture. The trace 2 runs are on descriptor 9, where B is fetched twice.
- Quads {segments['lru']} to {segments['lock'] - 1}: single-texel quads on descriptor 8, one at a time, on two sets of bank 0 that no earlier quad uses: one line of set 32, which points that set's LRU bit at way 1, then lines X and Y of set 48, which fill ways 0 and 1, and X again, which must hit.
- Quads {segments['lock']} to {segments['levels'] - 1}: single-texel quads on descriptor 8 in sets {LOCK_SETS[0]} and {LOCK_SETS[1]} of bank 0, which no earlier quad uses. Lines X and W are loaded one at a time, X into way 0 of set {LOCK_SETS[0]} and into way 1 of set {LOCK_SETS[1]}. Then a miss M in set {LOCK_HOLD_SETS[0]} or {LOCK_HOLD_SETS[1]} is sent and, right behind it, X {LOCK_REQUESTS} times, W and a third line Z of the set. The requests for X and W wait in the bank's FIFO behind M until its fill, so that X's lock count rises to {LOCK_REQUESTS} and Z finds both ways locked. Z must evict X only after the last request for X has read the line.
- Quads {segments['levels']} to {len(directed.quads) - 1}: a ladder of major lengths on descriptor 10, a 32768 x 32768 texture with ``max_lod`` 15: 1:1 and 2:1 quads of 1 to 16 texels and 16:1 quads of 32 to 32768 texels, each power of two exact and one step above it (the larger of an FP16 ulp and 1/256 texel), each along u and then along v. The level steps up between the two lengths of a pair wherever the level is above 0.

The trace runs, each as its quads in order with the number of its first quad:

"""
    runs = directed.notes["runs"]
    for label, what in TRACE_TEXT.items():
        listed = ", ".join(f"{steps} ({start})" for start, steps in runs[label])
        text += f"- {what}: {listed}.\n"
    text += """
Expected misses of the DR-06 quads, in ``l2req_data`` terms (the order between banks and the miss slot are free):

.. list-table::
   :header-rows: 1

   * - quad
     - descriptor
     - attribute
     - line addresses (bank = bits 1:0)
"""
    for index, desc, attr, lines in misses:
        text += f"   * - {index}\n     - {desc}\n     - ``0x{attr:02x}``\n     - {', '.join(f'``0x{line:09x}``' for line in lines)}\n"

    text += """
Model figures
-------------

Ideal cycles per quad at full hit rate are the issue groups per quad of the measured quads:

.. list-table::
   :header-rows: 1

   * - case
     - groups
     - quads
     - cycles per quad
"""
    for summary in summaries:
        if summary.name in ("aniso_u", "aniso_d", "aniso_v", "one11"):
            measured = summary.quads - summary.warmup
            text += f"   * - ``{summary.name}``\n     - {summary.groups}\n     - {measured}\n     - {summary.groups / measured:.2f}\n"
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)


# MAIN

def build_cases():
    return [
        aniso_case("aniso_u", 1601, (16, 0, 0, 1)),
        aniso_case("aniso_d", 1602, (11.5, 11.5, -0.75, 0.75)),
        aniso_case("aniso_v", 1603, (1, 0, 0, 16)),
        hit11_case(),
        one11_case(),
        random_case("random1", 9001, 300, False),
        random_case("random2", 9002, 300, True),
        directed_case(),
        stall_case(),
        conflict_case(),
        stream_case("stream", 5150, 5151),
        stream_case("stream_alt", 5250, 5151),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = build_cases()
    summaries = [write_case(case, args.out) for case in cases]
    directed = next(case for case in cases if case.name == "directed")
    misses = miss_table(directed, summaries[cases.index(directed)])
    write_readme(args.out, cases, summaries, directed, misses)

    print(f"PROBES {PROBES}")
    for summary in summaries:
        measured = summary.quads - summary.warmup
        line = f"{summary.name:10s} quads {summary.quads:4d} warm-up {summary.warmup:3d} bytes {summary.bytes:7d}"
        line += f" groups {summary.groups:5d} misses {summary.misses:4d}"
        line += f" cycles/quad {summary.groups / measured:.2f}"
        print(line)


if __name__ == "__main__":
    main()
