#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import bdms_model as model  # noqa: E402

CASES_FOLDER = Path(__file__).resolve().parent / "cases"


# scenes

def mosaic(red, green, blue, cfa):
    height, width = np.shape(green)
    sites = model.colour_sites(width, height, cfa)
    samples = np.select([sites.red, sites.blue], [red, blue], green)
    return np.clip(np.rint(samples), 0, model.SAMPLE_MAX).astype(np.int64)


def grey(plane, cfa=0):
    return mosaic(plane, plane, plane, cfa)


def natural_scene(width, height, seed):
    rng = np.random.default_rng(seed)
    y, x = np.indices((height, width)).astype(float)
    red = 700 + 2200 * x / width + 300 * y / height
    green = 1400 + 900 * np.sin(x / width * np.pi) + 400 * y / height
    blue = 2600 - 1800 * x / width + 200 * y / height

    # sharp-edged objects
    for _ in range(6):
        left = rng.integers(0, width - 8)
        top = rng.integers(0, height - 4)
        right = left + rng.integers(6, 40)
        bottom = top + rng.integers(3, height)
        colour = rng.integers(200, 3900, 3)
        inside = (x >= left) & (x < right) & (y >= top) & (y < bottom)
        red = np.where(inside, colour[0], red)
        green = np.where(inside, colour[1], green)
        blue = np.where(inside, colour[2], blue)
    centre_x = rng.uniform(0.2, 0.8) * width
    radius = rng.uniform(5, 9)
    disc = (x - centre_x) ** 2 + (y - height / 2) ** 2 < radius ** 2
    red = np.where(disc, 3800, red)
    green = np.where(disc, 3300, green)
    blue = np.where(disc, 900, blue)

    # texture band and sensor noise
    band = (x > 0.55 * width) & (x < 0.8 * width)
    texture = 250 * np.sin(2 * np.pi * (x / 5.3 + y / 7.1)) * np.cos(2 * np.pi * y / 4.7)
    red = red + band * texture
    green = green + band * texture
    blue = blue + band * texture
    noise = rng.normal(0, 20, (3, height, width))
    return red + noise[0], green + noise[1], blue + noise[2]


def zone_plate(width, height):
    y, x = np.indices((height, width)).astype(float)
    radius2 = (x - (width - 1) / 2) ** 2 + (y - (height - 1) / 2) ** 2
    reach = np.sqrt(radius2.max())
    # the local frequency reaches the sampling limit at the corners
    return 2047.5 + 2047.5 * np.cos(np.pi * radius2 / (2 * reach))


def edge_scene(width, height):
    y, x = np.indices((height, width))
    red = np.full((height, width), 3200)
    green = np.full((height, width), 2800)
    blue = np.full((height, width), 2400)
    vertical = x < 10
    horizontal = (x >= 10) & (x < 21) & (y >= 6)
    diagonal = (x >= 21) & (x - 21 < y - 3)
    for region, colour in ((vertical, (300, 420, 560)),
                           (horizontal, (1100, 2000, 3300)),
                           (diagonal, (60, 100, 40))):
        red = np.where(region, colour[0], red)
        green = np.where(region, colour[1], green)
        blue = np.where(region, colour[2], blue)
    return red, green, blue


def detail_pattern(width, height):
    # diagonal stripes, since along horizontal or vertical ones the tentative green is exact
    y, x = np.indices((height, width))
    return np.rint(100 * np.sin(2 * np.pi * (x + y) / 6)).astype(np.int64)


def colour_scene(width, height):
    t = detail_pattern(width, height)
    return 3000 + t, 1500 + t, 500 + t


def ripple_pattern(width, height):
    y, x = np.indices((height, width)).astype(float)
    return 240 * np.sin(2 * np.pi * x / 13) * np.cos(2 * np.pi * y / 11)


# checks on the model

def linear_green(samples, cfa):
    height, width = samples.shape
    sites = model.colour_sites(width, height, cfa)
    neighbours = (model.shifted(samples, -1, 0) + model.shifted(samples, 1, 0)
                  + model.shifted(samples, 0, -1) + model.shifted(samples, 0, 1)) >> 2
    return np.where(sites.green, samples, neighbours)


def green_errors(frame, truth, margin=3):
    # the mirror folds diagonal detail into chevrons, so the border rows and columns are left out
    sites = model.colour_sites(frame.width, frame.height, frame.cfa)
    y, x = np.indices(truth.shape)
    inside = ((x >= margin) & (x < frame.width - margin)
              & (y >= margin) & (y < frame.height - margin) & ~sites.green)
    planes = frame.run()
    estimates = {"G": planes["G"], "Gh": planes["gf_h_G"], "Gv": planes["gf_v_G"],
                 "linear": linear_green(frame.samples, frame.cfa)}
    return {name: np.sqrt(np.mean((plane - truth)[inside] ** 2.0))
            for name, plane in estimates.items()}


def coefficient_limits(frames):
    units = ("gf_h", "gf_v", "gf_r", "gf_b")
    reached = {unit: set() for unit in units}
    for frame in frames:
        planes = frame.run()
        for unit in units:
            a = planes[f"{unit}_a"]
            reached[unit] |= {limit for limit in (-16384, 16383) if np.any(a == limit)}
    return reached


# cases

def workload():
    frames = []
    for seed in (11, 12):
        red, green, blue = natural_scene(256, 24, seed)
        frames.append(model.Frame(mosaic(red, green, blue, 0), cfa=0, eps_green=64, eps_chroma=64))
    return frames


def zoneplate():
    return [model.Frame(grey(zone_plate(64, 32)), cfa=0)]


def edges():
    red, green, blue = edge_scene(32, 16)
    return [model.Frame(mosaic(red, green, blue, cfa), cfa=cfa) for cfa in range(4)]


def flat():
    shape = (8, 16)
    frames = [model.Frame(np.zeros(shape, dtype=np.int64), cfa=0),
              model.Frame(np.full(shape, 4095, dtype=np.int64), cfa=1),
              model.Frame(np.full(shape, 2048, dtype=np.int64), cfa=2, eps_green=0, eps_chroma=0)]
    planes = frames[2].run()
    for unit in ("gf_h", "gf_v", "gf_r", "gf_b"):
        if np.any(planes[f"{unit}_den"] != 1):
            raise AssertionError(f"den of {unit} is not clamped to 1 on the flat frame at eps 0")
    print("  den is 1 in every unit at eps 0")
    return frames


def noise():
    samples = np.random.default_rng(21).integers(0, 4096, (16, 48))
    return [model.Frame(samples, cfa=0, eps_green=0, eps_chroma=0),
            model.Frame(samples, cfa=0, eps_green=65535, eps_chroma=65535)]


def extremes():
    # one colour swings eight times as far as the other, beyond the clamp of a at 4
    s = ripple_pattern(32, 16)
    level = 2048
    scenes = ((level + s, level + 8 * s, level + s),
              (level + s, level - 8 * s, level + s),
              (level + 8 * s, level + s, level + 8 * s),
              (level - 8 * s, level + s, level - 8 * s))
    frames = [model.Frame(mosaic(*scene, cfa), cfa=cfa, eps_green=0, eps_chroma=0)
              for cfa, scene in enumerate(scenes)]
    red, green, blue = natural_scene(32, 16, 31)
    frames.append(model.Frame(mosaic(red, green, blue, 1), cfa=1,
                              eps_green=65535, eps_chroma=65535))

    for unit, limits in coefficient_limits(frames[:4]).items():
        print(f"  {unit} a reaches {sorted(limits)}")
        if limits != {-16384, 16383}:
            raise AssertionError(f"a of {unit} reaches only {sorted(limits)}")
    return frames


def colour():
    red, green, blue = colour_scene(64, 16)
    frames = [model.Frame(mosaic(red, green, blue, cfa), cfa=cfa) for cfa in range(4)]
    for frame in frames:
        rms = green_errors(frame, green)
        print(f"  CFA {frame.cfa} rms error of green " +
              ", ".join(f"{name} {value:.1f}" for name, value in rms.items()))
        for name in ("G", "Gh", "Gv"):
            if not rms[name] < 0.25 * rms["linear"]:
                raise AssertionError(f"{name} of CFA {frame.cfa} misses the detail, rms error "
                                     f"{rms[name]:.1f} against {rms['linear']:.1f}")
    return frames


def sequence():
    settings = ((8, 8, 0, 0, 64), (256, 10, 1, 64, 16), (8, 12, 2, 300, 0),
                (256, 8, 3, 1000, 4000), (10, 9, 0, 65535, 1))
    frames = []
    for number, (width, height, cfa, eps_green, eps_chroma) in enumerate(settings):
        red, green, blue = natural_scene(max(width, 16), max(height, 8), 40 + number)
        samples = mosaic(red[:height, :width], green[:height, :width], blue[:height, :width], cfa)
        frames.append(model.Frame(samples, cfa=cfa, eps_green=eps_green, eps_chroma=eps_chroma))
    return frames


def stalls():
    rng = np.random.default_rng(51)
    return [model.Frame(rng.integers(0, 4096, (12, 64)), cfa=0),
            model.Frame(rng.integers(0, 4096, (8, 8)), cfa=3, eps_green=10, eps_chroma=200)]


def errors():
    frames = []
    for number, cfa in enumerate((0, 2)):
        red, green, blue = natural_scene(16, 8, 61 + number)
        frames.append(model.Frame(mosaic(red, green, blue, cfa), cfa=cfa))
    return frames


def reset():
    first = natural_scene(32, 10, 71)
    second = natural_scene(32, 10, 72)
    red, green, blue = natural_scene(16, 8, 73)
    return [model.Frame(mosaic(*first, 1), cfa=1, eps_green=100, eps_chroma=20),
            model.Frame(mosaic(*second, 0), cfa=0, eps_green=64, eps_chroma=64),
            model.Frame(mosaic(red[:, :8], green[:, :8], blue[:, :8], 2), cfa=2)]


# final revision cases

Blend = model.Blend


def colour_sites_of(frame):
    return model.colour_sites(frame.width, frame.height, frame.cfa)


def blend_summary(frame):
    planes = frame.run()
    chosen = ~colour_sites_of(frame).green
    w = planes["w"][chosen]
    wb = planes["wb"][chosen]
    Eh = planes["gf_h_G"][chosen]
    Ev = planes["gf_v_G"][chosen]
    return {"w": (int(w.min()), int(w.max())),
            "S = 0": int(np.sum(planes["DH"][chosen] + planes["DV"][chosen] == 0)),
            "Ev": int(np.sum(wb == 0)), "Eh": int(np.sum(wb == 128)),
            "blended": int(np.sum((wb > 0) & (wb < 128) & (Eh != Ev)))}


def visible_at(frame, planes, weight, choice):
    """Red and blue sites of weight w whose green changes when wb is choice instead of w."""
    chosen = ~colour_sites_of(frame).green & (planes["w"] == weight)
    Eh = planes["gf_h_G"][chosen]
    Ev = planes["gf_v_G"][chosen]
    blended = Ev + ((weight * (Eh - Ev) + 64) >> 7)
    other = Ev + ((choice * (Eh - Ev) + 64) >> 7)
    return int(np.sum(blended != other))


def equality_thresholds(frame, low_side=True, high_side=True):
    """Thresholds at the weights where a wrong comparison shows at the most sites."""
    planes = model.Frame(frame.samples, frame.cfa, frame.eps_green, frame.eps_chroma,
                         Blend(True)).run()
    low, high = 0x0000, 0xFFFF
    if low_side:
        low = 512 * max(range(1, 64), key=lambda weight: visible_at(frame, planes, weight, 0))
    if high_side:
        high = 512 * max(range(65, 128), key=lambda weight: visible_at(frame, planes, weight, 128))
    return low, high


def expect_visible(frame, planes, weight, choice, what):
    count = visible_at(frame, planes, weight, choice)
    print(f"  {what}: {count} sites at w = {weight}")
    if count == 0:
        raise AssertionError(f"{what} changes no pixel")


def report_blend(frames):
    for frame in frames:
        if frame.blend is not None and frame.blend.enable:
            summary = blend_summary(frame)
            print("  " + ", ".join(f"{name} {value}" for name, value in summary.items()))


def scene(width, height, seed, cfa):
    red, green, blue = natural_scene(max(width, 16), max(height, 8), seed)
    return mosaic(red[:height, :width], green[:height, :width], blue[:height, :width], cfa)


def final_flat():
    shape = (8, 16)
    colour = mosaic(np.full(shape, 3000), np.full(shape, 1500), np.full(shape, 500), 1)
    frames = [model.Frame(np.full(shape, 2048, dtype=np.int64), cfa=0, blend=Blend(True)),
              model.Frame(colour, cfa=1, blend=Blend(True, 0x4000, 0xC000)),
              model.Frame(np.zeros(shape, dtype=np.int64), cfa=2, eps_green=0, eps_chroma=0,
                          blend=Blend(True, 0x8000, 0x8000))]
    for frame in frames:
        if blend_summary(frame)["S = 0"] != frame.width * frame.height // 2:
            raise AssertionError("a flat frame has a gradient sum above 0")
    report_blend(frames)
    return frames


def step_scene(width, height, kind):
    y, x = np.indices((height, width))
    red = np.full((height, width), 2600)
    green = np.full((height, width), 2200)
    blue = np.full((height, width), 1800)
    if kind == "vertical":
        region = (x >= width // 2 - 1) | (x == 5)
    else:
        region = (y >= height // 2 + 1) | (y == 3)
    for plane, level in ((red, 500), (green, 900), (blue, 300)):
        plane[region] = level
    return red, green, blue


def final_edges():
    settings = ((0, "vertical", 0x0000, 0xFFFF), (1, "horizontal", 0x2000, 0xE000),
                (2, "vertical", 0x8000, 0x8000), (3, "horizontal", 0x6000, 0xA000))
    frames = [model.Frame(mosaic(*step_scene(24, 12, kind), cfa), cfa=cfa, blend=Blend(True, low, high))
              for cfa, kind, low, high in settings]
    report_blend(frames)
    for frame, (_, kind, _, _) in zip(frames, settings):
        summary = blend_summary(frame)
        flatter = "Ev" if kind == "vertical" else "Eh"
        if summary["w"] != ((0, 64) if kind == "vertical" else (64, 128)):
            raise AssertionError(f"{kind} edge gives weights {summary['w']}")
        if frame.blend.low == 0x8000 and summary[flatter] == 0:
            raise AssertionError(f"{kind} edge at one half selects no {flatter}")
    return frames


def final_extremes():
    stripes = np.tile(np.array([0, 0, 4095, 4095]), 4)
    columns = np.tile(stripes, (12, 1))
    rows = np.tile(stripes[:12, None], (1, 16))
    binary = np.random.default_rng(81).integers(0, 2, (12, 16)) * 4095
    y, x = np.indices((12, 16))
    blocks = ((x // 2 + y // 2) % 2) * 4095
    s = ripple_pattern(32, 16)
    level = 2048
    frames = [model.Frame(columns, cfa=0, eps_green=0, eps_chroma=0, blend=Blend(True)),
              model.Frame(rows, cfa=1, blend=Blend(True, 0x8000, 0x8000)),
              model.Frame(blocks, cfa=0, eps_chroma=0, blend=Blend(True, 0x8000, 0x8000)),
              model.Frame(binary, cfa=2, eps_green=0, eps_chroma=65535, blend=Blend(True, 0x2000, 0xE000)),
              model.Frame(mosaic(level + s, level - 8 * s, level + s, 3), cfa=3, eps_green=0, eps_chroma=0,
                          blend=Blend(True))]
    report_blend(frames)
    largest = {"DH": 0, "DV": 0, "S": 0, "Eh-Ev": 0, "w": set()}
    for frame in frames:
        planes = frame.run()
        chosen = ~colour_sites_of(frame).green
        largest["DH"] = max(largest["DH"], int(planes["DH"].max()))
        largest["DV"] = max(largest["DV"], int(planes["DV"].max()))
        largest["S"] = max(largest["S"], int((planes["DH"] + planes["DV"]).max()))
        difference = np.abs(planes["gf_h_G"] - planes["gf_v_G"])[chosen]
        largest["Eh-Ev"] = max(largest["Eh-Ev"], int(difference.max()))
        largest["w"] |= set(np.unique(planes["w"][chosen]).tolist()) & {0, 128}
    print(f"  largest DH {largest['DH']}, DV {largest['DV']}, S {largest['S']}, "
          f"|Eh-Ev| {largest['Eh-Ev']}, w reaches {sorted(largest['w'])}")
    if ((largest["DH"], largest["DV"], largest["S"], largest["Eh-Ev"]) != (61_425, 61_425, 122_850, 4095)
            or largest["w"] != {0, 128}):
        raise AssertionError("the extreme frames miss a limit of the gradient sums, the estimates or the weight")
    limits = coefficient_limits(frames)
    if not all(-16384 in limits[unit] for unit in ("gf_h", "gf_v")):
        raise AssertionError("a of a green unit stays off its lower clamp")
    return frames


def final_zero_sum():
    # flat colour on the left, so that the windows there see no gradient while the
    # guided filters still reach the edges on the right
    height, width = 12, 24
    red, green, blue = natural_scene(width, height, 82)
    y, x = np.indices((height, width))
    flat = x < 12
    red = np.where(flat, 3100, red)
    green = np.where(flat, 1700, green + 600 * ((x // 3) % 2))
    blue = np.where(flat, 400, blue)
    frames = [model.Frame(mosaic(red, green, blue, 0), cfa=0, eps_green=0, blend=Blend(True)),
              model.Frame(mosaic(red, green, blue, 3), cfa=3, blend=Blend(True, 0x8000, 0x8000))]
    report_blend(frames)
    for frame in frames:
        planes = frame.run()
        chosen = ~colour_sites_of(frame).green & (planes["DH"] + planes["DV"] == 0)
        differ = int(np.sum(planes["gf_h_G"][chosen] != planes["gf_v_G"][chosen]))
        print(f"  S = 0 with Eh != Ev at {differ} sites")
        if differ == 0:
            raise AssertionError("no site with S = 0 shows the weight of one half")
    return frames


def final_thresholds():
    frames = []
    for number, (cfa, low_side, high_side) in enumerate(((0, True, False), (1, False, True),
                                                         (2, True, True))):
        frame = model.Frame(scene(24, 12, 83 + number, cfa), cfa=cfa)
        low, high = equality_thresholds(frame, low_side, high_side)
        frame.blend = Blend(True, low, high)
        planes = frame.run()
        if low_side:
            expect_visible(frame, planes, low // 512, 0, f"low {low:#06x} at equality")
        if high_side:
            expect_visible(frame, planes, high // 512, 128, f"high {high:#06x} at equality")
        frames.append(frame)

    # each threshold at its legal limit
    frames.append(model.Frame(scene(24, 12, 86, 3), cfa=3, blend=Blend(True, 0x8000, 0xFFFF)))
    frames.append(model.Frame(scene(24, 12, 87, 0), cfa=0, blend=Blend(True, 0x0000, 0x8000)))
    report_blend(frames)
    return frames


def final_half():
    frames = [model.Frame(mosaic(*colour_scene(24, 12), cfa), cfa=cfa, blend=Blend(True, 0x8000, 0x8000))
              for cfa in (0, 3)]
    frames.append(model.Frame(scene(24, 12, 88, 1), cfa=1, blend=Blend(True, 0x8000, 0x8000)))
    report_blend(frames)
    for frame in frames[:2]:
        expect_visible(frame, frame.run(), 64, 0, "the mean at w = 64 against Ev")
        expect_visible(frame, frame.run(), 64, 128, "the mean at w = 64 against Eh")
    return frames


def final_illegal():
    frames = [model.Frame(scene(16, 8, 89, 0), cfa=0, blend=Blend(True, 0x2000, 0xE000))]
    summary = blend_summary(frames[0])
    if summary["Ev"] == 0 or summary["Eh"] == 0:
        raise AssertionError("the thresholds of the illegal case select no estimate outright")
    report_blend(frames)
    return frames


def final_switch():
    # a new scene in every frame, so that a weight left from the frame before shows
    settings = (Blend(True), Blend(False), Blend(True, 0x3000, 0xD000), Blend(True, 0x8000, 0x8000))
    frames = [model.Frame(scene(24, 10, 90 + number, number), cfa=number, blend=blend)
              for number, blend in enumerate(settings)]
    report_blend(frames)
    return frames


def final_widths():
    frames = [model.Frame(scene(8, 16, 94, 1), cfa=1, eps_green=30, blend=Blend(True, 0x1000, 0xF000)),
              model.Frame(scene(256, 8, 95, 2), cfa=2, eps_chroma=200, blend=Blend(True))]
    report_blend(frames)
    return frames


def final_midframe():
    settings = ((0, 64, 64, Blend(True, 0x2800, 0xD800)), (1, 300, 20, Blend(False, 0x8000, 0x8000)),
                (2, 10, 64, Blend(True)))
    frames = [model.Frame(scene(24, 10, 96 + number, cfa), cfa=cfa, eps_green=eps_green,
                          eps_chroma=eps_chroma, blend=blend)
              for number, (cfa, eps_green, eps_chroma, blend) in enumerate(settings)]
    report_blend(frames)
    return frames


def final_reset():
    samples = scene(24, 10, 99, 1)
    frames = [model.Frame(samples, cfa=1, blend=Blend(True, 0x1800, 0xE800)),
              model.Frame(samples, cfa=1),
              model.Frame(scene(24, 10, 100, 2), cfa=2, blend=Blend(True))]
    if np.array_equal(frames[0].run()["G"], frames[1].run()["G"]):
        raise AssertionError("the blended frame and its base twin give the same green")
    report_blend(frames)
    return frames


CASES = {
    "workload": workload,
    "zoneplate": zoneplate,
    "edges": edges,
    "flat": flat,
    "noise": noise,
    "extremes": extremes,
    "colour": colour,
    "sequence": sequence,
    "stalls": stalls,
    "errors": errors,
    "reset": reset,
    "final/flat": final_flat,
    "final/edges": final_edges,
    "final/extremes": final_extremes,
    "final/zero_sum": final_zero_sum,
    "final/thresholds": final_thresholds,
    "final/half": final_half,
    "final/illegal": final_illegal,
    "final/switch": final_switch,
    "final/widths": final_widths,
    "final/midframe": final_midframe,
    "final/reset": final_reset,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected output.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="output folder")
    arguments = parser.parse_args()

    for name in arguments.names or CASES:
        print(name)
        frames = CASES[name]()
        results = [frame.run() for frame in frames]
        (arguments.out / name).parent.mkdir(parents=True, exist_ok=True)
        model.write_case(arguments.out / f"{name}.hex", frames)
        model.write_expect(arguments.out / f"{name}.expect.hex", results)
        for frame in frames:
            print(f"  {frame.width} x {frame.height}, CFA {frame.cfa}, "
                  f"eps {frame.eps_green}/{frame.eps_chroma}{model.blend_text(frame.blend)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
