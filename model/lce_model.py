from collections import namedtuple

import numpy as np

# SIZES
TAPS = 16
REF_LENGTH = 728
LAG_MIN = -256
LAG_MAX = 511
TABLE_LENGTH = 768
PRE_ROLL = 512          # captured positions before the field sync
CAPTURE_END = 1535      # last captured position
PIVOT_LIMIT = 4097
ACCUMULATOR_BITS = 40
SLOPE_BITS = 24

Estimate = namedtuple("Estimate", "lags x pivot correlation table gram rhs solution")
Solution = namedtuple("Solution", "D W L z u x pivot")
Tap = namedtuple("Tap", "lag a_start a_end slope")
Field = namedtuple("Field", "number position odd segments captured missed estimate taps")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# REFERENCE SEQUENCE
SEGMENT_SYNC = (1, 0, 0, 1)
VSB_MODE = tuple(int(bit) for bit in "000011110101101001011010")


def pn511(count=511):
    x = [0, 0, 0, 0, 0, 0, 0, 1, 0]
    while len(x) < count:
        k = len(x) - 9
        x.append(x[k + 7] ^ x[k + 6] ^ x[k + 4] ^ x[k + 3] ^ x[k + 1] ^ x[k])
    return x[:count]


def pn63(count=63):
    y = [1, 1, 1, 0, 0, 1]
    while len(y) < count:
        k = len(y) - 6
        y.append(y[k + 1] ^ y[k])
    return y[:count]


def reference_bits(field_odd):
    bits = list(SEGMENT_SYNC) + pn511()
    for copy in range(3):
        y = pn63()
        if copy == 1 and field_odd:
            y = [1 - bit for bit in y]
        bits += y
    bits += VSB_MODE
    assert len(bits) == REF_LENGTH
    return bits


def reference(field_odd):
    return np.array([2 * bit - 1 for bit in reference_bits(field_odd)], dtype=np.int64)


# CORRELATION AND AUTOCORRELATION
def autocorrelation(r):
    full = np.correlate(r, r, mode="full")[REF_LENGTH - 1:]
    table = [int(value) for value in full] + [0] * (TABLE_LENGTH - REF_LENGTH)
    assert all(fits_signed(value, 11) for value in table)
    return table


def correlation(window, r):
    """window holds captured positions -512 to 1535; returns C keyed by lag."""
    window = np.asarray(window, dtype=np.int64)
    assert len(window) == PRE_ROLL + CAPTURE_END + 1
    result = {}
    for lag in range(LAG_MIN, LAG_MAX + 1):
        start = PRE_ROLL + lag
        value = int(np.dot(r, window[start:start + REF_LENGTH]))
        assert fits_signed(value, 22)
        result[lag] = value
    return result


# PICKER
def pick(correlation_by_lag):
    order = sorted(correlation_by_lag, key=lambda lag: (-abs(correlation_by_lag[lag]), lag))
    return order[:TAPS]


# ROUNDING
def sat16(value):
    return max(-32768, min(32767, value))


def rnd(accumulator):
    return sat16((accumulator + (1 << 13)) >> 14)


def rcp(pivot):
    if pivot <= 0:
        return (1 << 18) - 1
    return min((1 << 30) // pivot, (1 << 18) - 1)


def mul(value, reciprocal):
    product = value * reciprocal
    assert fits_signed(product, 34)
    return sat16((product + (1 << 15)) >> 16)


def rhs_value(correlation_value):
    return sat16((correlation_value + 16) >> 5)


def accumulate(start, products):
    # The bound on the sum of magnitudes covers every order of accumulation.
    assert all(fits_signed(product, 32) for product in products)
    assert abs(start) + sum(abs(product) for product in products) < (1 << (ACCUMULATOR_BITS - 1))
    return start - sum(products)


# GRAM BUILDER
def gram(lags, table, loading):
    size = len(lags)
    matrix = [[0] * size for _ in range(size)]
    for i in range(size):
        for j in range(size):
            if i == j:
                matrix[i][j] = sat16(16 * table[0] + loading)
            else:
                matrix[i][j] = sat16(16 * table[abs(lags[i] - lags[j])])
    return matrix


def rhs(lags, correlation_by_lag):
    return [rhs_value(correlation_by_lag[lag]) for lag in lags]


# SOLVER
def solve(matrix, vector):
    size = len(vector)
    D = [0] * size
    W = [[0] * size for _ in range(size)]
    L = [[0] * size for _ in range(size)]

    # factor
    for j in range(size):
        D[j] = rnd(accumulate(matrix[j][j] << 14, [L[j][k] * W[j][k] for k in range(j)]))
        W[j][j] = D[j]
        reciprocal = rcp(D[j])
        for i in range(j + 1, size):
            W[i][j] = rnd(accumulate(matrix[i][j] << 14, [L[i][k] * W[j][k] for k in range(j)]))
            L[i][j] = mul(W[i][j], reciprocal)

    # forward
    z = [0] * size
    for i in range(size):
        z[i] = rnd(accumulate(vector[i] << 14, [L[i][k] * z[k] for k in range(i)]))

    # diagonal
    u = [mul(z[i], rcp(D[i])) for i in range(size)]

    # back
    x = [0] * size
    for i in reversed(range(size)):
        x[i] = rnd(accumulate(u[i] << 14, [L[k][i] * x[k] for k in range(i + 1, size)]))

    pivot = any(value < PIVOT_LIMIT for value in D)
    return Solution(D, W, L, z, u, x, pivot)


def estimate(window, field_odd, loading):
    r = reference(field_odd)
    table = autocorrelation(r)
    correlation_by_lag = correlation(window, r)
    lags = pick(correlation_by_lag)
    matrix = gram(lags, table, loading)
    vector = rhs(lags, correlation_by_lag)
    solution = solve(matrix, vector)
    return Estimate(lags, solution.x, solution.pivot, correlation_by_lag, table, matrix, vector, solution)


# INTERPOLATOR
def pair(start, end):
    """start and end are (lags, amplitudes); returns kept (lag, a_start, a_end) by ascending lag."""
    start_amp = dict(zip(*start))
    end_amp = dict(zip(*end))
    union = set(start_amp) | set(end_amp)

    def strength(lag):
        return max(abs(start_amp.get(lag, 0)), abs(end_amp.get(lag, 0)))

    kept = sorted(union, key=lambda lag: (-strength(lag), lag))[:TAPS]
    return [(lag, start_amp.get(lag, 0), end_amp.get(lag, 0)) for lag in sorted(kept)]


def slope(a_start, a_end, segments):
    difference = a_end - a_start
    magnitude = (128 * abs(difference)) // segments
    value = magnitude if difference >= 0 else -magnitude
    assert fits_signed(value, SLOPE_BITS)
    return value


def amp(a_start, slope_value, segments, j):
    accumulator = 128 * a_start + min(j, segments - 1) * slope_value
    assert fits_signed(accumulator, SLOPE_BITS)
    return sat16((accumulator + 64) >> 7)


def taps(start, end, segments):
    return [Tap(lag, a_start, a_end, slope(a_start, a_end, segments))
            for lag, a_start, a_end in pair(start, end)]


# CAPTURE
def capture(sync_positions, stream_length, release_delay, complete_delay):
    """Returns (captured, missed) per field sync.

    release_delay and complete_delay count symbols after the last captured
    symbol until the correlator releases the ring and until the estimate is
    complete.  They depend on the symbol spacing and LANES.
    """
    assert 0 <= release_delay <= complete_delay
    armed_at = 0
    busy_until = 0
    result = []
    for position in sync_positions:
        if position < busy_until or position - armed_at < PRE_ROLL:
            result.append((False, True))
            continue

        # A capture cut short by the end of the stream gives no estimate.
        last = position + CAPTURE_END
        if last >= stream_length:
            result.append((False, False))
            busy_until = armed_at = stream_length + PRE_ROLL
            continue

        result.append((True, False))
        armed_at = last + 1 + release_delay
        busy_until = last + 1 + complete_delay
    return result


def segment_counts(sync_positions, strobe_positions, stream_length):
    bounds = list(sync_positions) + [stream_length]
    strobes = np.asarray(strobe_positions)
    return [int(np.count_nonzero((strobes >= bounds[f]) & (strobes < bounds[f + 1])))
            for f in range(len(sync_positions))]


# STREAM
def run_stream(symbols, field_sync, field_odd, segment_sync, loading, release_delay, complete_delay):
    symbols = np.asarray(symbols, dtype=np.int64)
    field_sync = np.asarray(field_sync, dtype=bool)
    segment_sync = np.asarray(segment_sync, dtype=bool)
    length = len(symbols)

    sync_positions = [int(p) for p in np.flatnonzero(field_sync)]
    strobe_positions = np.flatnonzero(field_sync | segment_sync)
    segments = segment_counts(sync_positions, strobe_positions, length)
    decisions = capture(sync_positions, length, release_delay, complete_delay)

    fields = []
    previous = None
    for number, position in enumerate(sync_positions):
        captured, missed = decisions[number]
        odd = bool(field_odd[position])
        result = None
        if captured:
            window = symbols[position - PRE_ROLL:position + CAPTURE_END + 1]
            result = estimate(window, odd, loading)

        pair_taps = None
        if result is not None and previous is not None and previous.estimate is not None:
            pair_taps = taps((previous.estimate.lags, previous.estimate.x),
                             (result.lags, result.x), previous.segments)

        current = Field(number, position, odd, segments[number], captured, missed, result, pair_taps)
        fields.append(current)
        previous = current
    return fields
