import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import bdms_model as model  # noqa: E402
import gen_cases  # noqa: E402

expected_failure = pytest.mark.xfail(raises=AssertionError, strict=True)


# reciprocal table

def check_table(table, entries):
    assert len(table) == entries
    assert table.min() >= 8192 and table.max() <= 16383
    assert np.all(np.diff(table) < 0)
    for i, entry in enumerate(table):
        exact = Fraction(2 ** 15 * entries, 2 * entries + 2 * i + 1)
        assert entry == int(exact + Fraction(1, 2)), f"entry {i}"


@pytest.mark.parametrize("entries, wrong_entry", [
    (256, None),
    (512, None),
    (1024, None),
    pytest.param(512, 37, marks=expected_failure),
])
def test_reciprocal_table(entries, wrong_entry):
    table = model.reciprocal_table(entries)
    if wrong_entry is not None:
        table[wrong_entry] += 1
    check_table(table, entries)


def test_package_entries():
    assert model.package_entries() in (256, 512, 1024)


# hand-computed cases

def test_division_helpers():
    assert model.div15(15) == 1
    assert model.div15(7) == 0
    assert model.div15(8) == 1
    assert model.div15(-7) == 0
    assert model.div15(-8) == -1
    assert model.div15(307125) == 20475
    assert model.div25(12) == 0
    assert model.div25(13) == 1
    assert model.div25(-13) == -1
    assert model.div25(511875) == 20475


def test_coefficient():
    table = model.reciprocal_table(512)
    cov = np.array([1000, -1000, 1, 10 ** 6, -10 ** 6])
    den = np.array([1000, 1000, 1, 1, 1])

    # den 1000 has its leading one at bit 9 and index 488, where R is 8384
    assert table[488] == 8384
    assert table[0] == 16368
    assert model.coef(cov, den, table).tolist() == [4093, -4094, 4092, 16383, -16384]


def test_tentative():
    M = np.array([[10, 20, 31, 40, 50, 60, 70, 80],
                  [11, 21, 30, 41, 51, 61, 71, 81],
                  [12, 22, 33, 42, 52, 62, 72, 82],
                  [13, 23, 32, 43, 53, 63, 73, 83],
                  [14, 24, 34, 44, 54, 64, 74, 84],
                  [15, 25, 35, 45, 55, 65, 75, 85],
                  [16, 26, 36, 46, 56, 66, 76, 86],
                  [17, 27, 37, 47, 57, 67, 77, 87]])
    sites = model.colour_sites(8, 8, 0)
    Ch, Gh, Cv, Gv = model.tentative(M, sites)

    # red site at the corner reads its mirrored neighbours twice
    assert (Gh[0, 0], Ch[0, 0], Gv[0, 0], Cv[0, 0]) == (20, 10, 11, 10)
    # green site on a red line
    assert (Gh[0, 1], Ch[0, 1], Gv[0, 1], Cv[0, 1]) == (20, 20, 20, 21)
    # blue site, odd sums are truncated
    assert (Gh[1, 1], Ch[1, 1], Gv[1, 1], Cv[1, 1]) == (20, 21, 21, 21)
    assert (Gh[2, 2], Ch[2, 2]) == (32, 33)
    # right edge mirrors about column 7
    assert (Gh[0, 7], Ch[0, 7]) == (80, 70)


def test_direction_choice():
    sites = model.colour_sites(8, 8, 0)
    M = np.full((8, 8), 7)
    Gh = np.full((8, 8), 100)
    Gv = np.full((8, 8), 203)
    SDh = np.zeros((8, 8), dtype=np.int64)
    SDv = np.zeros((8, 8), dtype=np.int64)
    SDh[0, 0] = 5
    SDv[0, 2] = 5
    G = model.green_plane(M, sites, Gh, Gv, SDh, SDv)
    assert (G[0, 0], G[0, 2], G[0, 4], G[0, 1]) == (203, 100, 152, 7)


def test_colour_sites():
    first_rows = {0: ["RGRG", "GBGB"], 1: ["GRGR", "BGBG"], 2: ["GBGB", "RGRG"], 3: ["BGBG", "GRGR"]}
    for cfa, rows in first_rows.items():
        sites = model.colour_sites(8, 8, cfa)
        letters = np.select([sites.red, sites.blue], ["R", "B"], "G")
        assert ["".join(letters[y, :4]) for y in (0, 1)] == rows


# ranges

@pytest.mark.parametrize("sample", [4095, pytest.param(4096, marks=expected_failure)])
def test_box_sum_range(sample):
    plane = np.full((8, 8), sample, dtype=np.int64)
    model.guided_filter(plane, plane, model.GREEN_H, 0, model.reciprocal_table(512))


# mirrored borders

# a flip of an even number of columns swaps CFA codes 0 and 1, of rows 0 and 2
@pytest.mark.parametrize("axis, cfa_change", [(1, 1), (0, 2)], ids=["columns", "rows"])
@pytest.mark.parametrize("cfa", [0, 1, 2, 3])
def test_mirrored_frame(axis, cfa_change, cfa):
    red, green, blue = gen_cases.natural_scene(32, 10, 90 + cfa)
    samples = gen_cases.mosaic(red, green, blue, cfa)
    samples[:, :4] = np.random.default_rng(cfa).integers(0, 4096, (10, 4))
    straight = model.demosaic(samples, cfa, 30, 90)
    mirrored = model.demosaic(np.flip(samples, axis), cfa ^ cfa_change, 30, 90)
    for plane, other in zip(straight, mirrored):
        assert np.array_equal(plane, np.flip(other, axis))


# colour-matched window

def mean_coefficient(I, p, window, margin=3):
    a = model.first_pass(I, p, window, 64, model.reciprocal_table(512))["a"]
    return a[margin:-margin, margin:-margin].mean() / 4096


@pytest.mark.parametrize("cfa", [0, 3])
def test_colour_matched_window(cfa):
    red, green, blue = gen_cases.colour_scene(64, 16)
    samples = gen_cases.mosaic(red, green, blue, cfa)
    Ch, Gh, Cv, Gv = model.tentative(samples, model.colour_sites(64, 16, cfa))

    # a full 5x5 window takes red and blue lines (or columns) alike
    full = tuple((dx, dy) for dy in range(-2, 3) for dx in range(-2, 3))
    mixing = model.Window(offsets=full, divide=model.div25, ranges=model.CHROMA_RANGES)

    # the guide is interpolated at green sites, which pulls a a little below 1
    for I, p, matched in ((Ch, Gh, model.GREEN_H), (Cv, Gv, model.GREEN_V)):
        assert 0.7 < mean_coefficient(I, p, matched) < 1.1
        assert abs(mean_coefficient(I, p, mixing)) < 0.05


# case files

def test_case_file_round_trip(tmp_path):
    frames = gen_cases.sequence()[:2]
    model.write_case(tmp_path / "round.hex", frames)
    lines = (tmp_path / "round.hex").read_text().splitlines()
    assert lines[0] == "0000000000000002"
    assert lines[1] == "0008000800000040"
    assert all(len(line) == 16 for line in lines)
    for written, read in zip(frames, model.read_case(tmp_path / "round.hex")):
        assert np.array_equal(written.samples, read.samples)
        assert (written.cfa, written.eps_green, written.eps_chroma) == \
               (read.cfa, read.eps_green, read.eps_chroma)


# final revision blend

ENTRIES = (256, 512, 1024)
ALL_SUMS = np.arange(1, 122_851)
SUM_LIMIT = 61_425


def direction_bounds(S):
    # each of DH and DV is a sum of 15 terms of at most 4095
    return np.maximum(0, S - SUM_LIMIT), np.minimum(S, SUM_LIMIT)


def test_gradient_sums():
    M = np.random.default_rng(3).integers(0, 4096, (9, 10))
    DH, DV = model.gradient_sums(M)
    height, width = M.shape

    def at(x, y):
        x = -x if x < 0 else (2 * (width - 1) - x if x >= width else x)
        y = -y if y < 0 else (2 * (height - 1) - y if y >= height else y)
        return int(M[y, x])

    for y in range(height):
        for x in range(width):
            horizontal = sum(abs(at(i + 2, j) - at(i, j))
                             for i in range(x - 2, x + 1) for j in range(y - 2, y + 3))
            vertical = sum(abs(at(i, j + 2) - at(i, j))
                           for i in range(x - 2, x + 3) for j in range(y - 2, y + 1))
            assert (DH[y, x], DV[y, x]) == (horizontal, vertical), f"site ({x}, {y})"


def test_gradient_sum_range():
    # columns (or rows) 0, 0, 4095, 4095 repeated put every term at 4095 away from the
    # borders, where the mirror pairs a sample with itself
    stripes = np.tile(np.array([0, 0, 4095, 4095]), 4)
    DH, DV = model.gradient_sums(np.tile(stripes, (12, 1)))
    assert np.all(DH[:, 2:-2] == SUM_LIMIT) and DH.max() == SUM_LIMIT and DV.max() == 0
    DH, DV = model.gradient_sums(np.tile(stripes[:12, None], (1, 16)))
    assert np.all(DV[2:-2, :] == SUM_LIMIT) and DV.max() == SUM_LIMIT and DH.max() == 0


def test_weight_example():
    # the thresholds example of the specification, E = 256
    table = model.reciprocal_table(256)
    assert model.blend_weight(30, 70, table) == 89
    assert model.blend_weight(70, 30, table) == 38

    # S = 3 and 101, where the rounding half decides: 42.61 and 126.57 before it
    assert table[128] == 10908 and table[148] == 10369
    assert model.blend_weight(2, 1, table) == 43
    assert model.blend_weight(1, 100, table) == 127
    assert model.blend_weight(1, 2, table) == 85


@pytest.mark.parametrize("entries", ENTRIES)
def test_weight_at_equal_sums(entries):
    half = np.arange(0, SUM_LIMIT + 1)
    w = model.blend_weight(half, half, model.reciprocal_table(entries))
    assert np.all(w == 64)


@pytest.mark.parametrize("entries", ENTRIES)
def test_weight_of_one_direction(entries):
    table = model.reciprocal_table(entries)
    values = np.arange(1, SUM_LIMIT + 1)
    zeros = np.zeros_like(values)
    assert np.all(model.blend_weight(zeros, values, table) == 128)
    assert np.all(model.blend_weight(values, zeros, table) == 0)
    assert model.blend_weight(0, 0, table) == 64


@pytest.mark.parametrize("entries", ENTRIES)
def test_weight_bounds(entries):
    table = model.reciprocal_table(entries)

    # w rises with DV at a fixed S, so the largest DV of each S gives its largest w
    low, high = direction_bounds(ALL_SUMS)
    assert model.blend_weight(ALL_SUMS - high, high, table).max() <= 128
    assert model.blend_weight(ALL_SUMS - low, low, table).min() >= 0

    rng = np.random.default_rng(entries)
    DH = rng.integers(0, SUM_LIMIT + 1, 2_000_000)
    DV = rng.integers(0, SUM_LIMIT + 1, 2_000_000)
    small_h, small_v = np.meshgrid(np.arange(0, 600), np.arange(0, 600))
    DH = np.concatenate([DH, small_h.reshape(-1), ALL_SUMS - high])
    DV = np.concatenate([DV, small_v.reshape(-1), high])
    S = DH + DV
    w = model.blend_weight(DH, DV, table)
    assert w.max() <= 128
    exact = 128 * DV[S > 0] / S[S > 0]
    assert np.abs(w[S > 0] - exact).max() < 1


@pytest.mark.parametrize("entries", ENTRIES)
def test_weight_side_of_one_half(entries):
    # at least 64 wherever DV >= DH and at most 64 wherever DV <= DH, checked for every
    # S at the DV nearest to S/2 on each side, since w rises with DV
    table = model.reciprocal_table(entries)
    low, high = direction_bounds(ALL_SUMS)
    steep_vertical = np.clip((ALL_SUMS + 1) // 2, low, high)
    steep_horizontal = np.clip(ALL_SUMS // 2, low, high)
    assert model.blend_weight(ALL_SUMS - steep_vertical, steep_vertical, table).min() >= 64
    assert model.blend_weight(ALL_SUMS - steep_horizontal, steep_horizontal, table).max() <= 64


def threshold_classes(first, last):
    # a threshold acts only through its order against the multiples of 512
    values = {first, last}
    for step in range(0, 129):
        values.update(v for v in (512 * step - 1, 512 * step, 512 * step + 1) if first <= v <= last)
    return np.array(sorted(values))


def check_flatter_side(lows, highs):
    w, low, high = np.meshgrid(np.arange(0, 129), lows, highs, indexing="ij")
    wb = model.threshold_weight(w, low, high)
    assert np.all((wb == 0) | (wb == 128) | (wb == w))
    # wb = 0 selects Ev, so w must stand for DV < DH, and wb = 128 the other way round
    assert np.all(w[wb == 0] < 64), "Ev chosen where it is not the flatter side"
    assert np.all(w[(wb == 128) & (w != 128)] > 64), "Eh chosen where it is not the flatter side"


@pytest.mark.parametrize("lows, highs", [
    ((0x0000, 0x8000), (0x8000, 0xFFFF)),
    pytest.param((0xC000, 0xC000), (0xFFFF, 0xFFFF), marks=expected_failure, id="low-0xC000"),
    pytest.param((0x0000, 0x0000), (0x3000, 0x3000), marks=expected_failure, id="high-0x3000"),
    pytest.param((0x9000, 0x9000), (0x8800, 0x8800), marks=expected_failure, id="low-above-high"),
])
def test_thresholds_pick_flatter_side(lows, highs):
    check_flatter_side(threshold_classes(*lows), threshold_classes(*highs))


def test_threshold_equality():
    assert model.threshold_weight(40, 512 * 40, 0xFFFF) == 40
    assert model.threshold_weight(39, 512 * 40, 0xFFFF) == 0
    assert model.threshold_weight(100, 0, 512 * 100) == 100
    assert model.threshold_weight(101, 0, 512 * 100) == 128
    assert model.threshold_weight(np.arange(129), 0x0000, 0xFFFF).tolist() == list(range(129))
    half = model.threshold_weight(np.arange(129), 0x8000, 0x8000)
    assert half.tolist() == [0] * 64 + [64] + [128] * 64


def test_blend_between_estimates():
    difference = np.arange(-4095, 4096)
    Ev = np.where(difference < 0, 4095, 0)
    Eh = Ev + difference
    red = np.ones_like(Eh, dtype=bool)
    sites = model.Sites(green=~red, red=red, blue=~red, red_line=red)
    for wb in range(0, 129):
        G = model.blend_green(np.zeros_like(Eh), sites, Eh, Ev, np.full_like(Eh, wb))
        assert np.all(G >= np.minimum(Eh, Ev)) and np.all(G <= np.maximum(Eh, Ev)), f"wb {wb}"
        if wb == 0:
            assert np.array_equal(G, Ev)
        if wb == 64:
            assert np.array_equal(G, (Eh + Ev + 1) >> 1)
        if wb == 128:
            assert np.array_equal(G, Eh)


def blended_frames():
    red, green, blue = gen_cases.natural_scene(32, 12, 95)
    stripes = gen_cases.colour_scene(32, 12)
    return [gen_cases.mosaic(red, green, blue, 0), gen_cases.mosaic(*stripes, 3),
            np.random.default_rng(96).integers(0, 4096, (12, 32))]


@pytest.mark.parametrize("thresholds", [(0x0000, 0xFFFF), (0x8000, 0x8000), (0x2400, 0xC000)])
def test_blended_green_between_estimates(thresholds):
    for number, samples in enumerate(blended_frames()):
        cfa = 3 if number == 1 else 0
        frame = model.Frame(samples, cfa=cfa, blend=model.Blend(True, *thresholds))
        planes = frame.run(entries=256)
        sites = ~model.colour_sites(32, 12, cfa).green
        Eh = planes["gf_h_G"][sites]
        Ev = planes["gf_v_G"][sites]
        G = planes["G"][sites]
        assert np.all(G >= np.minimum(Eh, Ev)) and np.all(G <= np.maximum(Eh, Ev))
        flatter_h = planes["DH"][sites] < planes["DV"][sites]
        assert np.all(G[(planes["wb"][sites] == 0)] == Ev[(planes["wb"][sites] == 0)])
        assert not np.any((planes["wb"][sites] == 0) & flatter_h)


@pytest.mark.parametrize("entries", ENTRIES)
def test_blend_at_each_site(entries):
    low, high = 0x2400, 0xC000
    table = model.reciprocal_table(entries).tolist()
    e = entries.bit_length() - 1
    samples = blended_frames()[0]
    planes = model.Frame(samples, blend=model.Blend(True, low, high)).run(entries=entries)
    sites = model.colour_sites(32, 12, 0)
    chosen = {0: 0, 128: 0}
    for y, x in zip(*np.nonzero(~sites.green)):
        DH, DV = int(planes["DH"][y, x]), int(planes["DV"][y, x])
        Eh, Ev = int(planes["gf_h_G"][y, x]), int(planes["gf_v_G"][y, x])
        S = DH + DV
        if S == 0:
            w = 64
        else:
            k = S.bit_length() - 1
            w = (DV * table[(S << e >> k) - entries] + (1 << (k + 6))) >> (k + 7)
        wb = 0 if 512 * w < low else (128 if 512 * w > high else w)
        chosen[wb] = chosen.get(wb, 0) + 1
        assert (planes["w"][y, x], planes["wb"][y, x]) == (w, wb), f"site ({x}, {y})"
        assert planes["G"][y, x] == Ev + ((wb * (Eh - Ev) + 64) >> 7), f"site ({x}, {y})"
    assert chosen[0] > 0 and chosen[128] > 0


def test_blend_disabled_is_base():
    # every committed case again, with the blend disabled under random legal thresholds
    rng = np.random.default_rng(97)
    for path in sorted(gen_cases.CASES_FOLDER.glob("*.expect.hex")):
        frames = model.read_case(path.with_name(path.name.replace(".expect", "")))
        results = []
        for frame in frames:
            assert frame.blend is None
            frame.blend = model.Blend(False, int(rng.integers(0, 0x8001)), int(rng.integers(0x8000, 0x10000)))
            planes = frame.run()
            results.extend(model.pixel_words(planes["R"], planes["G"], planes["B"]))
        assert results == model.read_words(path), path.name


def test_blend_changes_green():
    samples = blended_frames()[0]
    base = model.Frame(samples).run(entries=256)
    blended = model.Frame(samples, blend=model.Blend(True)).run(entries=256)
    assert not np.array_equal(base["G"], blended["G"])


@pytest.mark.parametrize("low, high", [(0x8001, 0xFFFF), (0x0000, 0x7FFF), (0x9000, 0x8800)])
def test_illegal_thresholds_refused(low, high):
    frame = model.Frame(blended_frames()[0], blend=model.Blend(True, low, high))
    with pytest.raises(ValueError):
        frame.run(entries=256)


def test_case_file_blend_settings(tmp_path):
    samples = blended_frames()[0]
    frames = [model.Frame(samples, cfa=1, blend=model.Blend(True, 0x1234, 0x9ABC)),
              model.Frame(samples, cfa=2, blend=model.Blend(False, 0x8000, 0x8000)),
              model.Frame(samples, cfa=3)]
    model.write_case(tmp_path / "blend.hex", frames)
    lines = (tmp_path / "blend.hex").read_text().splitlines()
    assert lines[2] == "00009abc1234000d"
    assert lines[2 + 384 + 2] == "0000800080000006"
    assert lines[2 + 2 * (384 + 2)] == "0000000000000003"
    for written, read in zip(frames, model.read_case(tmp_path / "blend.hex")):
        assert (written.cfa, written.blend) == (read.cfa, read.blend)
