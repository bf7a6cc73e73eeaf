TAPS = 6
MU_BITS = 16
OUTPUT_BITS = 16


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def powers_of_t(mu):
    t1 = mu - 32768
    t2 = rnd(t1 * t1, 16)
    t3 = rnd(t2 * t1, 16)
    return t1, t2, t3


def tap_weights(mu, coeff=None):
    if coeff is None:
        from .farrow_coeffs import FARROW_COEFF as coeff
    t1, t2, t3 = powers_of_t(mu)
    return [c[0] + rnd(c[1] * t1, 16) + rnd(c[2] * t2, 16) + rnd(c[3] * t3, 16)
            for c in coeff]


def interpolate_component(taps, weights):
    acc = sum(w * x for w, x in zip(weights, taps))
    return saturate(rnd(acc, 11), OUTPUT_BITS)


def interpolate(taps_i, taps_q, mu, coeff=None):
    """Return (y_i, y_q) for six taps at n_int - 2 .. n_int + 3, LSB 2^-4."""
    weights = tap_weights(mu, coeff)
    return interpolate_component(taps_i, weights), interpolate_component(taps_q, weights)
