import math
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kmc_model as model  # noqa: E402
import scene  # noqa: E402


# CORDIC
def check_cordic(wrong=False):
    # Worked by hand step by step: x ends at 6592 and z at 9671 (atan2 gives 9672.3).
    i_value = 301 if wrong else 300
    phase, amplitude = model.cordic(i_value, 400)
    assert int(phase) == 9671, f"phase {int(phase)}"
    assert int(amplitude) == 500, f"amplitude {int(amplitude)}"


def check_cordic_accuracy(wrong=False):
    # The factor 4975 rounds up the exact 4974.61, so at full scale the amplitude reads
    # up to 1.6 counts long. Phase is held to 10 counts from a length of 512 on.
    random_state = np.random.RandomState(11)
    i_value = random_state.randint(-4095, 4096, 20000)
    q_value = random_state.randint(-4095, 4096, 20000)
    phase, amplitude = model.cordic(i_value, q_value)
    if wrong:
        phase = phase + 16 * (i_value == i_value.max())
    length = np.hypot(i_value, q_value)
    angle = np.mod(np.arctan2(q_value, i_value) / (2 * math.pi) * 65536, 65536)
    angle_error = np.abs((phase - angle + 32768) % 65536 - 32768)[length >= 512]
    amplitude_error = amplitude - length
    assert np.all((amplitude_error >= -1.0) & (amplitude_error <= 1.6)), \
        f"amplitude error {amplitude_error.min():.2f} to {amplitude_error.max():.2f}"
    assert np.all(angle_error <= 10), f"phase error {angle_error.max():.1f}"


# PYRAMID
def check_pyramid_mean(wrong=False):
    blocks = [
        ([[1, 2], [3, 4]], 3),             # 10 + 2 >> 2
        ([[0, 0], [0, 2]], 1),             # half rounds up
        ([[0, 0], [0, 1]], 0),
        ([[8191, 8191], [8191, 8190]], 8191),
    ]
    if wrong:
        blocks[0] = ([[5, 2], [3, 4]], 3)
    for block, mean in blocks:
        result = model.half_level(np.array(block, dtype=np.int64))
        assert result.shape == (1, 1)
        assert int(result[0, 0]) == mean, f"{block} gave {int(result[0, 0])}, expected {mean}"


# LUCAS-KANADE SOLVE
def bowl(shift_x, shift_y, size=20, centre=8):
    # R = 1000 + 4((x - 8)^2 + (y - 8)^2) gives Gx = i and Gy = j exactly around (8, 8).
    y, x = np.mgrid[0:size, 0:size]
    return 1000 + 4 * ((x - shift_x - centre) ** 2 + (y - shift_y - centre) ** 2)


def bowl_flow(shift_x, shift_y, level):
    images = np.stack([bowl(shift_x, shift_y), bowl(0, 0), bowl(shift_x, shift_y),
                       bowl(shift_x, shift_y)]).astype(np.int64)
    zeros = np.zeros((3, 5, 5), dtype=np.int64)
    return model.estimate_level(images, level, zeros, zeros)


def check_solve(wrong=False):
    # Hxx = Hyy = 50, Hxy = 0, det = 2500, e = 0, r = 6710. A one-pixel shift gives
    # bx = -400, nx = -20000, ddx = (-20000 * 6710 + 2^22) >>> 23 = -16, then E = 0.
    flow = bowl_flow(2 if wrong else 1, 0, level=0)
    assert int(flow.weak[2, 2]) == 0
    assert [int(flow.u[0, 2, 2]), int(flow.v[0, 2, 2])] == [16, 0], \
        f"(u, v) = ({int(flow.u[0, 2, 2])}, {int(flow.v[0, 2, 2])})"
    assert not flow.flag[0, 2, 2]

    flow = bowl_flow(1, 1, level=0)
    assert [int(flow.u[1, 2, 2]), int(flow.v[1, 2, 2])] == [16, 16]


def check_clamp(wrong=False):
    # Level 2, five pixels across: bx = -2000, ddx = -80, so u = clampu(80) = 64 and
    # every later iteration sees a one-pixel residual that the clamp holds at 64.
    assert int(model.clamp_u(300, 0)) == 256
    assert int(model.clamp_u(-300, 0)) == -256
    assert int(model.clamp_v(40, 0)) == 32
    assert int(model.clamp_v(-9, 2)) == -8
    assert int(model.clamp_u(64 if wrong else 200, 1)) == 128

    flow = bowl_flow(5, 0, level=2)
    assert [int(flow.u[2, 2, 2]), int(flow.v[2, 2, 2])] == [64, 0]
    assert flow.flag[2, 2, 2]


def check_weak(wrong=False):
    images = np.full((4, 20, 20), 3000, dtype=np.int64)
    if wrong:
        images[1] = bowl(0, 0)
    start = np.full((3, 5, 5), 7, dtype=np.int64)
    flow = model.estimate_level(images, 0, start, -start)
    assert np.all(flow.weak)
    assert np.all(flow.flag)
    assert np.all(flow.u == 7) and np.all(flow.v == -7)


# START FLOW
def check_start_flow(wrong=False):
    coarse_u = np.arange(3 * 4 * 5, dtype=np.int64).reshape(3, 4, 5) - 30
    coarse_v = -coarse_u // 4
    coarse_u[1, 2, 3] = 128
    coarse_v[2, 1, 4] = -16
    if wrong:
        coarse_u = np.roll(coarse_u, 1, axis=1)
    u, v = model.start_flow(coarse_u, coarse_v, 0, columns=10, rows=8)

    assert np.all(u[:, 0:2] == 0) and np.all(v[:, 0:2] == 0)     # cy < 0
    assert int(u[0, 2, 0]) == -60                                 # (0, 2) takes (0, 0)
    assert int(u[1, 5, 9]) == -2                                  # (9, 5) takes (4, 1)
    assert int(u[1, 6, 6]) == 256 and int(u[1, 7, 7]) == 256      # both take (3, 2), 2 x 128
    assert int(v[2, 5, 9]) == -32 and int(v[2, 4, 8]) == -32      # both take (4, 1), 2 x -16
    assert int(v[0, 3, 2]) == 14                                  # (2, 3) takes (1, 0), v = 7

    # A coarse grid narrower than half the fine one is read at its last column.
    u, v = model.start_flow(coarse_u[:, :, :2], coarse_v[:, :, :2], 0, columns=5, rows=8)
    assert int(u[0, 4, 4]) == 2 * int(coarse_u[0, 1, 1])


# FRAME RULES
def pixel_stream(count, value):
    return [(0, 0, value + index) for index in range(count)]


def check_frame_rules(wrong=False):
    beats = pixel_stream(3, 1)                                             # dropped, no frame open
    beats.append((1, 0, model.encode_config(100, 32, 0)))                 # invalid width
    beats.append((1, 1, model.encode_config(640, 480, 0)))
    beats.append((1, 0, model.encode_config(80, 32, 5, reserved=0x155)))  # last valid counts

    first = pixel_stream(80 * 32, 0x123456)
    first[0] = (0, 1, first[0][2])
    first[100] = (0, 1, first[100][2])                                     # in_sof ignored
    if not wrong:
        first.insert(1000, (1, 0, model.encode_config(120, 48, 9)))      # applies next frame
    beats += first
    beats += pixel_stream(5, 7)                                            # dropped between frames

    second = pixel_stream(120 * 48, 0x654321)
    second[0] = (0, 1, second[0][2])
    beats += second

    result = model.run_model(beats)
    configs = [frame.config for frame in result.frames]
    assert configs == [model.Config(80, 32, 5), model.Config(120, 48, 9)], configs
    assert len(result.outputs) == 80 * 32 + 120 * 48
    sof_positions = [index for index, (sof, _) in enumerate(result.outputs) if sof]
    assert sof_positions == [0, 80 * 32]
    assert result.open_frame is None
    assert result.log.pixels_dropped == 8
    assert result.log.sof_ignored == 1
    assert result.log.packets_invalid == 1


# SCALAR TRANSCRIPTION
def clamped(image, x, y):
    height = len(image)
    width = len(image[0])
    return image[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]


def scalar_point(reference, moving, X, Y, u, v, level):
    T = {}
    Gx = {}
    Gy = {}
    for j in range(-2, 3):
        for i in range(-2, 3):
            T[i, j] = clamped(reference, X + i, Y + j)
            Gx[i, j] = (clamped(reference, X + i + 1, Y + j) - clamped(reference, X + i - 1, Y + j)) >> 4
            Gy[i, j] = (clamped(reference, X + i, Y + j + 1) - clamped(reference, X + i, Y + j - 1)) >> 4
    Hxx = sum(Gx[p] * Gx[p] for p in T)
    Hxy = sum(Gx[p] * Gy[p] for p in T)
    Hyy = sum(Gy[p] * Gy[p] for p in T)
    n = max(0, max(Hxx, Hyy).bit_length() - 11)
    hxx, hyy, hxy = Hxx >> n, Hyy >> n, Hxy >> n
    det = hxx * hyy - hxy * hxy
    weak = det < 16
    if not weak:
        e = det.bit_length() - 12
        m = det >> e if e >= 0 else det << -e
        r = (1 << 24) // m

    def sat(value, bits):
        return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)

    U, V = model.U_BOUND[level], model.V_BOUND[level]
    for _ in range(3):
        fx, fy, du, dv = u & 15, v & 15, u >> 4, v >> 4
        bx = by = 0
        for (i, j) in T:
            x0, y0 = X + i + du, Y + j + dv
            h0 = (16 - fx) * clamped(moving, x0, y0) + fx * clamped(moving, x0 + 1, y0)
            h1 = (16 - fx) * clamped(moving, x0, y0 + 1) + fx * clamped(moving, x0 + 1, y0 + 1)
            E = (((16 - fy) * h0 + fy * h1 + 128) >> 8) - T[i, j]
            bx += Gx[i, j] * E
            by += Gy[i, j] * E
        if weak:
            continue
        bxr, byr = sat(bx >> n, 18), sat(by >> n, 18)
        nx = hyy * bxr - hxy * byr
        ny = hxx * byr - hxy * bxr
        s = 23 + e
        ddx = sat((nx * r + (1 << (s - 1))) >> s, 11)
        ddy = sat((ny * r + (1 << (s - 1))) >> s, 11)
        u = min(max(u - ddx, -U), U)
        v = min(max(v - ddy, -V), V)
    flag = weak or abs(u) == U or abs(v) == V
    return u, v, flag


def check_scalar_points(wrong=False):
    # The vectorised model against a line-by-line transcription, on random points of a
    # moving scene at every level, including border points.
    width, height = 120, 48

    def velocity(x, y):
        return 2.5 + 0.02 * x, 0.6 + 0.0 * y

    taps = scene.Scene(seed=5, velocity=velocity).capture(width, height)
    pyramid = model.build_pyramid(taps)
    flows = model.estimate_flow(pyramid, width, height)
    random_state = np.random.RandomState(3)
    for level in range(3):
        flow = flows[level]
        images = [row.tolist() for row in pyramid[level]]
        rows, columns = flow.u.shape[1:]
        points = [(0, 0), (columns - 1, rows - 1)]
        points += [(random_state.randint(columns), random_state.randint(rows)) for _ in range(6)]
        for gx, gy in points:
            for k, s in enumerate(model.MOVING):
                expected = scalar_point(images[1], images[s], 4 * gx, 4 * gy,
                                        int(flow.start_u[k, gy, gx]), int(flow.start_v[k, gy, gx]), level)
                read_x = gx + 1 if wrong and gx + 1 < columns else gx
                got = (int(flow.u[k, gy, read_x]), int(flow.v[k, gy, read_x]), bool(flow.flag[k, gy, read_x]))
                assert got == expected, f"level {level} k {k} point ({gx}, {gy}): {got} != {expected}"


def check_scalar_pixels(wrong=False):
    # Warper and demodulator at a few pixels against the written rules.
    width, height = 80, 32

    def velocity(x, y):
        return -1.5 + 0.0 * x, 0.8 + 0.0 * y

    taps = scene.Scene(seed=6, velocity=velocity).capture(width, height)
    threshold = 20
    pyramid = model.build_pyramid(taps)
    flows = model.estimate_flow(pyramid, width, height)
    warp = model.warp_taps(taps, flows[0], threshold)
    words = model.demodulate(warp.taps, warp.moving)
    level0 = flows[0]
    columns, rows = model.grid_size(width, height, 0)

    for x, y in [(0, 0), (79, 31), (37, 13), (41, 2), (5, 30)]:
        moving = []
        warped = {1: (int(taps[1, 0, y, x]), int(taps[1, 1, y, x]))}
        for k, s in enumerate(model.MOVING):
            gx, wx, gy, wy = x >> 2, x & 3, y >> 2, y & 3
            sums = [0, 0]
            flagged = False
            for step_x, step_y, weight in ((0, 0, (4 - wx) * (4 - wy)), (1, 0, wx * (4 - wy)),
                                           (0, 1, (4 - wx) * wy), (1, 1, wx * wy)):
                cx = min(gx + step_x, columns - 1)
                cy = min(gy + step_y, rows - 1)
                sums[0] += weight * int(level0.u[k, cy, cx])
                sums[1] += weight * int(level0.v[k, cy, cx])
                flagged |= weight != 0 and bool(level0.flag[k, cy, cx])
            fu, fv = (sums[0] + 8) >> 4, (sums[1] + 8) >> 4
            moving.append(flagged or abs(fu) + abs(fv) > threshold)
            xs, ys = 16 * x + fu, 16 * y + fv
            x0, ax, y0, ay = xs >> 4, xs & 15, ys >> 4, ys & 15
            pair = []
            for tap in range(2):
                image = taps[s, tap].tolist()
                h0 = (16 - ax) * clamped(image, x0, y0) + ax * clamped(image, x0 + 1, y0)
                h1 = (16 - ax) * clamped(image, x0, y0 + 1) + ax * clamped(image, x0 + 1, y0 + 1)
                pair.append(((16 - ay) * h0 + ay * h1 + 128) >> 8)
            warped[s] = tuple(pair)
        phase_1, amplitude_1 = (int(value) for value in model.cordic(warped[0][0] - warped[0][1],
                                                                     warped[1][0] - warped[1][1]))
        phase_2, amplitude_2 = (int(value) for value in model.cordic(warped[2][0] - warped[2][1],
                                                                     warped[3][0] - warped[3][1]))
        expected = (phase_1 | amplitude_1 << 16 | int(moving[0]) << 31
                    | (phase_2 | amplitude_2 << 16 | int(moving[1] or moving[2]) << 31) << 32)
        read_x = x - 1 if wrong and x > 0 else x
        got = int(words[y, read_x])
        assert got == expected, f"pixel ({x}, {y}): {got:016x} != {expected:016x}"


CHECKS = [
    check_cordic,
    check_cordic_accuracy,
    check_pyramid_mean,
    check_solve,
    check_clamp,
    check_weak,
    check_start_flow,
    check_frame_rules,
    check_scalar_points,
    check_scalar_pixels,
]


def test_cordic():
    check_cordic()


def test_cordic_accuracy():
    check_cordic_accuracy()


def test_pyramid_mean():
    check_pyramid_mean()


def test_solve():
    check_solve()


def test_clamp():
    check_clamp()


def test_weak():
    check_weak()


def test_start_flow():
    check_start_flow()


def test_frame_rules():
    check_frame_rules()


def test_scalar_points():
    check_scalar_points()


def test_scalar_pixels():
    check_scalar_pixels()


def main(arguments):
    # With --wrong every check gets its deliberately wrong input and must fail.
    wrong = "--wrong" in arguments
    failures = 0
    for check in CHECKS:
        try:
            check(wrong=wrong)
        except AssertionError as error:
            outcome = f"FAIL ({error})"
            failures += not wrong
        else:
            outcome = "pass"
            failures += wrong
        print(f"{check.__name__:24} {outcome}")
    if wrong:
        print("every check failed on its wrong input" if failures == 0 else f"{failures} checks did not fail")
    else:
        print("all checks pass" if failures == 0 else f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
