import math
from dataclasses import dataclass, field
from typing import Callable

import numpy as np

SPEED_OF_LIGHT = 299_792_458.0
FREQUENCY = (100e6, 100e6, 60e6, 60e6)       # per subframe
CAPTURE_ANGLE = (0.0, math.pi / 2, 0.0, math.pi / 2)
TAP_MAX = 4095
LATTICE = 64


class ValueNoise:
    """Smooth random field in 0..1 on a wrapped lattice of the given cell size."""

    def __init__(self, random_state, cell):
        self.cell = cell
        self.lattice = random_state.random_sample((LATTICE, LATTICE))

    def __call__(self, x, y):
        gx = x / self.cell
        gy = y / self.cell
        x0 = np.floor(gx)
        y0 = np.floor(gy)
        tx = gx - x0
        ty = gy - y0
        tx = tx * tx * (3 - 2 * tx)
        ty = ty * ty * (3 - 2 * ty)
        ix = x0.astype(np.int64) % LATTICE
        iy = y0.astype(np.int64) % LATTICE
        jx = (ix + 1) % LATTICE
        jy = (iy + 1) % LATTICE
        top = (1 - tx) * self.lattice[iy, ix] + tx * self.lattice[iy, jx]
        bottom = (1 - tx) * self.lattice[jy, ix] + tx * self.lattice[jy, jx]
        return (1 - ty) * top + ty * bottom


def still(x, y):
    return np.zeros_like(x), np.zeros_like(y)


@dataclass
class Scene:
    seed: int
    description: str = "textured scene"
    velocity: Callable = still   # (x, y) image pixel -> pixels and rows per subframe
    flat: tuple = None           # (x0, y0, x1, y1) scene rectangle of constant reflectivity, ambient, depth
    noise: float = 1.0           # tap noise, counts rms
    signal_gain: float = 5000.0
    ambient_gain: float = 1600.0
    texture_scale: float = 1.0   # multiplies every cell size of the random fields
    fields: dict = field(init=False, repr=False)

    def __post_init__(self):
        random_state = np.random.RandomState(self.seed)
        scale = self.texture_scale
        self.fields = {
            "reflectivity": [ValueNoise(random_state, scale * cell) for cell in (20, 8, 4)],
            "ambient": [ValueNoise(random_state, scale * cell) for cell in (24, 7)],
            "depth": [ValueNoise(random_state, scale * cell) for cell in (40, 13)],
        }

    def sample(self, x, y):
        """Reflectivity, ambient (0..1) and depth in metres at scene point (x, y)."""
        reflect = self.fields["reflectivity"]
        ambient = self.fields["ambient"]
        depth = self.fields["depth"]
        reflectivity = 0.1 + 0.9 * (0.4 * reflect[0](x, y) + 0.35 * reflect[1](x, y)
                                    + 0.25 * reflect[2](x, y))
        ambient_level = 0.2 + 0.8 * (0.5 * ambient[0](x, y) + 0.5 * ambient[1](x, y))
        distance = 0.5 + 1.6 * depth[0](x, y) + 0.5 * depth[1](x, y)

        if self.flat is not None:
            x0, y0, x1, y1 = self.flat
            inside = (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
            reflectivity = np.where(inside, 0.6, reflectivity)
            ambient_level = np.where(inside, 0.5, ambient_level)
            distance = np.where(inside, 1.2, distance)
        return reflectivity, ambient_level, distance

    def capture(self, width, height, frame_index=0):
        """Taps [subframe, tap (0 = A, 1 = B), y, x] of one frame, 12 bits, clipped."""
        y, x = np.mgrid[0:height, 0:width].astype(np.float64)
        velocity_x, velocity_y = self.velocity(x, y)
        noise_state = np.random.RandomState(self.seed * 7919 + frame_index + 1)
        taps = np.zeros((4, 2, height, width), dtype=np.int64)

        for s in range(4):
            # Subframe s is captured s - 1 intervals after s1, so the scene has moved that far.
            time = 4 * frame_index + s - 1
            reflectivity, ambient_level, distance = self.sample(x - time * velocity_x,
                                                                y - time * velocity_y)
            signal = self.signal_gain * reflectivity / (1.0 + 0.3 * distance * distance)
            ambient = self.ambient_gain * ambient_level
            phase = 4 * math.pi * FREQUENCY[s] * distance / SPEED_OF_LIGHT
            correlation = np.cos(phase - CAPTURE_ANGLE[s])
            tap_a = ambient + signal * (1 + correlation) / 2
            tap_b = ambient + signal * (1 - correlation) / 2
            for tap, value in enumerate((tap_a, tap_b)):
                value = value + self.noise * noise_state.standard_normal((height, width))
                taps[s, tap] = np.clip(np.floor(value + 0.5), 0, TAP_MAX).astype(np.int64)
        return taps
