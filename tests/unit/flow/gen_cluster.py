import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_ref  # noqa: E402


def scene(rng, width, height, shifts):
    """Four subframes of a textured scene, subframe s shifted by shifts[s] pixels (x, y)."""
    waves = [(rng.uniform(0.05, 0.5), rng.uniform(0.05, 0.5), rng.uniform(0, 6.3), rng.uniform(300, 900))
             for _ in range(5)]
    spots = [(rng.uniform(0, width), rng.uniform(0, height), rng.uniform(2, 6), rng.uniform(-1500, 1500))
             for _ in range(width * height // 300)]

    def texture(x, y):
        value = 3000.0
        for fx, fy, phase, amplitude in waves:
            value += amplitude * math.sin(fx * x + fy * y + phase)
        for sx, sy, radius, amplitude in spots:
            value += amplitude * math.exp(-((x - sx) ** 2 + (y - sy) ** 2) / (radius * radius))
        return value

    pixels = []
    for y in range(height):
        for x in range(width):
            beat = 0
            for s in range(4):
                dx, dy = shifts[s]
                a = flow_ref.clamp(int(texture(x + dx, y + dy)) + rng.randrange(-20, 21), 0, 8190)
                tap_a = flow_ref.clamp(a * rng.randrange(30, 70) // 100, 0, 4095)
                tap_b = flow_ref.clamp(a - tap_a, 0, 4095)
                beat |= ((tap_b << 12) | tap_a) << (24 * s)
            pixels.append(beat)
    return pixels


def amplitudes(pixels, width, height, s):
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            word = pixels[y * width + x] >> (24 * s)
            row.append((word & 0xFFF) + ((word >> 12) & 0xFFF))
        image.append(row)
    return image


def point_bits(u, v, flag):
    return (u & 0x3FF) | ((v & 0x7F) << 10) | (flag << 17)


def main(folder, seed, sizes):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    frames = []
    expected = ([], [], [])
    for index, (width, height) in enumerate(sizes):
        shifts = [(rng.uniform(-3, 3), rng.uniform(-1.5, 1.5)) for _ in range(4)]
        shifts[1] = (0.0, 0.0)
        if index == 1:
            shifts[0] = (14.0, 1.5)
            shifts[3] = (-20.0, -2.5)
        pixels = scene(rng, width, height, shifts)
        frames.append((width, height, pixels))
        levels = [flow_ref.pyramid(amplitudes(pixels, width, height, s)) for s in range(4)]
        flows = flow_ref.estimate(levels)
        for level in range(3):
            rows = len(flows[level][0])
            last = rows if level == 0 else rows - 1
            for gy in range(last):
                for k in range(3):
                    for u, v, flag in flows[level][k][gy]:
                        expected[level].append(point_bits(u, v, flag))
        weak = sum(f for row in flows[0][0] for _, _, f in row)
        print(f"frame {index}: {width} x {height}, level-0 flags (k=0) {weak}")

    # FLOW_CORRUPT=1 flips one expected bit of a level-0 point, so the bench must fail
    if os.environ.get("FLOW_CORRUPT") == "1":
        expected[0][len(expected[0]) // 2] ^= 1

    with open(os.path.join(folder, "frames.hex"), "w") as handle:
        handle.write(f"{len(frames):024x}\n")
        for width, height, pixels in frames:
            handle.write(f"{(width << 16) | height:024x}\n")
            for beat in pixels:
                handle.write(f"{beat:024x}\n")
    for level in range(3):
        with open(os.path.join(folder, f"g{level}.hex"), "w") as handle:
            handle.write(f"{len(expected[level]):05x}\n")
            for bits in expected[level]:
                handle.write(f"{bits:05x}\n")


if __name__ == "__main__":
    folder = sys.argv[1]
    seed = int(sys.argv[2])
    sizes = [tuple(int(v) for v in item.split("x")) for item in sys.argv[3:]]
    main(folder, seed, sizes)
