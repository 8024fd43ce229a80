"""Bit-exact reference model of frogmouth-chest"""

# Complex values are (i, q) tuples of Python ints.

BINS = 128
ANTENNAS = 4
ALPHA_MAX = 4
BEAT_SPACING = 8


# Rounding and saturation

def rnd(value, shift):
    """Round value / 2^shift half to even; a negative shift is an exact left shift."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rnd_div(numerator, denominator):
    """Round numerator / denominator half to even, both positive."""
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def csat(value, width):
    return (sat(value[0], width), sat(value[1], width))


def crnd(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def conj(value):
    return (value[0], -value[1])


def cmul(a, b):
    """Exact complex product a * b."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def bits(value):
    """Two's-complement width of value, sign included."""
    if value < 0:
        value = -value - 1
    return value.bit_length() + 1


def leading_zeros(value, width):
    return width - value.bit_length()


def hadamard(t, s):
    return -1 if bin(t & s).count("1") & 1 else 1


# Ingest

def ingest_update(estimate, sample_term, symbol, alpha):
    """New estimate entry from c = h(t,s) * y_r for training symbol s with forgetting factor 2^-alpha."""
    result = []
    for old, term in zip(estimate, sample_term):
        new = old + rnd(term, alpha - 2)
        if symbol == 0:
            new -= rnd(old, alpha)
        result.append(sat(new, 16))
    return tuple(result)


class Banks:
    """Averaged estimates E[p][r][t] held in the correlation banks."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.estimates = [[[(0, 0)] * ANTENNAS for _ in range(ANTENNAS)] for _ in range(BINS)]

    def apply_beat(self, pilot, symbol, samples, alpha):
        """samples[r] = (i, q) of receive antenna r for this pilot bin and symbol."""
        for r in range(ANTENNAS):
            for t in range(ANTENNAS):
                sign = hadamard(t, symbol)
                term = (sign * samples[r][0], sign * samples[r][1])
                self.estimates[pilot][r][t] = ingest_update(self.estimates[pilot][r][t], term, symbol, alpha)

    def channel(self, pilot):
        return [list(row) for row in self.estimates[pilot]]


# Accept and drop rules

class Ingest:
    """Beat-level sequence checking: which pilot beats are accepted, which are dropped and counted."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.expected_pilot = 0
        self.expected_symbol = 0
        self.block_open = False
        self.dropping_block = False
        self.last_accepted = None
        self.alpha = 0
        self.restarted = False
        self.banks_whole = True
        self.drop_count = 0
        self.blocks_done = 0

    def _drop(self):
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        return "dropped"

    def beat(self, cycle, fft_bin, symbol, block_start, pass_active=False, clearing=False, alpha=0):
        """Judge one beat at the port; returns None for a data bin, else 'accepted' or 'dropped'.

        alpha is the configured forgetting factor; it is latched at the block's first accepted beat."""
        if fft_bin & 1:
            return None
        pilot = fft_bin >> 1
        spaced = self.last_accepted is None or cycle - self.last_accepted >= BEAT_SPACING
        if clearing or not spaced:
            return self._drop()
        is_start = block_start and symbol == 0 and pilot == 0
        if is_start:
            if pass_active:
                self.dropping_block = True
                self.block_open = False
                return self._drop()
            self.restarted = self.block_open
            if self.restarted:
                self.banks_whole = False
            self.dropping_block = False
            self.block_open = True
            self.banks_whole = False
            self.alpha = 0 if self.restarted else min(alpha, ALPHA_MAX)
            self.expected_pilot = 1
            self.expected_symbol = 0
            self.last_accepted = cycle
            return "accepted"
        if self.dropping_block or not self.block_open:
            return self._drop()
        in_sequence = pilot == self.expected_pilot and symbol == self.expected_symbol and not block_start
        if not in_sequence:
            return self._drop()
        self.last_accepted = cycle
        self.expected_pilot += 1
        if self.expected_pilot == BINS:
            self.expected_pilot = 0
            self.expected_symbol += 1
            if self.expected_symbol == ANTENNAS:
                self.block_open = False
                self.banks_whole = True
                self.restarted = False
                self.blocks_done += 1
        return "accepted"


# Inversion

SEED_BITS = 5


def seed_table():
    return [min(32767, rnd_div(1 << 29, (1 << 14) + (index << 9) + (1 << 8))) for index in range(1 << SEED_BITS)]


SEEDS = seed_table()


def reciprocal(value):
    """(mant, lz) with 1 / (value / 2^15) about (mant / 2^14) * 2^lz."""
    clamped = min(max(value, 1), 32767)
    lz = leading_zeros(clamped, 16) - 1
    normalized = clamped << lz
    seed = SEEDS[(normalized >> 9) & ((1 << SEED_BITS) - 1)]
    product = rnd(normalized * seed, 14)
    correction = (1 << 16) - product
    mant = rnd(seed * correction, 15)
    return min(max(mant, 1), 32767), lz


def gram(channel, sigma2):
    """Lower triangle G[i][j] (i >= j) of H^H H / 8 + sigma2 * 256 I, as 32-bit I and Q."""
    matrix = {}
    for i in range(ANTENNAS):
        for j in range(i + 1):
            acc_i = sigma2 * 256 if i == j else 0
            acc_q = 0
            for r in range(ANTENNAS):
                a = channel[r][i]
                b = channel[r][j]
                acc_i = sat(acc_i + rnd(a[0] * b[0] + a[1] * b[1], 3), 32)
                acc_q = sat(acc_q + rnd(a[0] * b[1] - a[1] * b[0], 3), 32)
            matrix[i, j] = (acc_i, acc_q)
    return matrix


def normalize_gram(matrix):
    largest = max(matrix[i, i][0] for i in range(ANTENNAS))
    shift_count = leading_zeros(largest, 32) if largest > 0 else 32
    normalized = {key: csat(crnd(value, 17 - shift_count), 16) for key, value in matrix.items()}
    return normalized, shift_count


def factor(normalized):
    """LDL^H: V = L D by columns, D, reciprocals and L (Q11)."""
    v = {}
    lower = {}
    diagonal = [0] * ANTENNAS
    recips = [None] * ANTENNAS
    for j in range(ANTENNAS):
        for i in range(j, ANTENNAS):
            acc_i = normalized[i, j][0] << 11
            acc_q = normalized[i, j][1] << 11
            for k in range(j):
                term = cmul(v[i, k], conj(lower[j, k]))
                acc_i = sat(acc_i - term[0], 32)
                acc_q = sat(acc_q - term[1], 32)
            v[i, j] = csat(crnd((acc_i, acc_q), 11), 16)
        diagonal[j] = v[j, j][0]
        recips[j] = reciprocal(diagonal[j])
        mant, lz = recips[j]
        for i in range(j + 1, ANTENNAS):
            lower[i, j] = csat(crnd((v[i, j][0] * mant, v[i, j][1] * mant), 18 - lz), 16)
    return lower, diagonal, recips


# Antenna order of the factorization

WEAK_DIAGONAL = 1 << 10


def antenna_order(normalized):
    """Antennas in factor order: those with a normalized Gram diagonal of at least 1024 first, then the weak ones.

    The strong antennas keep their natural order, so a bin without a weak antenna is factored as before. The weak
    ones follow in descending order of their diagonal, and equal diagonals in natural order.
    """
    keys = [min(normalized[t, t][0], WEAK_DIAGONAL) for t in range(ANTENNAS)]
    return sorted(range(ANTENNAS), key=lambda t: (-keys[t], t))


def reorder_gram(normalized, order):
    """Lower triangle of the normalized Gram matrix in factor order.

    An entry that comes from above the diagonal is the conjugate of the stored one, with its Q part negated and
    saturated to 16 bits.
    """
    reordered = {}
    for i in range(ANTENNAS):
        for j in range(i + 1):
            row, column = order[i], order[j]
            if row >= column:
                reordered[i, j] = normalized[row, column]
            else:
                value = normalized[column, row]
                reordered[i, j] = (value[0], sat(-value[1], 16))
    return reordered


def reorder_channel(channel, order):
    """H with its transmit antennas (columns) in factor order."""
    return [[row[order[i]] for i in range(ANTENNAS)] for row in channel]


def restore_rows(xacc, order):
    """Rows of the solve's results back in transmit-antenna order."""
    restored = [None] * ANTENNAS
    for i in range(ANTENNAS):
        restored[order[i]] = xacc[i]
    return restored


def channel_shift(shift_count):
    """Left shift of H^H in the solve, so that a weak bin keeps its precision."""
    return max(0, (shift_count - 5) >> 1)


def reference_shift(recips):
    """Reference shift of the solve's scale step: the rounded mean of the largest and smallest lz."""
    lzmax = max(lz for _, lz in recips)
    lzmin = min(lz for _, lz in recips)
    return (lzmax + lzmin + 1) >> 1


def scale_factors(recips, lzref):
    """(R_j, rounding shift of z_j) for each column, at the reference shift lzref.

    A column with lz_j <= lzref takes its mantissa rounded down to lzref and the shift 16. One with
    lz_j > lzref keeps its mantissa and rounds z by lz_j - lzref bits less.
    """
    return [(rnd(mant, lzref - lz), 16) if lz <= lzref else (mant, 16 - (lz - lzref)) for mant, lz in recips]


def solve(channel, lower, recips, shift_count):
    """X = G^-1 H^H at accumulator width, column by column; returns (xacc[t][r], lzref)."""
    load_shift = 9 + channel_shift(shift_count)
    lzref = reference_shift(recips)
    scale = scale_factors(recips, lzref)
    xacc = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for r in range(ANTENNAS):
        y = [None] * ANTENNAS
        for i in range(ANTENNAS):
            h = conj(channel[r][i])
            acc_i = h[0] << load_shift
            acc_q = h[1] << load_shift
            for k in range(i):
                term = cmul(lower[i, k], y[k])
                acc_i = sat(acc_i - term[0], 32)
                acc_q = sat(acc_q - term[1], 32)
            y[i] = csat(crnd((acc_i, acc_q), 11), 16)
        z = [csat(crnd((y[i][0] * scale[i][0], y[i][1] * scale[i][0]), scale[i][1]), 16) for i in range(ANTENNAS)]
        x = [None] * ANTENNAS
        for i in reversed(range(ANTENNAS)):
            acc_i = z[i][0] << 11
            acc_q = z[i][1] << 11
            for k in range(i + 1, ANTENNAS):
                term = cmul(conj(lower[k, i]), x[k])
                acc_i = sat(acc_i - term[0], 32)
                acc_q = sat(acc_q - term[1], 32)
            xacc[i][r] = (acc_i, acc_q)
            x[i] = csat(crnd((acc_i, acc_q), 11), 16)
    return xacc, lzref


def normalize_weights(xacc, lzref, shift_count):
    widest = max(bits(part) for row in xacc for value in row for part in value)
    shift_min = max(0, widest - 16)
    offset = lzref + shift_count - channel_shift(shift_count) - 11
    exponent = min(max(shift_min + offset, 0), 15)
    shift = exponent - offset
    weights = [[csat(crnd(value, shift), 16) for value in row] for row in xacc]
    return weights, exponent


def invert_bin(channel, sigma2):
    """MMSE weights W[t][r] and the bin's exponent from H[r][t]; true W = W * 2^(exponent - 31)."""
    normalized, shift_count = normalize_gram(gram(channel, sigma2))
    order = antenna_order(normalized)
    lower, _, recips = factor(reorder_gram(normalized, order))
    xacc, lzref = solve(reorder_channel(channel, order), lower, recips, shift_count)
    return normalize_weights(restore_rows(xacc, order), lzref, shift_count)


def invert_bin_detail(channel, sigma2):
    """Every intermediate of one bin, for unit benches and reports."""
    matrix = gram(channel, sigma2)
    normalized, shift_count = normalize_gram(matrix)
    order = antenna_order(normalized)
    reordered = reorder_gram(normalized, order)
    lower, diagonal, recips = factor(reordered)
    solved, lzref = solve(reorder_channel(channel, order), lower, recips, shift_count)
    xacc = restore_rows(solved, order)
    weights, exponent = normalize_weights(xacc, lzref, shift_count)
    return {"gram": matrix, "normalized": normalized, "shift_count": shift_count, "order": order,
            "reordered": reordered, "lower": lower, "diagonal": diagonal, "recips": recips, "lzref": lzref,
            "solved": solved, "xacc": xacc, "weights": weights, "exponent": exponent}


# Detector port words

def pack(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def burst_words(weights):
    """The 8 64-bit words of a burst: beat k holds W[k>>1][2j] low and W[k>>1][2j+1] high, j = k & 1."""
    words = []
    for beat in range(8):
        row = beat >> 1
        column = 2 * (beat & 1)
        words.append(pack(weights[row][column]) | (pack(weights[row][column + 1]) << 32))
    return words


def bank_words(estimates_of_bin, antenna):
    """The two 64-bit words of correlation bank r for one pilot bin (addresses 2p and 2p+1)."""
    row = estimates_of_bin[antenna]
    return [pack(row[0]) | (pack(row[1]) << 32), pack(row[2]) | (pack(row[3]) << 32)]


# Ring frame

RING_BITS = 48
RING_DEFAULTS = {"alpha": 2, "auto_pass": 1, "sigma2": 0x0040}


def ring_frame(alpha, auto_pass, pass_request, sigma2):
    return (alpha & 7) | (auto_pass & 1) << 3 | (pass_request & 1) << 4 | (sigma2 & 0xFFFF) << 8


def ring_readback(alpha, auto_pass, sigma2, drop_count, pass_count):
    return ring_frame(alpha, auto_pass, 0, sigma2) | (drop_count & 0xFFFF) << 24 | (pass_count & 0xFF) << 40


def effective_alpha(field):
    return min(field, ALPHA_MAX)
