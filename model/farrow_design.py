import argparse
import os
import sys
from pathlib import Path

# One thread for the BLAS, because the build machine is shared.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import farrow, nco  # noqa: E402

# CARRIER
SAMPLE_RATE = 30.72e6
SUBCARRIER_SPACING = 30e3
SUBCARRIERS = 612                      # 51 resource blocks, 20 MHz channel
BAND_EDGE = SUBCARRIERS * SUBCARRIER_SPACING / 2 / SAMPLE_RATE

# BUDGET
TARGET_DB = -43.0
COEFF_BITS = 18
COEFF_FRACTION = 15
TAPS = 6
ORDER = 3

SVH_PATH = ROOT / "rtl" / "farrow_coeffs.svh"
PY_PATH = ROOT / "model" / "farrow_coeffs.py"


def subcarrier_frequencies():
    return (np.arange(SUBCARRIERS) - (SUBCARRIERS - 1) / 2) * SUBCARRIER_SPACING / SAMPLE_RATE


def tap_offsets(taps, t):
    return np.arange(taps) - (taps - 1) / 2 - t


def design_least_squares(taps, order, band_edge, exact_at_zero=True):
    """Symmetric taps x order polynomial, least squares over band and t."""
    omegas = 2 * np.pi * np.linspace(0, band_edge, 160)
    ts = (np.arange(64) + 0.5) / 64 - 0.5
    half = taps // 2
    powers = np.arange(order + 1)
    rows = []
    for t in ts:
        for omega in omegas:
            row = np.zeros((half, order + 1), complex)
            for k in range(half):
                row[k] = t ** powers * (np.exp(1j * omega * (k - (taps - 1) / 2 - t))
                                        + (-1.0) ** powers * np.exp(1j * omega * ((taps - 1) / 2 - k - t)))
            rows.append(row.ravel())
    matrix = np.array(rows)
    a = np.vstack([matrix.real, matrix.imag])
    b = np.concatenate([np.ones(len(rows)), np.zeros(len(rows))])

    # Pass the centre tap unchanged at t = -1/2 so that mu = 0 is a plain copy
    # and the response is continuous when mu wraps.
    if exact_at_zero:
        weight = 1e4
        constraints = []
        targets = []
        for k in range(taps):
            row = np.zeros((half, order + 1))
            if k < half:
                row[k] = (-0.5) ** powers
            else:
                row[taps - 1 - k] = (-1.0) ** powers * (-0.5) ** powers
            constraints.append(row.ravel())
            targets.append(1.0 if k == half - 1 else 0.0)
        a = np.vstack([a, weight * np.array(constraints)])
        b = np.concatenate([b, weight * np.array(targets)])

    solution, *_ = np.linalg.lstsq(a, b, rcond=None)
    return mirror(solution.reshape(half, order + 1), taps)


def mirror(half_coeff, taps):
    order = half_coeff.shape[1] - 1
    full = np.zeros((taps, order + 1))
    for k in range(taps // 2):
        full[k] = half_coeff[k]
        full[taps - 1 - k] = half_coeff[k] * (-1.0) ** np.arange(order + 1)
    return full


def lagrange(taps):
    ts = np.linspace(-0.5, 0.5, 41)
    weights = np.zeros((taps, len(ts)))
    for i, t in enumerate(ts):
        x = t + (taps - 1) / 2
        for k in range(taps):
            weights[k, i] = np.prod([(x - j) / (k - j) for j in range(taps) if j != k])
    vander = np.vander(ts, taps, increasing=True)
    return np.linalg.lstsq(vander, weights.T, rcond=None)[0].T


def band_error_db(coeff, ts=np.linspace(-0.5, 0.5, 257)):
    """Worst over t of the rms error over the occupied subcarriers."""
    taps, columns = coeff.shape
    omegas = 2 * np.pi * subcarrier_frequencies()
    worst = 0.0
    for t in ts:
        weights = coeff @ (t ** np.arange(columns))
        response = np.exp(1j * np.outer(omegas, tap_offsets(taps, t))) @ weights
        worst = max(worst, np.mean(np.abs(response - 1) ** 2))
    return 10 * np.log10(worst)


# QUANTIZATION

def centre_tap_exact(coeff_int):
    weights = farrow.tap_weights(0, coeff_int)
    return weights == [0, 0, 1 << COEFF_FRACTION, 0, 0, 0]


def quantize(coeff):
    """Round to 18 bits, then trim c1 and c0 of each pair so that mu = 0 is exact."""
    scale = 1 << COEFF_FRACTION
    base = np.round(coeff * scale).astype(int)
    half = TAPS // 2
    best = None
    for k in range(half):
        target_low = scale if k == half - 1 else 0
        chosen = None
        for step1 in range(-4, 5):
            for step0 in range(-4, 5):
                c = [int(base[k][0]) + step0, int(base[k][1]) + step1, int(base[k][2]), int(base[k][3])]
                mirrored = [c[0], -c[1], c[2], -c[3]]
                low = farrow.tap_weights(0, [c])[0]
                high = farrow.tap_weights(0, [mirrored])[0]
                if low == target_low and high == 0:
                    cost = abs(step0) + abs(step1)
                    if chosen is None or cost < chosen[0]:
                        chosen = (cost, c)
        if chosen is None:
            raise SystemExit(f"no 18-bit rounding of tap {k} passes mu = 0 exactly")
        base[k] = chosen[1]
    result = [[int(v) for v in base[k]] for k in range(half)]
    result += [[int(v) * (-1) ** m for m, v in enumerate(base[TAPS - 1 - k])] for k in range(half, TAPS)]
    limit = 1 << (COEFF_BITS - 1)
    if any(not -limit <= v < limit for row in result for v in row):
        raise SystemExit("coefficient exceeds 18 bits")
    if not centre_tap_exact(result):
        raise SystemExit("quantized coefficients do not pass mu = 0 exactly")
    best = result
    return best


# BIT-EXACT EVALUATION

def integer_band_error_db(coeff_int, mu_step=64):
    """Worst over mu of the rms error of the integer weights over the band."""
    omegas = 2 * np.pi * subcarrier_frequencies()
    offsets = np.arange(TAPS) - 2
    worst = (0.0, 0)
    for mu in range(0, 1 << 16, mu_step):
        weights = np.array(farrow.tap_weights(mu, coeff_int)) / (1 << COEFF_FRACTION)
        response = np.exp(1j * np.outer(omegas, offsets - mu / 65536.0)) @ weights
        error = np.mean(np.abs(response - 1) ** 2)
        worst = max(worst, (error, mu))
    return 10 * np.log10(worst[0]), worst[1]


def ofdm_symbol(rng, fft_size=1024, backoff_db=15.0):
    spectrum = np.zeros(fft_size, complex)
    bins = np.round(subcarrier_frequencies() * fft_size + 0.5).astype(int) % fft_size
    spectrum[bins] = (rng.choice([-1, 1], SUBCARRIERS) + 1j * rng.choice([-1, 1], SUBCARRIERS))
    signal = np.fft.ifft(spectrum)
    signal *= 2047 * 10 ** (-backoff_db / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    quantized = np.round(signal.real) + 1j * np.round(signal.imag)
    return np.clip(quantized.real, -2048, 2047) + 1j * np.clip(quantized.imag, -2048, 2047), bins


def time_domain_evm_db(coeff_int, mus, seed=1):
    """EVM on the occupied subcarriers of the bit-exact Farrow on a periodic OFDM symbol."""
    rng = np.random.default_rng(seed)
    symbol, bins = ofdm_symbol(rng)
    size = len(symbol)
    reals = [int(v) for v in symbol.real]
    imags = [int(v) for v in symbol.imag]
    spectrum_in = np.fft.fft(symbol)
    frequencies = np.fft.fftfreq(size)
    results = []
    for mu in mus:
        out = np.zeros(size, complex)
        for n in range(size):
            index = [(n - 2 + k) % size for k in range(TAPS)]
            yi, yq = farrow.interpolate([reals[i] for i in index], [imags[i] for i in index], mu, coeff_int)
            out[n] = (yi + 1j * yq) / 16.0
        ideal = spectrum_in * np.exp(2j * np.pi * frequencies * mu / 65536.0)
        error = np.fft.fft(out)[bins] - ideal[bins]
        ratio = np.mean(np.abs(error) ** 2) / np.mean(np.abs(ideal[bins]) ** 2)
        results.append(10 * np.log10(max(ratio, 1e-30)))
    return results


# NCO

def nco_worst_spur_db(trials=300, seed=1):
    """Worst spur of the table NCO over random frequencies on a 2^16-point grid."""
    points = 1 << 16
    table = np.array([nco.sin_cos(index) for index in range(4096)], float)
    rng = np.random.default_rng(seed)
    steps = [int(m) | 1 for m in rng.integers(1, points // 2, trials)]
    worst = (-1e9, 0)
    for step in steps:
        phase = (np.arange(points, dtype=np.int64) * step) % points
        index = phase >> 4
        tone = table[index, 1] + 1j * table[index, 0]
        power = np.abs(np.fft.fft(tone)) ** 2
        carrier = power[step]
        power[step] = 0
        worst = max(worst, (10 * np.log10(power.max() / carrier), step))
    return worst


# GENERATED FILES

def write_svh(coeff_int, path):
    rows = []
    for k, row in enumerate(coeff_int):
        values = ", ".join(f"{'-' if v < 0 else ''}18'sd{abs(v)}" for v in row)
        rows.append(f"    '{{{values}}}")
    lines = [
        "// Generated by model/farrow_design.py from the Farrow design; do not edit.",
        "// FARROW_COEFF[k][m]: tap k at n_int - 2 + k, power m of t = mu - 1/2, LSB 2^-15",
        f"localparam logic signed [{COEFF_BITS - 1}:0] FARROW_COEFF [{TAPS}][{ORDER + 1}] = '{{",
        ",\n".join(rows),
        "};",
        "",
    ]
    path.write_text("\n".join(lines))


def write_py(coeff_int, path):
    body = ",\n".join("    (" + ", ".join(str(v) for v in row) + ")" for row in coeff_int)
    path.write_text("# Generated by model/farrow_design.py from the Farrow design; do not edit.\n"
                    f"FARROW_COEFF = (\n{body},\n)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="fail if the committed files differ from a fresh design")
    parser.add_argument("--quick", action="store_true", help="skip the time-domain evaluation")
    args = parser.parse_args()

    print(f"band edge {BAND_EDGE:.5f} fs, target {TARGET_DB:.1f} dB")
    print("structure                      worst rms error over band (dB)")
    candidates = [
        ("4-tap cubic Lagrange", lagrange(4)),
        ("6-tap quintic Lagrange", lagrange(6)),
        ("4-tap cubic least squares", design_least_squares(4, 3, BAND_EDGE)),
        ("6-tap quadratic least squares", design_least_squares(6, 2, BAND_EDGE)),
        ("6-tap cubic least squares", design_least_squares(6, 3, BAND_EDGE)),
        ("6-tap quartic least squares", design_least_squares(6, 4, BAND_EDGE)),
        ("8-tap cubic least squares", design_least_squares(8, 3, BAND_EDGE)),
    ]
    for name, coeff in candidates:
        error = band_error_db(coeff)
        verdict = "meets" if error <= TARGET_DB else "misses"
        print(f"{name:30s} {error:7.2f}  {verdict}")

    chosen = design_least_squares(TAPS, ORDER, BAND_EDGE)
    coeff_int = quantize(chosen)
    float_db = band_error_db(chosen)
    integer_db, worst_mu = integer_band_error_db(coeff_int)
    print(f"chosen, real coefficients      {float_db:7.2f}")
    print(f"chosen, 18-bit integer weights {integer_db:7.2f}  (worst at mu = {worst_mu})")
    failed = integer_db > TARGET_DB

    if not args.quick:
        mus = [0, 8192, 16384, 24576, 32768, 40960, 49152, 57344, 65535, worst_mu]
        evms = time_domain_evm_db(coeff_int, mus)
        for mu, evm in zip(mus, evms):
            print(f"bit-exact EVM at mu = {mu:5d}       {evm:7.2f}")
        failed = failed or max(evms) > TARGET_DB

        spur, step = nco_worst_spur_db()
        print(f"NCO worst spur {spur:.1f} dBc (frequency {step}/65536 of the sample rate)")

    if failed:
        print("FAIL: the chosen Farrow misses the error target")
        return 1

    if args.check:
        fresh = ROOT / "build" / "model"
        fresh.mkdir(parents=True, exist_ok=True)
        write_py(coeff_int, fresh / "farrow_coeffs.py")
        write_svh(coeff_int, fresh / "farrow_coeffs.svh")
        for committed in (PY_PATH, SVH_PATH):
            if (fresh / committed.name).read_text() != committed.read_text():
                print(f"FAIL: {committed.relative_to(ROOT)} differs from a fresh design")
                return 1
        print("generated files match")
        return 0

    write_svh(coeff_int, SVH_PATH)
    write_py(coeff_int, PY_PATH)
    print(f"wrote {SVH_PATH.relative_to(ROOT)} and {PY_PATH.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
