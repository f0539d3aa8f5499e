"""Guard correlator: moving correlation at one symbol lag and peak search."""

import numpy as np

from .fixed import round_half_even_shift, saturate, wrap

ADDRESS_BITS = 23
GUARD_TAIL = 128
SUM_BITS = 29
METRIC_BITS = 32


def empty_context():
    """Context of a channel after reset."""
    return {"valid": False, "sum": (0, 0), "end": 0, "n": 0, "ng": 0, "correction": 0}


def lag_correction(size, delta, dsize):
    """k = (1024 << min(size, dsize)) x delta / 2**24 rounded half up, clamped to [-1, 1].

    delta is in 2**-24 input samples, and dsize is the size code of the
    symbols whose pilots set it.
    """
    steps = int(delta) >> (13 - min(size, dsize))
    return max(-1, min(1, (steps >> 1) + (steps & 1)))


def lag(size, delta, dsize):
    """Correlation lag N + k in samples."""
    return (1024 << size) + lag_correction(size, delta, dsize)


def round_samples(raw12):
    """Round raw 12-bit I/Q samples to 8 bits as the read port does."""
    x = wrap(np.asarray(raw12, dtype=np.int64), 12)
    return saturate(round_half_even_shift(x, 4), 8)


def fetch(memory, addresses):
    """Raw samples at absolute sample addresses, shape (n, 2).

    memory is either a callable that takes an int64 array of addresses and
    returns an (n, 2) array, or an (m, 2) array indexed by sample address.
    Addresses wrap at 2**23.
    """
    addresses = np.asarray(addresses, dtype=np.int64) & ((1 << ADDRESS_BITS) - 1)
    if callable(memory):
        raw = memory(addresses)
    else:
        raw = np.asarray(memory, dtype=np.int64)[addresses]
    return np.asarray(raw, dtype=np.int64).reshape(-1, 2)


def conjugate_product(a, b):
    """a * conj(b) on (n, 2) arrays of 8-bit samples."""
    re = a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]
    im = a[:, 1] * b[:, 0] - a[:, 0] * b[:, 1]
    return np.stack([re, im], axis=1)


def plan(base, size, ng, delta, dsize, restart, ctx):
    """First correlation position, position count and restore decision."""
    n = 1024 << size
    span = ng + n
    mask = (1 << ADDRESS_BITS) - 1
    distance = (int(ctx["end"]) - base) & mask
    restore = (
        bool(ctx["valid"])
        and not restart
        and int(ctx["n"]) == n
        and int(ctx["ng"]) == ng
        and int(ctx["correction"]) == lag_correction(size, delta, dsize)
        and distance <= span - GUARD_TAIL - 1
    )
    skip = distance if restore else 0
    first = (base + skip) & mask
    count = span + GUARD_TAIL - skip
    return first, count, restore


def stream_addresses(first, ng, lag_samples):
    """Start addresses of the four streams: n, n - L, n - Ng, n - Ng - L."""
    mask = (1 << ADDRESS_BITS) - 1
    return [first & mask, (first - lag_samples) & mask, (first - ng) & mask, (first - ng - lag_samples) & mask]


def run(memory, base, size, ng, restart, ctx, delta, dsize):
    """Correlate one symbol and search its peak.

    Returns (valid, err, metric, ctx). err is the peak position minus the
    expected peak base + Ng + N - 1, in samples, and metric is
    |Re P| + |Im P| at the peak. delta is the resampler step deviation
    loaded for the symbol, and dsize the size code loaded with it.
    """
    n = 1024 << size
    lag_samples = lag(size, delta, dsize)
    first, count, restore = plan(base, size, ng, delta, dsize, restart, ctx)
    positions = first + np.arange(count, dtype=np.int64)

    # Products entering and leaving the window
    entering = conjugate_product(round_samples(fetch(memory, positions)),
                                 round_samples(fetch(memory, positions - lag_samples)))
    leaving = conjugate_product(round_samples(fetch(memory, positions - ng)),
                                round_samples(fetch(memory, positions - ng - lag_samples)))

    # Mask the leaving term until Ng products have entered
    if not restore:
        leaving[: min(ng, count)] = 0

    # Run the moving sum
    start = np.array(ctx["sum"], dtype=np.int64) if restore else np.zeros(2, dtype=np.int64)
    sums = start + np.cumsum(entering - leaving, axis=0)
    assert np.all(np.abs(sums) < (1 << (SUM_BITS - 1)))

    # Search the last 2 x 128 + 1 positions, first maximum wins
    window = sums[count - 2 * GUARD_TAIL - 1:]
    metric = np.abs(window[:, 0]) + np.abs(window[:, 1])
    peak = int(np.argmax(metric))
    err = peak - GUARD_TAIL
    peak_metric = int(np.minimum(metric[peak], (1 << METRIC_BITS) - 1))

    end = (int(positions[-1]) + 1) & ((1 << ADDRESS_BITS) - 1)
    new_ctx = {
        "valid": True,
        "sum": (int(sums[-1, 0]), int(sums[-1, 1])),
        "end": end,
        "n": n,
        "ng": ng,
        "correction": lag_samples - n,
    }
    return True, err, peak_metric, new_ctx
