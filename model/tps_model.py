import os
import re
import struct
from dataclasses import dataclass, field

LINE_MASK = (1 << 36) - 1
COORD_MASK = (1 << 24) - 1
SETS = 64
WAYS = 2
BANKS = 4


# PACKAGE PARAMETER

def package_probes(default=4):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tps_pkg.sv")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return default
    match = re.search(r"parameter\s+int\s+PROBES\s*=\s*(\d+)", text)
    return int(match.group(1)) if match else default


# TPS_PROBES overrides the package value to study the other allowed sizes
PROBES = int(os.environ.get("TPS_PROBES", package_probes()))


# TEXEL MEMORY

def texel(line, row, col):
    key = ((line & LINE_MASK) << 4) | (row << 2) | col
    mixed = (key * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
    return (mixed >> 32) ^ (mixed & 0xFFFFFFFF)


def fill_beats(line):
    beats = []
    for beat in range(2):
        data = 0
        for half in range(2):
            row = 2 * beat + half
            for col in range(4):
                data |= texel(line, row, col) << (128 * half + 32 * col)
        beats.append(data)
    return beats


# DESCRIPTOR

@dataclass
class Descriptor:
    base: int = 0
    wlog: int = 3
    hlog: int = 3
    max_lod: int = 0
    max_aniso: int = 1
    attr: int = 0
    reserved: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(base=word & ((1 << 34) - 1),
                   wlog=(word >> 34) & 15,
                   hlog=(word >> 38) & 15,
                   max_lod=(word >> 42) & 15,
                   max_aniso=(word >> 46) & 31,
                   attr=(word >> 51) & 31,
                   reserved=(word >> 56) & 255)

    def word(self):
        return (self.base
                | self.wlog << 34
                | self.hlog << 38
                | self.max_lod << 42
                | self.max_aniso << 46
                | self.attr << 51
                | self.reserved << 56)

    @property
    def width_log(self):
        return max(self.wlog, 3)

    @property
    def height_log(self):
        return max(self.hlog, 3)


def level_offset(desc, level):
    a = desc.width_log - 3
    b = desc.height_log - 3
    offset = 0
    for j in range(level):
        offset |= 1 << (a + b - 2 * j)
    return offset


def tile_line(desc, level, tx, ty):
    a = desc.width_log - 3
    block = ((ty >> 1) << (a - level)) | (tx >> 1)
    line = (desc.base << 2) + ((level_offset(desc, level) + block) << 2) + 2 * (ty & 1) + (tx & 1)
    return line & LINE_MASK


# QUAD

@dataclass
class Quad:
    u: list
    v: list
    dudx: int = 0
    dvdx: int = 0
    dudy: int = 0
    dvdy: int = 0
    desc: int = 0
    tag: int = 0
    mask: int = 15

    @classmethod
    def from_word(cls, word):
        u = [(word >> (48 * p)) & COORD_MASK for p in range(4)]
        v = [(word >> (48 * p + 24)) & COORD_MASK for p in range(4)]
        return cls(u=u, v=v,
                   dudx=(word >> 192) & 0xFFFF,
                   dvdx=(word >> 208) & 0xFFFF,
                   dudy=(word >> 224) & 0xFFFF,
                   dvdy=(word >> 240) & 0xFFFF,
                   desc=(word >> 256) & 15,
                   tag=(word >> 260) & 255,
                   mask=(word >> 268) & 15)

    def word(self):
        value = 0
        for p in range(4):
            value |= (self.u[p] & COORD_MASK) << (48 * p)
            value |= (self.v[p] & COORD_MASK) << (48 * p + 24)
        value |= self.dudx << 192 | self.dvdx << 208 | self.dudy << 224 | self.dvdy << 240
        value |= self.desc << 256 | self.tag << 260 | self.mask << 268
        return value


# FP16 DERIVATIVES

def fp16_magnitude(half):
    exponent = (half >> 10) & 31
    mantissa = half & 1023
    if exponent == 0:
        return 0
    if exponent == 31:
        return (1 << 24) - 1
    if exponent >= 17:
        return (1024 + mantissa) << (exponent - 17)
    return (1024 + mantissa) >> (17 - exponent)


def fp16_signed(half):
    magnitude = fp16_magnitude(half)
    return -magnitude if half & 0x8000 else magnitude


def fp16_from_float(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def quad_from_derivatives(u, v, dudx, dvdx, dudy, dvdy, desc=0, tag=0, mask=15):
    halves = [fp16_from_float(value) for value in (dudx, dvdx, dudy, dvdy)]
    step = [fp16_signed(half) for half in halves]
    us = [u, u + step[0], u + step[2], u + step[0] + step[2]]
    vs = [v, v + step[1], v + step[3], v + step[1] + step[3]]
    return Quad(u=[x & COORD_MASK for x in us], v=[x & COORD_MASK for x in vs],
                dudx=halves[0], dvdx=halves[1], dudy=halves[2], dvdy=halves[3],
                desc=desc, tag=tag & 255, mask=mask)


def asr(value, shift):
    return value >> shift


def approx_len(p, q):
    small = min(p, q)
    return max(p, q) + (small >> 2) + (small >> 3)


# FOOTPRINT

@dataclass
class Footprint:
    major: int
    minor: int
    n: int
    level: int
    su: int
    sv: int
    nlog: int


def footprint(quad, desc):
    dudx = fp16_signed(quad.dudx)
    dvdx = fp16_signed(quad.dvdx)
    dudy = fp16_signed(quad.dudy)
    dvdy = fp16_signed(quad.dvdy)
    lx = approx_len(abs(dudx), abs(dvdx))
    ly = approx_len(abs(dudy), abs(dvdy))
    if lx >= ly:
        major, minor, au, av = lx, ly, dudx, dvdx
    else:
        major, minor, au, av = ly, lx, dudy, dvdy

    nlog_max = min(max(desc.max_aniso, 1), 16).bit_length() - 1
    nlog = nlog_max
    for shift in range(nlog_max + 1):
        if (minor << shift) >= major:
            nlog = shift
            break

    level0 = 15
    for level in range(16):
        if (1 << (nlog + level + 8)) >= major:
            level0 = level
            break
    lmax = min(desc.max_lod, desc.width_log - 3, desc.height_log - 3)
    level = min(level0, lmax)

    return Footprint(major=major, minor=minor, n=1 << nlog, level=level,
                     su=asr(au, nlog), sv=asr(av, nlog), nlog=nlog)


# PROBES AND PIECES

@dataclass
class Piece:
    bank: int
    line: int
    rowpair: int
    pixel: int
    fx: int
    fy: int
    col: int
    row: int

    def texels(self):
        inside = []
        for dy in range(2):
            for dx in range(2):
                if 0 <= self.col + dx <= 3 and 0 <= self.row + dy <= 1:
                    inside.append((dx, dy, self.rowpair + self.row + dy, self.col + dx))
        return inside


@dataclass
class Probe:
    pixel: int
    index: int
    x0: int
    y0: int
    fx: int
    fy: int
    pieces: list


def probe_pieces(desc, level, pixel, x0, y0, fx, fy):
    xmask = (1 << (desc.width_log - level)) - 1
    ymask = (1 << (desc.height_log - level)) - 1
    x1 = (x0 + 1) & xmask
    y1 = (y0 + 1) & ymask
    columns = [x0 >> 2] if x1 >> 2 == x0 >> 2 else [x0 >> 2, x1 >> 2]
    rows = [y0 >> 2] if y1 >> 2 == y0 >> 2 else [y0 >> 2, y1 >> 2]
    pieces = []
    for ty in rows:
        for tx in columns:
            col = (x0 & 3) if tx == x0 >> 2 else -1
            if ty == y0 >> 2 and (y0 & 3) == 3:
                rowpair, row = 2, 1
            elif ty == y0 >> 2:
                rowpair, row = y0 & 3, 0
            else:
                rowpair, row = 0, -1
            line = tile_line(desc, level, tx, ty)
            pieces.append(Piece(bank=line & 3, line=line, rowpair=rowpair, pixel=pixel,
                                fx=fx, fy=fy, col=col, row=row))
    return pieces


def quad_probes(quad, desc, shape=None):
    shape = shape or footprint(quad, desc)
    level = shape.level
    xmask = (1 << (desc.width_log - level)) - 1
    ymask = (1 << (desc.height_log - level)) - 1
    probes = []
    for pixel in range(4):
        if not (quad.mask >> pixel) & 1:
            continue
        for index in range(shape.n):
            k = 2 * index + 1 - shape.n
            pu = (quad.u[pixel] + asr(k * shape.su, 1)) & COORD_MASK
            pv = (quad.v[pixel] + asr(k * shape.sv, 1)) & COORD_MASK
            cu = ((pu >> level) - 128) & COORD_MASK
            cv = ((pv >> level) - 128) & COORD_MASK
            x0 = (cu >> 8) & xmask
            y0 = (cv >> 8) & ymask
            fx = cu & 255
            fy = cv & 255
            pieces = probe_pieces(desc, level, pixel, x0, y0, fx, fy)
            probes.append(Probe(pixel=pixel, index=index, x0=x0, y0=y0, fx=fx, fy=fy, pieces=pieces))
    return probes


# ISSUE GROUPS

@dataclass
class Request:
    bank: int
    line: int
    rowpair: int
    attr: int
    lanes: list

    def word(self, probes=PROBES):
        value = (self.line >> 2) | self.rowpair << 34 | self.attr << 36
        for lane, piece in enumerate(self.lanes[:probes]):
            if piece is None:
                continue
            bits = (1
                    | piece.pixel << 1
                    | piece.fx << 3
                    | piece.fy << 11
                    | (piece.col & 7) << 19
                    | (piece.row & 3) << 22)
            value |= bits << (41 + 24 * lane)
        return value


@dataclass
class Group:
    requests: dict
    probes: list
    last: bool = False


def group_fits(members, probe):
    used = {}
    for member in members + [probe]:
        for piece in member.pieces:
            key = (piece.line, piece.rowpair)
            if used.setdefault(piece.bank, key) != key:
                return False
    return True


def issue_groups(quad, desc, probes=PROBES, shape=None):
    shape = shape or footprint(quad, desc)
    pending = quad_probes(quad, desc, shape)
    groups = []
    position = 0
    while position < len(pending):
        members = [pending[position]]
        position += 1
        while len(members) < probes and position < len(pending) and group_fits(members, pending[position]):
            members.append(pending[position])
            position += 1
        requests = {}
        for lane, member in enumerate(members):
            for piece in member.pieces:
                if piece.bank not in requests:
                    requests[piece.bank] = Request(bank=piece.bank, line=piece.line, rowpair=piece.rowpair,
                                                   attr=desc.attr, lanes=[None] * probes)
                requests[piece.bank].lanes[lane] = piece
        groups.append(Group(requests=requests, probes=members))
    if not groups:
        groups.append(Group(requests={}, probes=[]))
    groups[-1].last = True
    return groups


# BLEND AND ACCUMULATE

def bilinear(fx, fy):
    corner = (fx * fy) >> 8
    return {(0, 0): 256 - fx - fy + corner, (1, 0): fx - corner, (0, 1): fy - corner, (1, 1): corner}


def blend(request):
    lanes = []
    for piece in request.lanes:
        if piece is None:
            lanes.append(None)
            continue
        weights = bilinear(piece.fx, piece.fy)
        sums = [0] * 4
        for dx, dy, row, col in piece.texels():
            value = texel(request.line, row, col)
            for channel in range(4):
                sums[channel] += weights[(dx, dy)] * ((value >> (8 * channel)) & 255)
        assert max(sums) <= 65280
        lanes.append((piece.pixel, sums))
    return lanes


def return_word(returned):
    value = 0
    for lane, entry in enumerate(returned):
        if entry is None:
            continue
        pixel, sums = entry
        bits = 1 | pixel << 1
        for channel in range(4):
            bits |= sums[channel] << (3 + 16 * channel)
        value |= bits << (67 * lane)
    return value


def finish(sums, tag, nlog=0):
    value = tag << 256
    for pixel in range(4):
        for channel in range(4):
            assert sums[pixel][channel] < 1 << 20
            out = ((sums[pixel][channel] >> nlog) * 257) >> 8
            value |= out << (64 * pixel + 16 * channel)
    return value


@dataclass
class QuadTrace:
    shape: Footprint
    groups: list
    result: int
    lookups: list = field(default_factory=list)

    @property
    def lines(self):
        return sorted({request.line for group in self.groups for request in group.requests.values()})

    @property
    def requests(self):
        return [request for group in self.groups for request in sorted(group.requests.values(), key=lambda r: r.bank)]


def sample(quad, desc, probes=PROBES):
    shape = footprint(quad, desc)
    groups = issue_groups(quad, desc, probes, shape)
    sums = [[0] * 4 for _ in range(4)]
    for group in groups:
        for bank in sorted(group.requests):
            for entry in blend(group.requests[bank]):
                if entry is None:
                    continue
                pixel, lane_sums = entry
                for channel in range(4):
                    sums[pixel][channel] += lane_sums[channel]
    return QuadTrace(shape=shape, groups=groups, result=finish(sums, quad.tag, shape.nlog))


# CACHE

@dataclass
class Lookup:
    bank: int
    line: int
    hit: bool
    evicted: int = None


class BankCache:
    def __init__(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.lru = [0] * SETS

    def invalidate(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]

    def lookup(self, line):
        index = (line >> 2) & (SETS - 1)
        ways = self.tags[index]
        if line in ways:
            way = ways.index(line)
            self.lru[index] = 1 - way
            return True, None
        way = self.lru[index]
        evicted = ways[way]
        ways[way] = line
        self.lru[index] = 1 - way
        return False, evicted

    def resident(self, line):
        return line in self.tags[(line >> 2) & (SETS - 1)]


class Cache:
    def __init__(self):
        self.banks = [BankCache() for _ in range(BANKS)]
        self.misses = []

    def invalidate(self):
        for bank in self.banks:
            bank.invalidate()

    def run_quad(self, trace):
        lookups = []
        for request in trace.requests:
            hit, evicted = self.banks[request.bank].lookup(request.line)
            if not hit:
                self.misses.append((request.line, request.bank, request.attr))
            lookups.append(Lookup(bank=request.bank, line=request.line, hit=hit, evicted=evicted))
        return lookups


# UNIT

class Unit:
    def __init__(self, descriptors, probes=PROBES):
        self.descriptors = [d if isinstance(d, Descriptor) else Descriptor.from_word(d) for d in descriptors]
        self.probes = probes
        self.cache = Cache()

    def trace(self, quad):
        if not isinstance(quad, Quad):
            quad = Quad.from_word(quad)
        return sample(quad, self.descriptors[quad.desc], self.probes)

    def run(self, quads, cache=True):
        traces = []
        for quad in quads:
            trace = self.trace(quad)
            trace.lookups = self.cache.run_quad(trace) if cache else []
            traces.append(trace)
        return traces

    def results(self, quads):
        return [trace.result for trace in self.run(quads, cache=False)]
