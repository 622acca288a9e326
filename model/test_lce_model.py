import numpy as np
import pytest

import lce_model as model

LEVELS = [-717, -512, -307, -102, 102, 307, 512, 717]


def periodic_autocorrelation(bits, shift):
    signs = 2 * np.array(bits) - 1
    return int(np.dot(signs, np.roll(signs, shift)))


def training_window(field_odd, paths, rng=None, noise=0.0):
    """Captured positions -512 to 1535 through the given (lag, amplitude) paths."""
    length = model.PRE_ROLL + model.CAPTURE_END + 1
    margin = model.PRE_ROLL
    sent = np.zeros(length + 2 * margin)
    if rng is not None:
        sent = rng.choice(LEVELS, length + 2 * margin).astype(float)
    start = margin + model.PRE_ROLL
    sent[start:start + model.REF_LENGTH] = 512 * model.reference(field_odd)
    received = np.zeros(length)
    for lag, amplitude in paths:
        received += amplitude * sent[margin - lag:margin - lag + length]
    if rng is not None:
        received += rng.normal(0.0, noise, length)
    return np.floor(received + 0.5).astype(np.int64)


# REFERENCE
def test_pn511_period_and_autocorrelation():
    x = model.pn511(2 * 511)
    assert x[:511] == x[511:]
    assert x[:7] != x[7:14] and x[:73] != x[73:146]
    assert {periodic_autocorrelation(x[:511], shift) for shift in range(1, 511)} == {-1}

    y = model.pn63(2 * 63)
    assert y[:63] == y[63:]
    assert {periodic_autocorrelation(y[:63], shift) for shift in range(1, 63)} == {-1}


# First 40 bits of each sequence as ATSC A/53 Part 2 (Field sync) prints them.
A53_PN511_START = "0000 0001 0111 1111 1100 1010 1010 1110 0110 0110"
A53_PN63_START = "1110 0100 1011 0111 0110 0110 1010 1111 1100 0001"


def test_sequences_start_as_transmitted():
    assert "".join(map(str, model.pn511(40))) == A53_PN511_START.replace(" ", "")
    assert "".join(map(str, model.pn63(40))) == A53_PN63_START.replace(" ", "")
    bits = model.reference_bits(False)
    assert bits[4:44] == model.pn511(40)
    assert bits[515:555] == model.pn63(40)


def test_autocorrelation_energy():
    for field_odd in (False, True):
        table = model.autocorrelation(model.reference(field_odd))
        assert len(table) == 768
        assert table[0] == 728
        assert table[727] == (2 * model.reference_bits(field_odd)[0] - 1) * (2 * model.VSB_MODE[-1] - 1)
        assert set(table[728:]) == {0}


# SINGLE PATH
@pytest.mark.parametrize("field_odd, lag, amplitude", [
    (False, 137, 0.75), (True, -200, -0.5), (False, 511, 1.0), (True, -256, 0.25),
])
def test_single_path(field_odd, lag, amplitude):
    # With no data, no noise and no loading, c is exactly amplitude times the
    # first column of G, so the exact solution is amplitude in pick 0 and zero
    # elsewhere. Rounding in the solve is the only error, and the float
    # comparison below bounds it by 2 LSB.
    window = training_window(field_odd, [(lag, amplitude)])
    result = model.estimate(window, field_odd, 0)
    assert result.lags[0] == lag
    assert abs(result.x[0] - amplitude * 16384) <= 2
    assert max(abs(value) for value in result.x[1:]) <= 2
    assert not result.pivot


# SOLVER
def test_solve_against_float():
    # Loading of 0 or more keeps G diagonally dominant (off-diagonal entries at
    # most 16 x 131 against 11,648), so the half-LSB roundings of W, L, z, u and
    # x move the result by no more than a few LSB. 4 LSB is the bound.
    rng = np.random.default_rng(7)
    worst = 0.0
    for trial in range(24):
        field_odd = bool(trial % 2)
        paths = [(0, rng.uniform(0.5, 0.9))]
        paths += [(int(rng.integers(-256, 512)), rng.uniform(-0.25, 0.25)) for _ in range(5)]
        window = training_window(field_odd, paths, rng, 10.0)
        for loading in (0, 128, 2000):
            result = model.estimate(window, field_odd, loading)
            exact = 16384 * np.linalg.solve(np.array(result.gram, float), np.array(result.rhs, float))
            assert np.max(np.abs(exact)) < 32000
            worst = max(worst, float(np.max(np.abs(np.array(result.x) - exact))))
    assert worst <= 4.0


def test_accumulator_overflow_is_caught():
    assert model.accumulate(1 << 38, [1 << 30] * 4) == (1 << 38) - (1 << 32)
    with pytest.raises(AssertionError):
        model.accumulate(1 << 38, [1 << 30] * 256)


# ROUNDING
def test_rounding_helpers():
    assert [model.sat16(v) for v in (40000, -40000, 123, -32768)] == [32767, -32768, 123, -32768]

    assert model.rnd(8191) == 0
    assert model.rnd(8192) == 1
    assert model.rnd(-8192) == 0
    assert model.rnd(-8193) == -1
    assert model.rnd(57344) == 4
    assert model.rnd(-57344) == -3
    assert model.rnd(40000 << 14) == 32767
    assert model.rnd(-40000 << 14) == -32768

    assert model.rcp(16384) == 65536
    assert model.rcp(11648) == 92182
    assert model.rcp(4097) == 262080
    assert model.rcp(4096) == 262143
    assert model.rcp(0) == 262143
    assert model.rcp(-100) == 262143

    assert model.mul(16384, 65536) == 16384
    assert model.mul(3, 32768) == 2
    assert model.mul(1, 32768) == 1
    assert model.mul(-1, 32768) == 0
    assert model.mul(-1, 32769) == -1
    assert model.mul(32767, 262143) == 32767
    assert model.mul(-32768, 262143) == -32768

    assert [model.rhs_value(v) for v in (16, 15, -16, -17, 372736)] == [1, 0, 0, -1, 11648]
    assert model.rhs_value((1 << 21) - 1) == 32767
    assert model.rhs_value(-(1 << 21)) == -32768


def test_slope_and_amplitude():
    assert model.slope(0, 301, 64) == 602
    assert model.slope(-300, 0, 7) == 5485
    assert model.slope(300, 0, 7) == -5485
    assert model.slope(0, -1, 300) == 0

    assert model.amp(300, -5485, 7, 0) == 300
    assert model.amp(300, -5485, 7, 6) == 43
    assert model.amp(300, -5485, 7, 10) == 43
    assert model.amp(0, -64, 2, 1) == 0
    assert model.amp(0, -65, 2, 1) == -1


# PAIRING
def test_pairing_union_over_sixteen():
    # Lags -12 to 3 at the start and -4 to 11 at the end, 24 in the union.
    # The eight shared lags are strongest. Of the rest, 301 wins, then the four
    # of 300 in lag order, then 299, 50 and 40. Lag -6 and lag 10 tie at 40 for
    # the last place, and the lower lag (-6) is kept.
    start_only = {-12: -300, -11: 50, -10: 300, -9: 10, -8: -20, -7: 30, -6: 40, -5: 299}
    end_only = {4: 5, 5: 301, 6: 300, 7: 2, 8: -300, 9: 7, 10: -40, 11: 9}
    shared = {lag: (1000 + lag, -2000 - lag) for lag in range(-4, 4)}

    start = {**start_only, **{lag: values[0] for lag, values in shared.items()}}
    end = {**end_only, **{lag: values[1] for lag, values in shared.items()}}
    kept = model.pair((list(start), list(start.values())), (list(end), list(end.values())))

    assert [lag for lag, _, _ in kept] == [-12, -11, -10, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 5, 6, 8]
    assert kept[0] == (-12, -300, 0)
    assert kept[5] == (-4, 996, -1996)
    assert kept[13] == (5, 0, 301)
    assert kept[15] == (8, 0, -300)


# CAPTURE
def test_capture_rule():
    # Release 100 and completion 300 symbols after position 1,535. The capture
    # at 600 ends at 2,135, re-arms at 2,236 and completes at 2,436.
    decisions = model.capture([600, 1000, 2500, 2748, 6000], 6500, 100, 300)
    assert decisions == [(True, False), (False, True), (False, True), (True, False), (False, False)]
    assert model.capture([511], 5000, 0, 0) == [(False, True)]
