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
