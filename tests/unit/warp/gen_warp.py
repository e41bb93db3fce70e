#!/usr/bin/env python3
"""Writes the vectors of the warp-cluster and CORDIC unit benches into a folder."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import warp_ref  # noqa: E402

U_BOUND = 256
V_BOUND = 32


def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def make_frame(rng, width, height, threshold, motion):
    taps = [[[[rng.randrange(4096) for _ in range(width)] for _ in range(height)]
             for _ in range(2)] for _ in range(4)]
    columns, rows = width // 4, height // 4
    grid = []
    for k in range(3):
        plane = []
        phase = rng.random() * 6.28
        for gy in range(rows):
            line = []
            for gx in range(columns):
                if motion == "smooth":
                    u = round(60 * math.sin(0.15 * gx + 0.3 * gy + phase))
                    v = round(12 * math.cos(0.1 * gx + 0.2 * gy + phase))
                    flag = 1 if rng.random() < 0.02 else 0
                elif motion == "rough":
                    u = rng.choice([-U_BOUND, U_BOUND, rng.randint(-U_BOUND, U_BOUND)])
                    v = rng.choice([-V_BOUND, V_BOUND, rng.randint(-V_BOUND, V_BOUND)])
                    flag = 1 if rng.random() < 0.1 else 0
                else:
                    u, v, flag = 0, 0, 0
                line.append((u, v, flag))
            plane.append(line)
        grid.append(plane)
    return {"width": width, "height": height, "threshold": threshold, "taps": taps, "grid": grid}


SCENARIOS = {
    "smooth": [(160, 32, 16, "smooth"), (80, 48, 40, "smooth"), (120, 32, 8, "smooth")],
    "rough": [(80, 32, 20, "rough"), (160, 32, 0, "rough")],
    "still": [(80, 32, 16, "still"), (80, 32, 255, "still")],
}


def write_scenario(folder, name, seed):
    rng = random.Random(seed)
    frames = [make_frame(rng, *entry) for entry in SCENARIOS[name]]
    os.makedirs(folder, exist_ok=True)

    write_hex(os.path.join(folder, "frames.hex"), 8,
              [f["width"] | f["height"] << 10 | f["threshold"] << 19 for f in frames])

    pixels = []
    points = []
    beats = []
    for frame in frames:
        width, height = frame["width"], frame["height"]
        for y in range(height):
            for x in range(width):
                word = 0
                for s in range(4):
                    word |= frame["taps"][s][0][y][x] << (24 * s)
                    word |= frame["taps"][s][1][y][x] << (24 * s + 12)
                pixels.append(word)
        for gy in range(height // 4):
            for gx in range(width // 4):
                word = 0
                for k in range(3):
                    u, v, flag = frame["grid"][k][gy][gx]
                    word |= ((u & 0x3FF) | (v & 0x7F) << 10 | flag << 17) << (18 * k)
                points.append(word)
        beats.extend(sof << 64 | data for sof, data in warp_ref.frame_beats(frame))

    write_hex(os.path.join(folder, "pixels.hex"), 24, pixels)
    write_hex(os.path.join(folder, "points.hex"), 14, points)
    write_hex(os.path.join(folder, "expected.hex"), 17, beats)


def write_cordic(folder, seed, count):
    rng = random.Random(seed)
    corners = [-4095, -4094, -1, 0, 1, 4094, 4095]
    pairs = [(i, q) for i in corners for q in corners]
    while len(pairs) < count:
        pairs.append((rng.randint(-4095, 4095), rng.randint(-4095, 4095)))
    lines = []
    for index in range(0, len(pairs) - 1, 2):
        (i1, q1), (i2, q2) = pairs[index], pairs[index + 1]
        p1, a1 = warp_ref.cordic(i1, q1)
        p2, a2 = warp_ref.cordic(i2, q2)
        stimulus = (i1 & 0x1FFF) | (q1 & 0x1FFF) << 13 | (i2 & 0x1FFF) << 26 | (q2 & 0x1FFF) << 39
        result = p1 | a1 << 16 | p2 << 32 | a2 << 48
        lines.append(stimulus << 64 | result)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "cordic.hex"), 30, lines)


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    for index, name in enumerate(SCENARIOS):
        write_scenario(os.path.join(out, name), name, seed * 100 + index)
    write_cordic(os.path.join(out, "cordic"), seed, 4000)


if __name__ == "__main__":
    main()
