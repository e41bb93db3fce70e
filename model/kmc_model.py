from dataclasses import dataclass, field

import numpy as np

# CONSTANTS
DEFAULT_WIDTH = 640
DEFAULT_HEIGHT = 480
DEFAULT_THRESHOLD = 16

LEVELS = 3
ITERATIONS = 3
U_BOUND = (256, 128, 64)
V_BOUND = (32, 16, 8)

REFERENCE = 1
MOVING = (0, 2, 3)  # subframe of moving index k

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_GAIN_FACTOR = 4975

WINDOW = np.arange(-2, 3)
WINDOW_I = WINDOW[None, :]  # column offset i, last axis
WINDOW_J = WINDOW[:, None]  # row offset j, second last axis


# CONFIGURATION AND FRAMES
@dataclass(frozen=True)
class Config:
    width: int = DEFAULT_WIDTH
    height: int = DEFAULT_HEIGHT
    threshold: int = DEFAULT_THRESHOLD


def decode_config(data):
    """Return the Config of a packet, or None when a field is invalid."""
    width = data & 0x3FF
    height = (data >> 10) & 0x1FF
    threshold = (data >> 19) & 0xFF
    if width < 80 or width > 640 or width % 40 != 0:
        return None
    if height < 32 or height > 480 or height % 16 != 0:
        return None
    return Config(width, height, threshold)


def encode_config(width, height, threshold, reserved=0):
    return (reserved << 27) | ((threshold & 0xFF) << 19) | ((height & 0x1FF) << 10) | (width & 0x3FF)


@dataclass
class InputFrame:
    config: Config
    pixels: list = field(default_factory=list)

    @property
    def complete(self):
        return len(self.pixels) == self.config.width * self.config.height


@dataclass
class FrameLog:
    packets_valid: int = 0
    packets_invalid: int = 0
    pixels_dropped: int = 0
    sof_ignored: int = 0


def split_frames(beats):
    """Apply the frame and configuration rules to input beats (config, sof, data)."""
    pending = Config()
    frames = []
    current = None
    log = FrameLog()

    for is_config, sof, data in beats:
        if is_config:
            decoded = decode_config(data)
            if decoded is None:
                log.packets_invalid += 1
            else:
                log.packets_valid += 1
                pending = decoded
            continue

        if current is None:
            if not sof:
                log.pixels_dropped += 1
                continue
            current = InputFrame(pending)
        elif sof:
            log.sof_ignored += 1

        current.pixels.append(data)
        if current.complete:
            frames.append(current)
            current = None

    return frames, current, log


def unpack_taps(pixels, width, height):
    """Taps as an array [subframe, tap (0 = A, 1 = B), y, x]."""
    low = np.array([data & 0xFFFFFFFFFFFF for data in pixels], dtype=np.int64)
    high = np.array([data >> 48 for data in pixels], dtype=np.int64)
    taps = np.zeros((4, 2, height, width), dtype=np.int64)
    for s in range(4):
        word = low if s < 2 else high
        shift = 24 * (s % 2)
        taps[s, 0] = ((word >> shift) & 0xFFF).reshape(height, width)
        taps[s, 1] = ((word >> (shift + 12)) & 0xFFF).reshape(height, width)
    return taps


# ARITHMETIC HELPERS
def read(image, x, y):
    """Clamped read P(x, y) of a 2-D image."""
    height, width = image.shape
    return image[np.clip(y, 0, height - 1), np.clip(x, 0, width - 1)]


def bit_length(value):
    value = np.asarray(value, dtype=np.int64)
    assert np.all(value >= 0)
    length = np.zeros_like(value)
    for bit in range(63):
        length += (value >> bit) > 0
    return length


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def clamp_u(u, level):
    return np.clip(u, -U_BOUND[level], U_BOUND[level])


def clamp_v(v, level):
    return np.clip(v, -V_BOUND[level], V_BOUND[level])


# PYRAMID
def amplitude(taps):
    return taps[:, 0] + taps[:, 1]


def half_level(image):
    return (image[..., 0::2, 0::2] + image[..., 0::2, 1::2]
            + image[..., 1::2, 0::2] + image[..., 1::2, 1::2] + 2) >> 2


def build_pyramid(taps):
    """Level images [subframe, y, x] for levels 0, 1 and 2."""
    pyramid = [amplitude(taps)]
    for _ in range(1, LEVELS):
        pyramid.append(half_level(pyramid[-1]))
    return pyramid


# GRID
def grid_size(width, height, level):
    """Grid columns Nl and rows Ml of a level."""
    level_width = width >> level
    level_height = height >> level
    return (level_width + 3) // 4, level_height // 4


def grid_positions(columns, rows):
    """Point coordinates X, Y shaped [gy, gx, j, i] for window maths."""
    x = 4 * np.arange(columns)[None, :, None, None]
    y = 4 * np.arange(rows)[:, None, None, None]
    return x, y


# START FLOW
def start_flow(coarse_u, coarse_v, level, columns, rows):
    """Start (u, v) [k, gy, gx] of level l < 2 from the final flow of level l + 1."""
    coarse_columns = coarse_u.shape[-1]
    gy = np.arange(rows)[:, None]
    gx = np.arange(columns)[None, :]
    cy = gy // 2 - 1
    cx = np.minimum(gx // 2, coarse_columns - 1)

    has_coarse = cy >= 0
    cy_read = np.maximum(cy, 0)
    u = np.where(has_coarse, clamp_u(2 * coarse_u[:, cy_read, cx], level), 0)
    v = np.where(has_coarse, clamp_v(2 * coarse_v[:, cy_read, cx], level), 0)
    return u, v


# REFERENCE WINDOW AND HESSIAN
@dataclass
class Hessian:
    n: np.ndarray
    hxx: np.ndarray
    hxy: np.ndarray
    hyy: np.ndarray
    det: np.ndarray
    weak: np.ndarray
    e: np.ndarray
    r: np.ndarray


def reference_window(reference, x, y):
    """T, Gx and Gy [gy, gx, j, i] around every point."""
    column = x + WINDOW_I
    row = y + WINDOW_J
    template = read(reference, column, row)
    gradient_x = (read(reference, column + 1, row) - read(reference, column - 1, row)) >> 4
    gradient_y = (read(reference, column, row + 1) - read(reference, column, row - 1)) >> 4
    return template, gradient_x, gradient_y


def reduce_hessian(Hxx, Hxy, Hyy):
    n = np.maximum(0, bit_length(np.maximum(Hxx, Hyy)) - 11)
    hxx = Hxx >> n
    hyy = Hyy >> n
    hxy = Hxy >> n
    det = hxx * hyy - hxy * hxy
    weak = det < 16

    # Weak points never use e or r, so give them a harmless determinant.
    det_used = np.where(weak, 2048, det)
    e = bit_length(det_used) - 12
    m = np.where(e >= 0, det_used >> np.maximum(e, 0), det_used << np.maximum(-e, 0))
    r = (1 << 24) // m
    return Hessian(n, hxx, hxy, hyy, det, weak, e, r)


def point_hessian(gradient_x, gradient_y):
    Hxx = (gradient_x * gradient_x).sum(axis=(-2, -1))
    Hxy = (gradient_x * gradient_y).sum(axis=(-2, -1))
    Hyy = (gradient_y * gradient_y).sum(axis=(-2, -1))
    return reduce_hessian(Hxx, Hxy, Hyy)


# ITERATION
def warp_window(image, x, y, u, v):
    """Wp [gy, gx, j, i]: bilinear read of the moving image at the window plus flow."""
    fx = (u & 15)[..., None, None]
    fy = (v & 15)[..., None, None]
    du = (u >> 4)[..., None, None]
    dv = (v >> 4)[..., None, None]

    x0 = x + WINDOW_I + du
    y0 = y + WINDOW_J + dv
    h0 = (16 - fx) * read(image, x0, y0) + fx * read(image, x0 + 1, y0)
    h1 = (16 - fx) * read(image, x0, y0 + 1) + fx * read(image, x0 + 1, y0 + 1)
    return ((16 - fy) * h0 + fy * h1 + 128) >> 8


def iterate(image, x, y, template, gradient_x, gradient_y, hessian, u, v, level):
    error = warp_window(image, x, y, u, v) - template
    bx = (gradient_x * error).sum(axis=(-2, -1))
    by = (gradient_y * error).sum(axis=(-2, -1))

    h = hessian
    bx_reduced = saturate(bx >> h.n, 18)
    by_reduced = saturate(by >> h.n, 18)
    nx = h.hyy * bx_reduced - h.hxy * by_reduced
    ny = h.hxx * by_reduced - h.hxy * bx_reduced
    s = 23 + h.e
    rounding = np.left_shift(1, s - 1)
    ddx = saturate((nx * h.r + rounding) >> s, 11)
    ddy = saturate((ny * h.r + rounding) >> s, 11)

    u_next = clamp_u(u - ddx, level)
    v_next = clamp_v(v - ddy, level)
    return np.where(h.weak, u, u_next), np.where(h.weak, v, v_next)


def final_flag(hessian, u, v, level):
    return hessian.weak | (np.abs(u) == U_BOUND[level]) | (np.abs(v) == V_BOUND[level])


# LEVEL ESTIMATE
@dataclass
class LevelFlow:
    u: np.ndarray     # [k, gy, gx], 1/16 pixel of the level
    v: np.ndarray
    flag: np.ndarray
    weak: np.ndarray  # [gy, gx]
    start_u: np.ndarray
    start_v: np.ndarray


def estimate_level(level_images, level, start_u, start_v):
    """Three iterations on every point and moving subframe of one level."""
    reference = level_images[REFERENCE]
    rows, columns = start_u.shape[1:]
    x, y = grid_positions(columns, rows)

    template, gradient_x, gradient_y = reference_window(reference, x, y)
    hessian = point_hessian(gradient_x, gradient_y)

    u_final = np.zeros((3, rows, columns), dtype=np.int64)
    v_final = np.zeros((3, rows, columns), dtype=np.int64)
    flag = np.zeros((3, rows, columns), dtype=bool)
    for k, s in enumerate(MOVING):
        u = start_u[k]
        v = start_v[k]
        for _ in range(ITERATIONS):
            u, v = iterate(level_images[s], x, y, template, gradient_x, gradient_y,
                           hessian, u, v, level)
        u_final[k] = u
        v_final[k] = v
        flag[k] = final_flag(hessian, u, v, level)

    return LevelFlow(u_final, v_final, flag, hessian.weak,
                     np.array(start_u), np.array(start_v))


def estimate_flow(pyramid, width, height):
    """Grid flows of levels 0, 1 and 2, coarse to fine."""
    flows = [None] * LEVELS
    for level in reversed(range(LEVELS)):
        columns, rows = grid_size(width, height, level)
        if level == LEVELS - 1:
            start_u = np.zeros((3, rows, columns), dtype=np.int64)
            start_v = np.zeros((3, rows, columns), dtype=np.int64)
        else:
            coarse = flows[level + 1]
            start_u, start_v = start_flow(coarse.u, coarse.v, level, columns, rows)
        flows[level] = estimate_level(pyramid[level], level, start_u, start_v)
    return flows


# TAP WARPER
def interpolate_flow(flow, k, width, height):
    """Per-pixel fu, fv [y, x] and the flag of the grid points with non-zero weight."""
    rows, columns = flow.u.shape[1:]
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    gx = x >> 2
    wx = x & 3
    gy = y >> 2
    wy = y & 3

    corners = (
        (0, 0, (4 - wx) * (4 - wy)),
        (1, 0, wx * (4 - wy)),
        (0, 1, (4 - wx) * wy),
        (1, 1, wx * wy),
    )
    sum_u = np.zeros((height, width), dtype=np.int64)
    sum_v = np.zeros((height, width), dtype=np.int64)
    grid_flag = np.zeros((height, width), dtype=bool)
    for step_x, step_y, weight in corners:
        cx = np.clip(gx + step_x, 0, columns - 1)
        cy = np.clip(gy + step_y, 0, rows - 1)
        sum_u += weight * flow.u[k][cy, cx]
        sum_v += weight * flow.v[k][cy, cx]
        grid_flag |= (weight != 0) & flow.flag[k][cy, cx]

    fu = (sum_u + 8) >> 4
    fv = (sum_v + 8) >> 4
    return fu, fv, grid_flag


def resample(tap, fu, fv):
    height, width = tap.shape
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    xs = 16 * x + fu
    ys = 16 * y + fv
    x0 = xs >> 4
    ax = xs & 15
    y0 = ys >> 4
    ay = ys & 15
    h0 = (16 - ax) * read(tap, x0, y0) + ax * read(tap, x0 + 1, y0)
    h1 = (16 - ax) * read(tap, x0, y0 + 1) + ax * read(tap, x0 + 1, y0 + 1)
    return ((16 - ay) * h0 + ay * h1 + 128) >> 8


@dataclass
class Warp:
    taps: np.ndarray     # [subframe, tap, y, x], s1 unchanged
    fu: np.ndarray       # [k, y, x]
    fv: np.ndarray
    moving: np.ndarray   # [k, y, x], per-subframe motion condition


def warp_taps(taps, level0_flow, threshold):
    height, width = taps.shape[2:]
    warped = taps.copy()
    fu_all = np.zeros((3, height, width), dtype=np.int64)
    fv_all = np.zeros((3, height, width), dtype=np.int64)
    moving = np.zeros((3, height, width), dtype=bool)
    for k, s in enumerate(MOVING):
        fu, fv, grid_flag = interpolate_flow(level0_flow, k, width, height)
        for tap in range(2):
            warped[s, tap] = resample(taps[s, tap], fu, fv)
        fu_all[k] = fu
        fv_all[k] = fv
        moving[k] = grid_flag | (np.abs(fu) + np.abs(fv) > threshold)
    return Warp(warped, fu_all, fv_all, moving)


# DEMODULATOR
def cordic(i_value, q_value):
    """Phase (2^16 a turn) and amplitude of (I, Q), elementwise."""
    i_value = np.asarray(i_value, dtype=np.int64)
    q_value = np.asarray(q_value, dtype=np.int64)
    negative = i_value < 0
    x = np.where(negative, -8 * i_value, 8 * i_value)
    y = np.where(negative, -8 * q_value, 8 * q_value)
    z = np.where(negative, 32768, 0)

    for step, angle in enumerate(ATAN):
        x_shift = x >> step
        y_shift = y >> step
        up = y >= 0
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + angle, z - angle))

    phase = z & 0xFFFF
    magnitude = (x * CORDIC_GAIN_FACTOR + 32768) >> 16
    return phase, magnitude


def demodulate(warped_taps, moving):
    """Output words [y, x] as Python ints."""
    A = warped_taps[:, 0]
    B = warped_taps[:, 1]
    phase_1, amplitude_1 = cordic(A[0] - B[0], A[1] - B[1])
    phase_2, amplitude_2 = cordic(A[2] - B[2], A[3] - B[3])
    flag_1 = moving[0]
    flag_2 = moving[1] | moving[2]

    assert np.all(amplitude_1 < (1 << 15)) and np.all(amplitude_2 < (1 << 15))
    low = phase_1 | (amplitude_1 << 16) | (flag_1.astype(np.int64) << 31)
    high = phase_2 | (amplitude_2 << 16) | (flag_2.astype(np.int64) << 31)
    return (high.astype(np.uint64) << np.uint64(32)) | low.astype(np.uint64)


# TOP
@dataclass
class FrameResult:
    config: Config
    taps: np.ndarray
    pyramid: list
    flows: list          # LevelFlow of levels 0, 1, 2
    warp: Warp
    words: np.ndarray    # [y, x] output data


@dataclass
class ModelResult:
    outputs: list        # (sof, data)
    frames: list         # FrameResult per complete frame
    open_frame: object   # InputFrame left incomplete at the end, or None
    log: FrameLog


def process_frame(frame):
    config = frame.config
    taps = unpack_taps(frame.pixels, config.width, config.height)
    pyramid = build_pyramid(taps)
    flows = estimate_flow(pyramid, config.width, config.height)
    warp = warp_taps(taps, flows[0], config.threshold)
    words = demodulate(warp.taps, warp.moving)
    return FrameResult(config, taps, pyramid, flows, warp, words)


def grid_flow_table(result):
    """Rows (frame, level, k, gx, gy, u, v, flag) of every final grid flow."""
    table = []
    for index, frame in enumerate(result.frames):
        for level, flow in enumerate(frame.flows):
            for k, gy, gx in np.ndindex(flow.u.shape):
                table.append((index, level, k, gx, gy, int(flow.u[k, gy, gx]),
                              int(flow.v[k, gy, gx]), int(flow.flag[k, gy, gx])))
    return table


def run_model(beats):
    """Output beats (sof, data) for input beats (config, sof, data), with debug results."""
    frames, open_frame, log = split_frames(beats)
    outputs = []
    results = []
    for frame in frames:
        result = process_frame(frame)
        results.append(result)
        words = result.words.reshape(-1).tolist()
        outputs.append((1, words[0]))
        outputs.extend((0, word) for word in words[1:])
    return ModelResult(outputs, results, open_frame, log)
