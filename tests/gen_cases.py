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
    return [model.Frame(mosaic(*first, 1), cfa=1, eps_green=100, eps_chroma=20),
            model.Frame(mosaic(*second, 0), cfa=0, eps_green=64, eps_chroma=64)]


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
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected output.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="output folder")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        print(name)
        frames = CASES[name]()
        results = [frame.run() for frame in frames]
        model.write_case(arguments.out / f"{name}.hex", frames)
        model.write_expect(arguments.out / f"{name}.expect.hex", results)
        for frame in frames:
            print(f"  {frame.width} x {frame.height}, CFA {frame.cfa}, "
                  f"eps {frame.eps_green}/{frame.eps_chroma}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
