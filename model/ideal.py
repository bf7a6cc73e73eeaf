import math

from .constants import SAMPLE_RATE

LIGHT = 299_792_458.0


class Trajectory:
    """Ideal continuous delay (samples) and phase (cycles) of one beam against A."""

    def __init__(self, spec, slot_samples):
        self.delay_us = [float(c) for c in spec.get("delay_us", [])]
        self.delay_samples = [float(c) for c in spec.get("delay_samples", [])]
        self.doppler_hz = [float(c) for c in spec.get("doppler_hz", [0.0])]
        self.phase0 = float(spec.get("phase_cycles", 0.0))
        self.preset = spec.get("preset")
        self.slot_samples = slot_samples
        if self.preset is not None:
            self._leo(spec)
        elif not self.delay_us and not self.delay_samples:
            raise SystemExit("every beam needs delay_us, delay_samples or a preset")

    # LEO PASS
    # Straight pass over a flat earth: range r(t) = sqrt(h^2 + (v (t - tc))^2).
    # The commanded delay is bias - r / c, so that feeder delay plus command is
    # constant, and the Doppler to remove is -f_c dr/dt / c.
    def _leo(self, spec):
        if self.preset != "leo_pass":
            raise SystemExit(f"unknown preset {self.preset}")
        self.altitude = float(spec.get("altitude_km", 600.0)) * 1e3
        self.speed = float(spec.get("speed_km_s", 7.56)) * 1e3
        self.closest = float(spec.get("closest_s", 0.0))
        self.carrier = float(spec.get("carrier_ghz", 30.0)) * 1e9
        self.bias = float(spec.get("bias_us", 19000.0)) * 1e-6
        self.time_scale = float(spec.get("time_scale", 1.0))

    def _range(self, seconds):
        along = self.speed * (seconds * self.time_scale - self.closest)
        return math.hypot(self.altitude, along)

    def delay(self, sample):
        seconds = sample / SAMPLE_RATE
        if self.preset is not None:
            return (self.bias - self._range(seconds) / LIGHT) * SAMPLE_RATE
        if self.delay_samples:
            return sum(c * sample ** k for k, c in enumerate(self.delay_samples))
        return sum(c * seconds ** k for k, c in enumerate(self.delay_us)) * 1e-6 * SAMPLE_RATE

    def frequency(self, sample):
        """Doppler to remove, cycles a sample."""
        seconds = sample / SAMPLE_RATE
        if self.preset is not None:
            along = self.speed * (seconds * self.time_scale - self.closest)
            rate = self.speed * self.time_scale * along / self._range(seconds)
            return -self.carrier * rate / LIGHT / SAMPLE_RATE
        return sum(c * seconds ** k for k, c in enumerate(self.doppler_hz)) / SAMPLE_RATE

    def phase_between(self, start, end):
        """Phase advance in cycles from sample start to sample end."""
        if self.preset is not None:
            return -self.carrier * (self._range(end / SAMPLE_RATE) - self._range(start / SAMPLE_RATE)) / LIGHT
        a, b = start / SAMPLE_RATE, end / SAMPLE_RATE
        return sum(c * (b ** (k + 1) - a ** (k + 1)) / (k + 1) for k, c in enumerate(self.doppler_hz))

    def phase(self, sample):
        return self.phase0 + self.phase_between(0, sample)
