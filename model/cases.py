# Test cases: layouts, skies and simulated correlator data
import json
import os

import numpy as np

from . import grid, ingest, kernel
from .ingest import CHANNELS, Calibration
from .packet import ANTENNAS_MAX, baseline_pairs

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
SKY_DIRS = [os.path.join(CASE_DIR, "skies"), os.path.join(CASE_DIR, "top")]
FREQUENCIES = np.linspace(50e6, 350e6, CHANNELS)


def sky_names():
    return sorted(name[:-5] for folder in SKY_DIRS if os.path.isdir(folder)
                  for name in os.listdir(folder) if name.endswith(".json"))


def load_sky(name):
    for folder in SKY_DIRS:
        path = os.path.join(folder, name + ".json")
        if os.path.exists(path):
            with open(path) as handle:
                return json.load(handle)
    raise FileNotFoundError("no sky named %s" % name)


def load_layout(name):
    data = np.loadtxt(os.path.join(CASE_DIR, name), delimiter=",", skiprows=2)
    return data[:, 1:3]


def components(sky):
    """Expand the sky into (l, m, flux, sigma) rows."""
    rows = []
    for part in sky["components"]:
        if part["kind"] == "point":
            rows.append((part["l"], part["m"], part["flux"], 0.0))
        elif part["kind"] == "gaussian":
            rows.append((part["l"], part["m"], part["flux"], part["sigma"]))
        elif part["kind"] == "band":
            pole = np.array([part["pole_l"], part["pole_m"], 0.0])
            pole[2] = np.sqrt(1 - pole[0] ** 2 - pole[1] ** 2)
            first = np.cross(pole, [0.0, 0.0, 1.0])
            first /= np.linalg.norm(first)
            second = np.cross(pole, first)
            angle = np.linspace(0, 2 * np.pi, part["pieces"], endpoint=False)
            points = np.cos(angle)[:, None] * first + np.sin(angle)[:, None] * second
            points = points[points[:, 2] > 0.05]
            for point in points:
                rows.append((point[0], point[1], part["flux"] / len(points), part["sigma"]))
        else:
            raise ValueError("unknown sky component %r" % part["kind"])
    return np.array(rows)


def visibilities(sky, positions, frequencies, p, q):
    """Complex visibilities (baselines, channels) normalised to flux units."""
    parts = components(sky)
    wavelength = ingest.SPEED_OF_LIGHT / np.asarray(frequencies)
    dx = (positions[p, 0] - positions[q, 0])[:, None] / wavelength[None, :]
    dy = (positions[p, 1] - positions[q, 1])[:, None] / wavelength[None, :]
    total = np.zeros(dx.shape, dtype=np.complex128)
    for l, m, flux, sigma in parts:
        envelope = np.exp(-2 * np.pi ** 2 * sigma ** 2 * (dx ** 2 + dy ** 2)) if sigma else 1.0
        total += flux * envelope * np.exp(2j * np.pi * (dx * l + dy * m))
    return total


def make_gains(antennas, mode, rng):
    gains = np.zeros((antennas, 2, 2), dtype=np.int64)
    if mode == "random":
        amplitude = rng.uniform(0.9, 1.1, (antennas, 2))
        phase = rng.uniform(-np.pi, np.pi, (antennas, 2))
        value = amplitude * np.exp(1j * phase)
    else:
        value = np.ones((antennas, 2))
    gains[:, :, 0] = np.floor(np.real(value) * 32768 + 0.5)
    gains[:, :, 1] = np.floor(np.imag(value) * 32768 + 0.5)
    return gains


class Case:
    def __init__(self, name, antennas=256, seed=1):
        self.name = name
        self.sky = load_sky(name)
        layout = load_layout(self.sky["layout"])
        if not 2 <= antennas <= len(layout):
            raise ValueError("layout %s has %d antennas, %d asked for" % (self.sky["layout"], len(layout), antennas))
        layout = layout[:antennas]
        self.antennas = antennas
        self.positions = np.floor(layout * 256 + 0.5).astype(np.int64)
        if "scale_cells_per_metre" in self.sky:
            pattern = np.array(self.sky["scale_cells_per_metre"])
            cells_per_metre = pattern[np.arange(CHANNELS) % len(pattern)]
            self.frequencies = cells_per_metre * ingest.SPEED_OF_LIGHT / 2
            scale = np.floor(cells_per_metre * 32768 + 0.5).astype(np.int64)
        else:
            self.frequencies = FREQUENCIES
            scale = ingest.channel_scale(FREQUENCIES)
        rng = np.random.default_rng(seed)
        self.gains = make_gains(self.antennas, self.sky.get("gains", "unity"), rng)
        self.p, self.q = baseline_pairs(self.antennas)
        self.kernel = kernel.load_kernel()
        self.correction = kernel.load_correction()
        self.calibration = Calibration(
            gains=self.gains, positions=self.positions, scale=scale,
            shift=np.zeros(CHANNELS, dtype=np.int64),
            antenna_mask=np.zeros(ANTENNAS_MAX, dtype=bool), channel_mask=np.zeros(CHANNELS, dtype=bool),
            headroom=kernel.headroom(self.correction))
        self.calibration.shift = self.safe_shifts()

    def safe_shifts(self, positions=None, scale=None):
        positions = self.positions if positions is None else positions
        scale = self.calibration.scale if scale is None else scale
        u, v = ingest.uv(positions, scale, self.p, self.q)
        shifts = np.zeros(CHANNELS, dtype=np.int64)
        for channel in range(CHANNELS):
            column, row = 16384 + u[:, channel], 16384 + v[:, channel]
            inside = np.ones(len(column), dtype=bool)
            for value in (column, row, 32768 - column, 32768 - row):
                cell = ingest.centre(value)
                inside &= (cell >= 3) & (cell <= 252)
            shifts[channel], _ = grid.safe_shift(u[inside, channel], v[inside, channel], self.kernel)
        return shifts

    def recalibrated(self, seed=2):
        """The same calibration with new random gains, for a commit in the middle of a run."""
        rng = np.random.default_rng(seed)
        return Calibration(
            gains=make_gains(self.antennas, "random", rng), positions=self.calibration.positions,
            scale=self.calibration.scale, shift=self.calibration.shift,
            antenna_mask=self.calibration.antenna_mask, channel_mask=self.calibration.channel_mask,
            headroom=self.calibration.headroom)

    def second_set(self, seed=2):
        """A calibration set that differs from the first in every double-banked table."""
        rng = np.random.default_rng(seed)
        positions = self.calibration.positions[::-1].copy()
        scale = self.calibration.scale[::-1].copy()

        # Take one step more than the safe shift, which stays safe and moves every channel
        shift = np.minimum(self.safe_shifts(positions, scale) + 1, grid.SHIFT_MAX)

        antenna_mask = self.calibration.antenna_mask.copy()
        antenna_mask[self.antennas - 1] = True
        channel_mask = self.calibration.channel_mask.copy()
        channel_mask[[5, 17]] = True
        return Calibration(
            gains=make_gains(self.antennas, "random", rng), positions=positions, scale=scale, shift=shift,
            antenna_mask=antenna_mask, channel_mask=channel_mask, headroom=self.calibration.headroom)

    def true_visibilities(self, dump=0):
        """Sky visibilities in counts; later dumps rotate the phase slowly so dumps differ."""
        metres = self.positions / 256.0
        value = visibilities(self.sky, metres, self.frequencies, self.p, self.q)
        value *= self.sky["peak_amplitude"] / np.abs(value).max()
        return value * np.exp(1j * 0.1 * dump)

    def samples(self, dump=0):
        """Correlator samples (baselines, 32, 4) with the gains divided out."""
        value = self.true_visibilities(dump)
        samples = np.zeros(value.shape + (4,), dtype=np.int64)
        for pol in range(2):
            g = (self.gains[:, pol, 0] + 1j * self.gains[:, pol, 1]) / 32768
            product = (g[self.p] * np.conj(g[self.q]))[:, None]
            data = value / product
            samples[:, :, 2 * pol] = np.floor(data.real + 0.5)
            samples[:, :, 2 * pol + 1] = np.floor(data.imag + 0.5)
        return np.clip(samples, -32767, 32767)
