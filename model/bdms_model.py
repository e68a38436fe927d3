#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path
from typing import Callable, Optional

import numpy as np

SAMPLE_MAX = 4095
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bdms_pkg.sv"


def signed(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def check(name, values, low, high):
    values = np.asarray(values)
    if values.size == 0:
        return
    smallest = int(values.min())
    largest = int(values.max())
    if smallest < low or largest > high:
        raise AssertionError(f"{name} spans {smallest}..{largest}, outside {low}..{high}")


def package_entries(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+RECIP_ENTRIES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no RECIP_ENTRIES in {path}")
    return int(match.group(1))


# planes and colours

@dataclass(frozen=True)
class Sites:
    green: np.ndarray
    red: np.ndarray
    blue: np.ndarray
    red_line: np.ndarray


def colour_sites(width, height, cfa):
    y, x = np.indices((height, width))
    green = ((x ^ y ^ int(cfa in (1, 2))) & 1) == 1
    red_line = ((y ^ (cfa >> 1)) & 1) == 0
    return Sites(green=green,
                 red=~green & red_line,
                 blue=~green & ~red_line,
                 red_line=red_line)


def mirror(index, size):
    index = np.where(index < 0, -index, index)
    index = np.where(index >= size, 2 * (size - 1) - index, index)
    if index.min() < 0 or index.max() >= size:
        raise ValueError(f"window reaches past the mirror of a plane of {size}")
    return index


def shifted(plane, dx, dy):
    """Value at (x + dx, y + dy) for every (x, y), mirrored about the edge pixels."""
    height, width = plane.shape
    rows = mirror(np.arange(height) + dy, height)
    columns = mirror(np.arange(width) + dx, width)
    return plane[np.ix_(rows, columns)]


# tentative estimates

def tentative(M, sites):
    AH = (shifted(M, -1, 0) + shifted(M, 1, 0)) >> 1
    AV = (shifted(M, 0, -1) + shifted(M, 0, 1)) >> 1
    Gh = np.where(sites.green, M, AH)
    Ch = np.where(sites.green, AH, M)
    Gv = np.where(sites.green, M, AV)
    Cv = np.where(sites.green, AV, M)
    return Ch, Gh, Cv, Gv


# coefficient and division

def reciprocal_table(entries):
    if entries not in (256, 512, 1024):
        raise ValueError(f"RECIP_ENTRIES must be 256, 512 or 1024, not {entries}")
    i = np.arange(entries, dtype=np.int64)
    R = (65536 * entries + 2 * entries + 2 * i + 1) // (4 * entries + 4 * i + 2)
    check("R", R, 8192, 16383)
    return R


def leading_one(den):
    k = np.zeros_like(den)
    for bit in range(1, 63):
        k += (den >> bit) > 0
    return k


def coef(cov, den, table, product_range=signed(63), name="cov*R"):
    entries = len(table)
    e = entries.bit_length() - 1
    k = leading_one(den)
    i = ((den << e) >> k) - entries
    product = cov * table[i]
    check(name, product, *product_range)
    return np.clip(product >> (k + 2), -16384, 16383)


def div15(v):
    return (v * 34953 + (1 << 18)) >> 19


def div25(v):
    return (v * 41943 + (1 << 19)) >> 20


# guided filter windows

@dataclass(frozen=True)
class Window:
    offsets: tuple
    divide: Callable
    ranges: dict


GREEN_RANGES = {
    "SI": (0, 61_425),
    "Sp": (0, 61_425),
    "SII": (0, 251_535_375),
    "SIp": (0, 251_535_375),
    "cov": signed(33),
    "var": (0, 3_773_030_625),
    "den": (1, 3_787_776_000),
    "cov*R": signed(47),
    "a": signed(15),
    "b": (-20_475, 20_475),
    "SA": signed(19),
    "SB": signed(20),
}

CHROMA_RANGES = {
    "SI": (0, 102_375),
    "Sp": (0, 102_375),
    "SII": (0, 419_225_625),
    "SIp": (0, 419_225_625),
    "cov": signed(35),
    "var": (0, (1 << 34) - 1),
    "den": (1, (1 << 34) - 1),
    "cov*R": signed(49),
    "a": signed(15),
    "b": (-20_475, 20_475),
    "SA": signed(20),
    "SB": signed(21),
}

# every second line (or column) only, so that the guide keeps the centre's colour
GREEN_H = Window(offsets=tuple((dx, dy) for dy in (-2, 0, 2) for dx in range(-2, 3)),
                 divide=div15, ranges=GREEN_RANGES)
GREEN_V = Window(offsets=tuple((dx, dy) for dy in range(-2, 3) for dx in (-2, 0, 2)),
                 divide=div15, ranges=GREEN_RANGES)
CHROMA = Window(offsets=tuple((dx, dy) for dy in range(-2, 3) for dx in range(-2, 3)),
                divide=div25, ranges=CHROMA_RANGES)


def box_sum(plane, window):
    return sum(shifted(plane, dx, dy) for dx, dy in window.offsets)


# guided filter

def first_pass(I, p, window, eps, table, unit="unit"):
    N = len(window.offsets)
    terms = {}

    def keep(name, values):
        low, high = window.ranges[name]
        check(f"{unit} {name}", values, low, high)
        terms[name] = values
        return values

    SI = keep("SI", box_sum(I, window))
    Sp = keep("Sp", box_sum(p, window))
    SII = keep("SII", box_sum(I * I, window))
    SIp = keep("SIp", box_sum(I * p, window))
    cov = keep("cov", N * SIp - SI * Sp)
    var = keep("var", N * SII - SI * SI)
    den = keep("den", np.maximum(var + N * N * eps, 1))
    a = keep("a", coef(cov, den, table, window.ranges["cov*R"], f"{unit} cov*R"))
    keep("b", window.divide(Sp - ((a * SI) >> 12)))
    return terms


def second_pass(terms, I, window, unit="unit"):
    SA = box_sum(terms["a"], window)
    SB = box_sum(terms["b"], window)
    check(f"{unit} SA", SA, *window.ranges["SA"])
    check(f"{unit} SB", SB, *window.ranges["SB"])
    terms["SA"] = SA
    terms["SB"] = SB
    terms["q"] = np.clip(window.divide(((SA * I) >> 12) + SB), 0, SAMPLE_MAX)
    return terms["q"]


def guided_filter(I, p, window, eps, table, unit="unit"):
    terms = first_pass(I, p, window, eps, table, unit)
    second_pass(terms, I, window, unit)
    return terms


# green residual and direction choice

def green_residual(M, q, sites, dx, dy, unit="unit"):
    D = np.where(sites.green, M - q, 0)
    check(f"{unit} D", D, *signed(13))
    n_minus = shifted(D, -dx, -dy)
    n_plus = shifted(D, dx, dy)
    estimate = np.clip(q + ((n_minus + n_plus) >> 1), 0, SAMPLE_MAX)
    gradient = np.abs(n_plus - n_minus)
    check(f"{unit} g", gradient, 0, 8190)

    # green sites carry no estimate of their own, so the dumps show M and 0 there
    estimate = np.where(sites.green, M, estimate)
    gradient = np.where(sites.green, 0, gradient)
    return D, estimate, gradient


def gradient_sum(g):
    SD = shifted(g, -2, 0) + g + shifted(g, 2, 0)
    check("SD", SD, 0, 3 * 8190)
    return SD


def green_plane(M, sites, Gh, Gv, SDh, SDv):
    tie = (Gh + Gv + 1) >> 1
    G = np.where(SDh < SDv, Gh, np.where(SDv < SDh, Gv, tie))
    return np.where(sites.green, M, G)


# final revision blend

THRESHOLD_HALF = 0x8000


@dataclass(frozen=True)
class Blend:
    enable: bool = False
    low: int = 0x0000
    high: int = 0xFFFF

    def legal(self):
        return 0 <= self.low <= THRESHOLD_HALF <= self.high <= 0xFFFF


def gradient_sums(M):
    DH = sum(np.abs(shifted(M, dx + 2, dy) - shifted(M, dx, dy))
             for dy in range(-2, 3) for dx in range(-2, 1))
    DV = sum(np.abs(shifted(M, dx, dy + 2) - shifted(M, dx, dy))
             for dy in range(-2, 1) for dx in range(-2, 3))
    check("DH", DH, 0, 61_425)
    check("DV", DV, 0, 61_425)
    return DH, DV


def blend_weight(DH, DV, table):
    DH = np.asarray(DH, dtype=np.int64)
    DV = np.asarray(DV, dtype=np.int64)
    entries = len(table)
    e = entries.bit_length() - 1
    S = DH + DV
    check("S", S, 0, 122_850)

    # S = 0 would index the table below its first entry, and its weight is fixed anyway
    divisor = np.where(S == 0, 1, S)
    k = leading_one(divisor)
    i = ((divisor << e) >> k) - entries
    product = DV * table[i]
    check("DV*R", product, 0, (1 << 30) - 1)
    w = np.where(S == 0, 64, (product + (1 << (k + 6))) >> (k + 7))
    check("w", w, 0, 128)
    return w


def threshold_weight(w, low, high):
    w = np.asarray(w, dtype=np.int64)
    scaled = 512 * w
    return np.select([scaled < low, scaled > high], [0, 128], w)


def blend_green(M, sites, Eh, Ev, wb):
    difference = Eh - Ev
    check("Eh-Ev", difference, *signed(13))
    product = wb * difference
    check("wb*(Eh-Ev)", product, *signed(21))
    G = Ev + ((product + 64) >> 7)
    return np.where(sites.green, M, G)


# chroma

def interpolate(plane, sites, colour):
    """Bilinear fill of the red or the blue plane from the sites of that colour."""
    horizontal = (shifted(plane, -1, 0) + shifted(plane, 1, 0)) >> 1
    vertical = (shifted(plane, 0, -1) + shifted(plane, 0, 1)) >> 1
    diagonal = (shifted(plane, -1, -1) + shifted(plane, 1, -1)
                + shifted(plane, -1, 1) + shifted(plane, 1, 1)) >> 2
    own, other = (sites.red, sites.blue) if colour == "red" else (sites.blue, sites.red)
    own_line = sites.red_line if colour == "red" else ~sites.red_line
    return np.select([own, other, sites.green & own_line, sites.green & ~own_line],
                     [plane, diagonal, horizontal, vertical])


def tentative_chroma(M, sites):
    return interpolate(M, sites, "red"), interpolate(M, sites, "blue")


def chroma_residual(M, sites, qR, qB):
    u = np.select([sites.red, sites.blue], [M - qR, M - qB], 0)
    check("u", u, *signed(13))
    uR = interpolate(u, sites, "red")
    uB = interpolate(u, sites, "blue")
    check("uR", uR, *signed(13))
    check("uB", uB, *signed(13))
    return u, uR, uB


def add_back(M, sites, qR, qB, uR, uB):
    R = np.clip(qR + uR, 0, SAMPLE_MAX)
    B = np.clip(qB + uB, 0, SAMPLE_MAX)
    if np.any(R[sites.red] != M[sites.red]) or np.any(B[sites.blue] != M[sites.blue]):
        raise AssertionError("add-back changed a red or blue sample")
    return R, B


# frame

def demosaic_planes(frame, cfa=0, eps_green=64, eps_chroma=64, entries=None, table=None,
                    blend=None):
    M = np.asarray(frame, dtype=np.int64)
    height, width = M.shape
    check("M", M, 0, SAMPLE_MAX)
    if cfa not in (0, 1, 2, 3):
        raise ValueError(f"CFA code {cfa}")
    if not (0 <= eps_green <= 0xFFFF and 0 <= eps_chroma <= 0xFFFF):
        raise ValueError(f"epsilon {eps_green}, {eps_chroma} outside 16 bits")
    blend = blend or Blend()
    if not blend.legal():
        raise ValueError(f"blend thresholds {blend.low:#06x}, {blend.high:#06x} are not legal")
    if table is None:
        table = reciprocal_table(entries or package_entries())
    table = np.asarray(table, dtype=np.int64)
    if len(table) not in (256, 512, 1024):
        raise ValueError(f"reciprocal table of {len(table)} entries")
    check("R", table, 8192, 16383)
    sites = colour_sites(width, height, cfa)
    planes = {"M": M}

    Ch, Gh, Cv, Gv = tentative(M, sites)
    planes.update(Ch=Ch, Gh=Gh, Cv=Cv, Gv=Gv)

    estimates = {}
    for name, I, p, window, dx, dy in (("h", Ch, Gh, GREEN_H, 1, 0),
                                       ("v", Cv, Gv, GREEN_V, 0, 1)):
        unit = f"gf_{name}"
        terms = guided_filter(I, p, window, eps_green, table, unit)
        D, estimate, gradient = green_residual(M, terms["q"], sites, dx, dy, unit)
        terms.update(D=D, G=estimate, g=gradient)
        planes.update({f"{unit}_{term}": value for term, value in terms.items()})
        estimates[name] = estimate

    SDh = gradient_sum(planes["gf_h_g"])
    SDv = gradient_sum(planes["gf_v_g"])
    planes.update(SDh=SDh, SDv=SDv)
    if blend.enable:
        DH, DV = gradient_sums(M)
        w = blend_weight(DH, DV, table)
        wb = threshold_weight(w, blend.low, blend.high)
        G = blend_green(M, sites, estimates["h"], estimates["v"], wb)
        planes.update(DH=DH, DV=DV, w=w, wb=wb)
    else:
        G = green_plane(M, sites, estimates["h"], estimates["v"], SDh, SDv)
    planes["G"] = G

    Rt, Bt = tentative_chroma(M, sites)
    planes.update(Rt=Rt, Bt=Bt)

    for name, p in (("r", Rt), ("b", Bt)):
        unit = f"gf_{name}"
        terms = guided_filter(G, p, CHROMA, eps_chroma, table, unit)
        planes.update({f"{unit}_{term}": value for term, value in terms.items()})
    qR = planes["gf_r_q"]
    qB = planes["gf_b_q"]

    u, uR, uB = chroma_residual(M, sites, qR, qB)
    R, B = add_back(M, sites, qR, qB, uR, uB)
    planes.update(qR=qR, qB=qB, u=u, uR=uR, uB=uB, R=R, B=B)
    return planes


def demosaic(frame, cfa=0, eps_green=64, eps_chroma=64, entries=None, table=None, blend=None):
    planes = demosaic_planes(frame, cfa, eps_green, eps_chroma, entries, table, blend)
    return planes["R"], planes["G"], planes["B"]


# case files

@dataclass
class Frame:
    samples: np.ndarray
    cfa: int = 0
    eps_green: int = 64
    eps_chroma: int = 64
    # None sends no blend packet, and the frame runs with the blend disabled
    blend: Optional[Blend] = None

    @property
    def width(self):
        return self.samples.shape[1]

    @property
    def height(self):
        return self.samples.shape[0]

    def run(self, entries=None, table=None):
        return demosaic_planes(self.samples, self.cfa, self.eps_green, self.eps_chroma,
                               entries, table, self.blend)


def blend_text(blend):
    if blend is None:
        return ""
    if not blend.enable:
        return f", blend off ({blend.low:04x}, {blend.high:04x})"
    return f", blend {blend.low:04x} to {blend.high:04x}"


def write_words(path, words):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{int(word):016x}\n")


def read_words(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_case(path, frames):
    words = [len(frames)]
    for frame in frames:
        if not (8 <= frame.width <= 256 and frame.width % 2 == 0 and 8 <= frame.height <= 32767):
            raise ValueError(f"frame of {frame.width} x {frame.height} has no legal register setting")
        words.append((frame.width << 48) | (frame.height << 32)
                     | (frame.eps_green << 16) | frame.eps_chroma)
        settings = frame.cfa
        if frame.blend is not None:
            if not frame.blend.legal():
                raise ValueError(f"blend thresholds {frame.blend.low:#06x}, {frame.blend.high:#06x} "
                                 f"have no legal register setting")
            settings |= (1 << 2) | (int(frame.blend.enable) << 3)
            settings |= (frame.blend.low << 16) | (frame.blend.high << 32)
        words.append(settings)
        words.extend(int(sample) for sample in frame.samples.reshape(-1))
    write_words(path, words)


def read_case(path):
    words = read_words(path)
    count = words[0] & 0xFFFF
    position = 1
    frames = []
    for _ in range(count):
        header = words[position]
        width = (header >> 48) & 0xFFFF
        height = (header >> 32) & 0xFFFF
        settings = words[position + 1]
        cfa = settings & 0x3
        blend = None
        if settings & (1 << 2):
            blend = Blend(enable=bool(settings & (1 << 3)), low=(settings >> 16) & 0xFFFF,
                          high=(settings >> 32) & 0xFFFF)
        position += 2
        samples = np.array(words[position:position + width * height], dtype=np.int64)
        if samples.size != width * height:
            raise ValueError(f"{path} ends inside frame {len(frames)}")
        position += width * height
        frames.append(Frame(samples=(samples & 0xFFF).reshape(height, width), cfa=cfa,
                            eps_green=(header >> 16) & 0xFFFF, eps_chroma=header & 0xFFFF,
                            blend=blend))
    return frames


def pixel_words(R, G, B):
    return (R.reshape(-1) | (G.reshape(-1) << 16) | (B.reshape(-1) << 32)).tolist()


def write_expect(path, results):
    words = []
    for planes in results:
        words.extend(pixel_words(planes["R"], planes["G"], planes["B"]))
    write_words(path, words)


def dump_planes(planes, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for name, plane in planes.items():
        np.savetxt(folder / f"{name}.txt", np.asarray(plane).reshape(-1), fmt="%d")


def main():
    parser = argparse.ArgumentParser(
        description="Bergelmir-DMS reference model. Plane dumps hold one signed decimal "
                    "per pixel, in raster order, one file per plane and a folder per frame.")
    parser.add_argument("case", type=Path, help="input case file (NAME.hex)")
    parser.add_argument("--expect", type=Path, help="write the expected output words here")
    parser.add_argument("--dump", type=Path, help="write every intermediate plane under this folder")
    parser.add_argument("--entries", type=int, help="reciprocal table size, default RECIP_ENTRIES")
    arguments = parser.parse_args()

    entries = arguments.entries or package_entries()
    results = []
    for number, frame in enumerate(read_case(arguments.case)):
        planes = frame.run(entries)
        results.append(planes)
        if arguments.dump:
            dump_planes(planes, arguments.dump / f"frame{number}")
        print(f"frame {number}: {frame.width} x {frame.height}, CFA {frame.cfa}, "
              f"eps {frame.eps_green}/{frame.eps_chroma}{blend_text(frame.blend)}")
    if arguments.dump:
        np.savetxt(arguments.dump / "R_table.txt", reciprocal_table(entries), fmt="%d")
    if arguments.expect:
        write_expect(arguments.expect, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
