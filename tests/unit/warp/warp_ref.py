"""Tap warper and demodulator arithmetic, written from the specification for the unit benches."""

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def clamp(value, low, high):
    return min(max(value, low), high)


def cordic(i_value, q_value):
    """Phase and amplitude of one frequency, with the range check on x and y."""
    if i_value < 0:
        x, y, z = -8 * i_value, -8 * q_value, 32768
    else:
        x, y, z = 8 * i_value, 8 * q_value, 0
    for step in range(14):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        assert abs(x) < 2 ** 17 and abs(y) < 2 ** 17
    phase = z % 65536
    amplitude = (x * 4975 + 32768) >> 16
    assert 0 <= amplitude < 2 ** 15
    return phase, amplitude


def pixel_flow(grid, width, height, k, x, y):
    """Quarter-weight flow of moving subframe k at output pixel (x, y).

    grid[k][gy][gx] = (u, v, flag). Returns (fu, fv, flag of the points with weight).
    """
    columns = width // 4
    rows = height // 4
    gx, wx, gy, wy = x >> 2, x & 3, y >> 2, y & 3
    corners = [
        ((4 - wx) * (4 - wy), gx, gy),
        (wx * (4 - wy), gx + 1, gy),
        ((4 - wx) * wy, gx, gy + 1),
        (wx * wy, gx + 1, gy + 1),
    ]
    sum_u = 0
    sum_v = 0
    flag = 0
    for weight, cx, cy in corners:
        u, v, point_flag = grid[k][clamp(cy, 0, rows - 1)][clamp(cx, 0, columns - 1)]
        sum_u += weight * u
        sum_v += weight * v
        if weight != 0:
            flag |= point_flag
    return (sum_u + 8) >> 4, (sum_v + 8) >> 4, flag


def resample(taps, width, height, x, y, fu, fv):
    """Bilinear resample of one 12-bit tap plane taps[y][x] at (x + fu/16, y + fv/16)."""
    xs = 16 * x + fu
    ys = 16 * y + fv
    x0, ax, y0, ay = xs >> 4, xs & 15, ys >> 4, ys & 15

    def tap(column, row):
        return taps[clamp(row, 0, height - 1)][clamp(column, 0, width - 1)]

    h0 = (16 - ax) * tap(x0, y0) + ax * tap(x0 + 1, y0)
    h1 = (16 - ax) * tap(x0, y0 + 1) + ax * tap(x0 + 1, y0 + 1)
    return ((16 - ay) * h0 + ay * h1 + 128) >> 8


MOVING = [0, 2, 3]   # subframe of moving index k


def frame_beats(frame):
    """Output beats (sof, data) of one frame.

    frame: dict with width, height, threshold, taps[s][tap][y][x] (tap 0 = A, 1 = B),
    grid[k][gy][gx] = (u, v, flag).
    """
    width, height = frame["width"], frame["height"]
    taps, grid, threshold = frame["taps"], frame["grid"], frame["threshold"]
    beats = []
    for y in range(height):
        for x in range(width):
            warped = [[taps[s][t][y][x] for t in range(2)] for s in range(4)]
            motion = [0, 0]
            for k, s in enumerate(MOVING):
                fu, fv, flag = pixel_flow(grid, width, height, k, x, y)
                for t in range(2):
                    warped[s][t] = resample(taps[s][t], width, height, x, y, fu, fv)
                if abs(fu) + abs(fv) > threshold or flag:
                    motion[0 if k == 0 else 1] = 1
            i1 = warped[0][0] - warped[0][1]
            q1 = warped[1][0] - warped[1][1]
            i2 = warped[2][0] - warped[2][1]
            q2 = warped[3][0] - warped[3][1]
            phase1, amplitude1 = cordic(i1, q1)
            phase2, amplitude2 = cordic(i2, q2)
            data = (phase1 | amplitude1 << 16 | motion[0] << 31
                    | phase2 << 32 | amplitude2 << 48 | motion[1] << 63)
            beats.append((1 if x == 0 and y == 0 else 0, data))
    return beats
