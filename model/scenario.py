import tomllib
from pathlib import Path

from .constants import BEAMS, SHORT_SLOT

KNOWN_TOP = {"name", "slot_samples", "first_slot", "slots", "seed", "links", "commits", "commit",
             "beam_default", "beam", "event"}
BEAM_KEYS = {"beams", "signal", "amplitude", "seed", "tone_hz", "tone_phase", "carries", "delay_us",
             "delay_samples", "doppler_hz", "phase_cycles", "preset", "altitude_km", "speed_km_s",
             "closest_s", "carrier_ghz", "bias_us", "time_scale"}


def load(path):
    path = Path(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    unknown = set(data) - KNOWN_TOP
    if unknown:
        raise SystemExit(f"{path}: unknown keys {sorted(unknown)}")
    data.setdefault("name", path.stem)
    data["fixed_slot"] = "slot_samples" in data
    data.setdefault("slot_samples", SHORT_SLOT)
    data.setdefault("first_slot", 1000)
    data.setdefault("seed", 1)
    if "slots" not in data:
        raise SystemExit(f"{path}: slots is required")
    data.setdefault("links", {})
    data.setdefault("commits", {})
    data.setdefault("commit", [])
    data.setdefault("event", [])
    data["beams"] = beam_specs(data, path)
    return data


def beam_specs(data, path):
    default = dict(data.get("beam_default", {}))
    specs = [dict(default, seed=default.get("seed", 1) + 101 * b) for b in range(BEAMS)]
    for entry in data.get("beam", []):
        unknown = set(entry) - BEAM_KEYS
        if unknown:
            raise SystemExit(f"{path}: unknown beam keys {sorted(unknown)}")
        for b in entry.get("beams", range(BEAMS)):
            specs[b].update({k: v for k, v in entry.items() if k != "beams"})
    for b, spec in enumerate(specs):
        unknown = set(spec) - BEAM_KEYS
        if unknown:
            raise SystemExit(f"{path}: unknown beam keys {sorted(unknown)}")
    return specs


def set_slot_samples(data, slot_samples):
    """Take another slot length, unless the scenario file sets its own."""
    if data["fixed_slot"] and slot_samples != data["slot_samples"]:
        raise SystemExit(f"{data['name']} is written for {data['slot_samples']} samples a slot "
                         f"and cannot run at {slot_samples}")
    data["slot_samples"] = slot_samples
