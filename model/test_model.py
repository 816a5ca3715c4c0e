import random

import pytest

from tps_model import (bilinear, BankCache, Cache, Descriptor, Piece, Quad, Request, Unit, blend, fill_beats,
                       finish, footprint, fp16_magnitude, fp16_signed, issue_groups, level_offset, quad_probes,
                       return_word, sample, texel, tile_line)
from tps_model import quad_from_derivatives as make_quad


def channels(value):
    return [(value >> (8 * ch)) & 255 for ch in range(4)]


def result_channel(result, pixel, channel):
    return (result >> (64 * pixel + 16 * channel)) & 0xFFFF


PLAIN = Descriptor(base=0x123454, wlog=6, hlog=6, max_lod=0, max_aniso=16, attr=9)


# FP16 MAGNITUDES

@pytest.mark.parametrize("half, magnitude", [
    (0x0000, 0),
    (0x03FF, 0),                      # subnormal reads as zero
    (0x3C00, 256),                    # 1.0
    (0x3800, 128),                    # 0.5
    (0x4C00, 16 * 256),               # 16.0
    (0x4400, 1024),                   # e = 17, no shift
    (0x4000, 512),                    # e = 16
    (0x0400, 0),                      # e = 1 shifts everything out
    (0x1C00, 1),                      # e = 7 keeps one bit
    (0x1BFF, 0),                      # e = 6 keeps none
    (0x7BFF, 2047 << 13),             # largest finite
    (0x7C00, (1 << 24) - 1),          # infinity
    (0x7E00, (1 << 24) - 1),          # NaN
])
def test_fp16_magnitude(half, magnitude):
    assert fp16_magnitude(half) == magnitude
    assert fp16_signed(half | 0x8000) == -magnitude


# TEXTURE LAYOUT

@pytest.mark.parametrize("wlog", range(3, 16))
def test_corner_tiles_in_four_banks(wlog):
    rng = random.Random(wlog)
    for hlog in (3, 4, 9, 15):
        desc = Descriptor(base=rng.randrange(1 << 34), wlog=wlog, hlog=hlog, max_lod=15)
        for level in range(min(wlog, hlog) - 2):
            tiles_x = 1 << (wlog - level - 2)
            tiles_y = 1 << (hlog - level - 2)
            corners = [(0, 0), (tiles_x - 1, tiles_y - 1), (tiles_x - 1, 0), (0, tiles_y - 1)]
            corners += [(rng.randrange(tiles_x), rng.randrange(tiles_y)) for _ in range(20)]
            for tx, ty in corners:
                around = [((tx + dx) % tiles_x, (ty + dy) % tiles_y) for dx in (0, 1) for dy in (0, 1)]
                lines = [tile_line(desc, level, x, y) for x, y in around]
                assert sorted(line & 3 for line in lines) == [0, 1, 2, 3]


def test_level_offsets_follow_level_sizes():
    desc = Descriptor(base=0, wlog=10, hlog=7, max_lod=15)
    total = 0
    for level in range(5):
        assert level_offset(desc, level) == total
        total += (1 << (7 - level)) * (1 << (4 - level))


def test_line_address_wraps_at_36_bits():
    desc = Descriptor(base=(1 << 34) - 1, wlog=5, hlog=5)
    assert tile_line(desc, 0, 1, 1) == (1 << 36) - 1
    assert tile_line(desc, 0, 2, 0) == 0
    assert tile_line(desc, 0, 0, 0) == (1 << 36) - 4


def test_fill_beats_carry_texels():
    line = 0x9_8765_4321
    beats = fill_beats(line)
    for row in range(4):
        for col in range(4):
            word = beats[row // 2] >> (128 * (row & 1) + 32 * col)
            assert word & 0xFFFFFFFF == texel(line, row, col)


def test_words_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        word = rng.randrange(1 << 64)
        assert Descriptor.from_word(word).word() == word
        word = rng.randrange(1 << 272)
        assert Quad.from_word(word).word() == word


# FOOTPRINT

def test_ratio_level_and_step_16_to_1():
    shape = footprint(make_quad(0, 0, 16, 0, 0, 1), PLAIN)
    assert (shape.n, shape.level, shape.su, shape.sv, shape.nlog) == (16, 0, 256, 0, 4)


def test_ratio_capped_by_descriptor():
    for max_aniso, n in ((0, 1), (1, 1), (5, 4), (8, 8), (16, 16), (31, 16)):
        desc = Descriptor(wlog=8, hlog=8, max_lod=15, max_aniso=max_aniso)
        assert footprint(make_quad(0, 0, 16, 0, 0, 0.5), desc).n == n


def test_level_clamped_by_size_and_max_lod():
    quad = make_quad(0, 0, 64, 0, 0, 64)
    assert footprint(quad, Descriptor(wlog=10, hlog=10, max_lod=15)).level == 6
    assert footprint(quad, Descriptor(wlog=10, hlog=5, max_lod=15)).level == 2
    assert footprint(quad, Descriptor(wlog=10, hlog=10, max_lod=3)).level == 3
    assert footprint(quad, Descriptor(wlog=1, hlog=1, max_lod=15)).level == 0


def test_zero_derivatives_give_one_probe_at_level_0():
    shape = footprint(make_quad(0, 0, 0, 0, 0, 0), PLAIN)
    assert (shape.n, shape.level, shape.nlog) == (1, 0, 0)


def test_infinite_derivative_uses_coarsest_level():
    quad = make_quad(0, 0, 1, 0, 0, 1)
    quad.dudx = 0x7C00
    shape = footprint(quad, Descriptor(wlog=15, hlog=15, max_lod=15, max_aniso=16))
    assert shape.n == 16 and shape.level == 12


# PROBES AND PIECES

def test_pieces_cover_footprint_once():
    rng = random.Random(7)
    for _ in range(300):
        desc = Descriptor(base=rng.randrange(1 << 34), wlog=rng.randrange(3, 12), hlog=rng.randrange(3, 12),
                          max_lod=rng.randrange(16), max_aniso=rng.randrange(1, 17))
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24),
                         rng.uniform(-20, 20), rng.uniform(-20, 20), rng.uniform(-3, 3), rng.uniform(-3, 3))
        level = footprint(quad, desc).level
        for probe in quad_probes(quad, desc):
            assert len({piece.bank for piece in probe.pieces}) == len(probe.pieces)
            covered = []
            for piece in probe.pieces:
                for dx, dy, row, col in piece.texels():
                    x = (probe.x0 + dx) & ((1 << (desc.width_log - level)) - 1)
                    y = (probe.y0 + dy) & ((1 << (desc.height_log - level)) - 1)
                    assert piece.line == tile_line(desc, level, x >> 2, y >> 2)
                    assert (row, col) == (y & 3, x & 3)
                    assert 0 <= piece.rowpair <= 2
                    covered.append((dx, dy))
            assert sorted(covered) == [(0, 0), (0, 1), (1, 0), (1, 1)]


# WEIGHTS

def test_bilinear_weights_sum_to_256():
    for fx in range(256):
        for fy in range(256):
            weights = bilinear(fx, fy)
            assert sum(weights.values()) == 256
            assert min(weights.values()) >= 0


def test_bilinear_weights_on_texel_axes():
    assert bilinear(0, 0) == {(0, 0): 256, (1, 0): 0, (0, 1): 0, (1, 1): 0}
    assert bilinear(128, 0) == {(0, 0): 128, (1, 0): 128, (0, 1): 0, (1, 1): 0}
    assert bilinear(255, 255)[(0, 0)] == 0


def test_constant_texture_returns_constant(monkeypatch):
    import tps_model
    monkeypatch.setattr(tps_model, "texel", lambda line, row, col: 0xFFFFFFFF)
    rng = random.Random(5)
    for _ in range(100):
        desc = Descriptor(wlog=rng.randrange(3, 11), hlog=rng.randrange(3, 11), max_lod=15, max_aniso=rng.randrange(1, 17))
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24), rng.uniform(-20, 20),
                         rng.uniform(-20, 20), rng.uniform(-3, 3), rng.uniform(-3, 3))
        result = sample(quad, desc).result
        assert all((result >> (16 * field)) & 0xFFFF == 65535 for field in range(16))


def test_texel_centre_returns_texel_times_257():
    rng = random.Random(11)
    for _ in range(50):
        x = rng.randrange(64)
        y = rng.randrange(64)
        quad = make_quad(x * 256 + 128, y * 256 + 128, 0, 0, 0, 0, tag=0x5A, mask=1)
        result = sample(quad, PLAIN).result
        line = tile_line(PLAIN, 0, x >> 2, y >> 2)
        expected = channels(texel(line, y & 3, x & 3))
        assert [result_channel(result, 0, ch) for ch in range(4)] == [c * 257 for c in expected]
        assert result >> 256 == 0x5A


def test_result_matches_direct_texel_sum():
    rng = random.Random(13)
    for _ in range(100):
        desc = Descriptor(base=rng.randrange(1 << 34), wlog=rng.randrange(3, 11), hlog=rng.randrange(3, 11),
                          max_lod=rng.randrange(16), max_aniso=rng.randrange(1, 17))
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24), rng.uniform(-20, 20),
                         rng.uniform(-20, 20), rng.uniform(-3, 3), rng.uniform(-3, 3), mask=rng.randrange(16))
        shape = footprint(quad, desc)
        xmask = (1 << (desc.width_log - shape.level)) - 1
        ymask = (1 << (desc.height_log - shape.level)) - 1
        sums = [[0] * 4 for _ in range(4)]
        for probe in quad_probes(quad, desc):
            for dx in (0, 1):
                for dy in (0, 1):
                    x = (probe.x0 + dx) & xmask
                    y = (probe.y0 + dy) & ymask
                    weight = bilinear(probe.fx, probe.fy)[(dx, dy)]
                    value = texel(tile_line(desc, shape.level, x >> 2, y >> 2), y & 3, x & 3)
                    for ch, component in enumerate(channels(value)):
                        sums[probe.pixel][ch] += weight * component
        assert sample(quad, desc).result == finish(sums, quad.tag, shape.nlog)


def test_blend_returns_one_sum_per_lane():
    piece = Piece(bank=0, line=0, rowpair=0, pixel=2, fx=0, fy=0, col=0, row=0)
    request = Request(bank=0, line=0, rowpair=0, attr=0, lanes=[None, piece])
    returned = blend(request)
    assert returned[0] is None
    assert returned[1] == (2, [256 * c for c in channels(texel(0, 0, 0))])
    word = return_word(returned)
    assert word & ((1 << 67) - 1) == 0
    assert (word >> 67) & 7 == 1 | 2 << 1
    assert (word >> (67 + 3 + 16)) & 0xFFFF == returned[1][1][1]


def test_final_scaling():
    sums = [[0] * 4 for _ in range(4)]
    sums[0] = [256 * 255, 256 * 128, 0, 1]
    result = finish(sums, 0xC3)
    assert [result_channel(result, 0, ch) for ch in range(4)] == [65535, 32896, 0, 1]
    sums[0] = [16 * 256 * 255, 16 * 256 * 128, 0, 16]
    result = finish(sums, 0xC3, 4)
    assert [result_channel(result, 0, ch) for ch in range(4)] == [65535, 32896, 0, 1]
    assert result >> 256 == 0xC3


def test_masked_pixels_return_zero():
    rng = random.Random(5)
    for mask in range(1, 16):
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24), 3, 1, -1, 2, mask=mask)
        result = sample(quad, PLAIN).result
        for pixel in range(4):
            value = (result >> (64 * pixel)) & ((1 << 64) - 1)
            if not (mask >> pixel) & 1:
                assert value == 0
            else:
                assert value != 0


def test_mask_zero_gives_empty_last_group():
    quad = make_quad(1000, 2000, 16, 0, 0, 1, tag=0xA7, mask=0)
    trace = sample(quad, PLAIN)
    assert trace.result == 0xA7 << 256
    assert len(trace.groups) == 1
    assert trace.groups[0].requests == {} and trace.groups[0].last


# ISSUE GROUPS

@pytest.mark.parametrize("probes", [2, 4])
def test_16_to_1_along_u_groups(probes):
    rng = random.Random(probes)
    for _ in range(100):
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24), 16, 0, 0, 1)
        groups = issue_groups(quad, PLAIN, probes)
        assert len(groups) == 64 // probes
        assert all(len(group.probes) == probes for group in groups)
        assert [group.last for group in groups] == [False] * (len(groups) - 1) + [True]


def test_group_requests_one_per_bank():
    rng = random.Random(21)
    for _ in range(200):
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24),
                         rng.uniform(-12, 12), rng.uniform(-12, 12), rng.uniform(-2, 2), rng.uniform(-2, 2))
        for group in issue_groups(quad, PLAIN, 4):
            for bank, request in group.requests.items():
                assert request.line & 3 == bank
                for lane, piece in enumerate(request.lanes):
                    if piece is not None:
                        assert piece.line == request.line and piece.rowpair == request.rowpair
                        assert piece in group.probes[lane].pieces


def test_result_independent_of_probes_per_cycle():
    rng = random.Random(8)
    for _ in range(40):
        quad = make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24),
                         rng.uniform(-20, 20), rng.uniform(-20, 20), rng.uniform(-2, 2), rng.uniform(-2, 2))
        results = {sample(quad, PLAIN, probes).result for probes in (1, 2, 3, 4)}
        assert len(results) == 1


def test_bank_request_fields():
    piece = Piece(bank=1, line=0x5, rowpair=2, pixel=3, fx=0x12, fy=0x34, col=-1, row=1)
    request = Request(bank=1, line=0x5, rowpair=2, attr=0x1F, lanes=[None, piece, None, None])
    word = request.word(4)
    assert word & ((1 << 34) - 1) == 1
    assert (word >> 34) & 3 == 2
    assert (word >> 36) & 31 == 0x1F
    lane = (word >> 65) & 0xFFFFFF
    assert lane == 1 | 3 << 1 | 0x12 << 3 | 0x34 << 11 | 7 << 19 | 1 << 22
    assert (word >> 41) & 0xFFFFFF == 0


# CACHE

def test_cache_lru_and_eviction_in_one_set():
    bank = BankCache()
    lines = [0x100, 0x200, 0x300]
    assert bank.lookup(lines[0]) == (False, None)
    assert bank.lookup(lines[1]) == (False, None)
    assert bank.lookup(lines[0]) == (True, None)
    assert bank.lookup(lines[2]) == (False, lines[1])
    assert bank.lookup(lines[1]) == (False, lines[0])
    assert bank.lookup(lines[2]) == (True, None)


def test_second_pass_hits_when_resident():
    unit = Unit([PLAIN] * 16)
    rng = random.Random(2)
    quads = [make_quad(rng.randrange(1 << 24), rng.randrange(1 << 24), 16, 0, 0, 1, tag=t) for t in range(20)]
    first = unit.run(quads)
    second = unit.run(quads)
    assert any(not lookup.hit for trace in first for lookup in trace.lookups)
    assert all(lookup.hit for trace in second for lookup in trace.lookups)
    assert [t.result for t in first] == [t.result for t in second]


def test_invalidate_forgets_lines():
    cache = Cache()
    trace = sample(make_quad(300, 400, 1, 0, 0, 1), PLAIN)
    cache.run_quad(trace)
    cache.invalidate()
    seen = set()
    for lookup in cache.run_quad(trace):
        assert lookup.hit == (lookup.line in seen)
        seen.add(lookup.line)


# GENERATED CASES

def test_cases_are_up_to_date(tmp_path):
    import filecmp
    import os
    import subprocess
    import sys

    here = os.path.dirname(os.path.abspath(__file__))
    subprocess.run([sys.executable, os.path.join(here, "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    checked_in = os.path.join(here, "..", "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, checked_in, names, shallow=False)
    assert mismatch == [] and errors == []
