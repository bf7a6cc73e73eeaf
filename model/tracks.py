from fractions import Fraction

PHASE_MODULUS = 1 << 48
TERM_BITS = 64
TERMS = ("D", "dD", "d2D", "d3D", "Phi", "F", "G", "H")
CARRIED = ("D", "Phi", "F")
SLOPES = ("dD", "d2D", "d3D", "G", "H")


def wrap(value):
    """Two's complement value of the low 64 bits."""
    value &= (1 << TERM_BITS) - 1
    return value - (1 << TERM_BITS) if value >> (TERM_BITS - 1) else value


def fits(name, value):
    if name == "Phi":
        return 0 <= value < PHASE_MODULUS
    return -(1 << (TERM_BITS - 1)) <= value < 1 << (TERM_BITS - 1)


class Track:
    """Delay and phase track of one beam, by forward differences."""

    def __init__(self):
        self.terms = dict.fromkeys(TERMS, 0)

    def step(self):
        t = self.terms
        t["D"], t["dD"], t["d2D"] = (wrap(t["D"] + (t["dD"] >> 16)), wrap(t["dD"] + (t["d2D"] >> 16)),
                                     wrap(t["d2D"] + (t["d3D"] >> 16)))
        t["Phi"] = (t["Phi"] + (t["F"] >> 16)) % PHASE_MODULUS
        t["F"], t["G"] = wrap(t["F"] + (t["G"] >> 16)), wrap(t["G"] + (t["H"] >> 16))

    def load(self, coefficient_set, starting):
        names = TERMS if starting else SLOPES
        for name in names:
            if not fits(name, coefficient_set[name]):
                raise ValueError(f"{name} = {coefficient_set[name]} does not fit its register")
            self.terms[name] = coefficient_set[name]

    def copy(self):
        other = Track()
        other.terms = dict(self.terms)
        return other


def read_point(delay, output_sample, latency):
    """Integer read index and 16-bit fraction for output sample A and delay D."""
    whole = delay >> 32
    fraction = delay & 0xFFFFFFFF
    n_int = output_sample - latency - whole - (1 if fraction else 0)
    mu = ((1 << 32) - fraction) % (1 << 32) >> 16
    return n_int, mu


# FITTING

def binomial(n, k):
    result = Fraction(1)
    for j in range(k):
        result = result * (n - j) / (j + 1)
    return result


def solve(matrix, vector):
    size = len(vector)
    rows = [list(row) + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column] != 0)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column and rows[r][column] != 0:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def fit_delay_slopes(carried, targets):
    """dD, d2D, d3D so that D meets targets {n: D(n) in 2^-32 sample} from D(0) = carried."""
    points = sorted(targets)
    matrix = [[binomial(n, 1), binomial(n, 2), binomial(n, 3)] for n in points]
    vector = [Fraction(targets[n]) - carried for n in points]
    x1, x2, x3 = solve(matrix, vector)
    return round(x1 * (1 << 16)), round(x2 * (1 << 32)), round(x3 * (1 << 48))


def fit_phase_slopes(carried_phase, carried_frequency, targets):
    """G, H so that Phi meets targets {n: unwrapped phase in 2^-48 cycle} from the carried Phi and F."""
    points = sorted(targets)
    matrix = [[binomial(n, 2), binomial(n, 3)] for n in points]
    vector = [Fraction(targets[n]) - carried_phase - binomial(n, 1) * Fraction(carried_frequency, 1 << 16)
              for n in points]
    x2, x3 = solve(matrix, vector)
    return round(x2 * (1 << 32)), round(x3 * (1 << 48))
