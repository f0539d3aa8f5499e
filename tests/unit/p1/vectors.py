"""P1 detector unit vectors from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from zurna import p1  # noqa: E402

STREAM_LENGTH = 40000
NOISE = 400
THRESH = 1 << 20
FIELDS = 13

# Back-to-back 4K guard 1/32 acquisition windows of one channel
WINDOW = 4224
WINDOWS = 3
BOUNDARY_CHANNEL = 1
BOUNDARY_THRESH = 12000 << 8
BOUNDARY_OFFSET = 0.30 / 1024
BOUNDARY_BASE = 60000
LATE = 32

# A P1 that ends a few tens of samples after a window boundary can be
# reported by the earlier window, before its last sample. p1.rst gives such
# reports up to 64 samples early at its highest noise.
EARLY = 64

# P1 placed in the stimulus at 30 dB SNR. A report may lie up to 8 samples
# before the placed peak, because the noise and the random P1 data move the
# largest metric by a few samples (a mean of 1.6 at the nominal level in
# p1.rst). It may lie up to 21 samples after it, the latest report that
# p1.rst gives at its lowest noise of 400 RMS, which is above this noise.
SNR_DB = 30
PLACED_BASE = 200000
PEAK_BEFORE = 8
PEAK_AFTER = 21
MODEL_PEAK = 1
PLACED_PEAK = 2


def air(seed, bursts, length=STREAM_LENGTH):
    """Noise with P1 bursts at (start, offset in cycles per sample, scale, shape)."""
    rng = np.random.default_rng(seed)
    stream = rng.normal(0.0, NOISE, (length, 2))
    for start, offset, scale, shape in bursts:
        wave = p1.waveform(scale, shape)
        t = start + np.arange(2048)
        z = (wave[:, 0] + 1j * wave[:, 1]) * np.exp(2j * np.pi * offset * t)
        stream[start:start + 2048, 0] += z.real
        stream[start:start + 2048, 1] += z.imag
    return np.clip(np.rint(stream), -32768, 32767).astype(np.int64)


def placed(seed, base, peak, length):
    """Samples from address base with one P1 whose last sample lies at address
    peak, noise at SNR_DB below the P1's mean power, and a carrier offset
    within 0.3 of a 1K carrier spacing.
    """
    rng = np.random.default_rng(seed)
    offset = rng.uniform(-0.3, 0.3) / 1024
    wave = p1.waveform(8000, seed)
    z = wave[:, 0] + 1j * wave[:, 1]
    noise = np.sqrt(np.mean(np.abs(z) ** 2) / 2 * 10 ** (-SNR_DB / 10))
    stream = rng.normal(0.0, noise, (length, 2))
    start = peak - 2047
    if start < base or peak >= base + length:
        raise RuntimeError(f"P1 with its peak at {peak} does not fit the samples from {base}")
    z *= np.exp(2j * np.pi * offset * (start + np.arange(2048)))
    stream[start - base:start - base + 2048, 0] += z.real
    stream[start - base:start - base + 2048, 1] += z.imag
    return np.clip(np.rint(stream), -32768, 32767).astype(np.int64)


def loud(seed, length):
    """Clipped full-scale noise to exercise every saturation."""
    rng = np.random.default_rng(seed)
    return np.clip(np.rint(rng.normal(0.0, 20000.0, (length, 2))), -32768, 32767).astype(np.int64)


def boundary_group(name, seed, peak):
    """Windows around a P1 whose correlation peak lies at index peak of the
    windows taken as one stream. Returns the windows and the address of the
    peak, the first largest metric of one run over the whole stream.
    """
    length = BOUNDARY_BASE + WINDOWS * WINDOW
    base = BOUNDARY_BASE

    # Place the P1 so that the whole-stream peak is exactly the target
    for start in peak - 2047 + np.array([0, -1, 1, -2, 2, -3, 3]):
        stream = air(seed, [(base + int(start), BOUNDARY_OFFSET, 8000, seed)], length)
        found, pos, _, _ = p1.run(stream[base:], base, p1.empty_context(), BOUNDARY_THRESH,
                                  BOUNDARY_CHANNEL, restart=True)
        if pos == peak:
            break
    else:
        raise RuntimeError(f"{name}: no placement puts the peak at {peak}")
    if not found:
        raise RuntimeError(f"{name}: peak at {peak} is below the threshold")

    windows = [(f"{name}, window {k}", base + k * WINDOW, stream) for k in range(WINDOWS)]
    return windows, base + peak


def allowed(report, peak, base, end):
    """A report lies at the peak, at the first sample of a later window at most
    LATE after it, or in an earlier window at most EARLY before it."""
    return (report == peak or (report == base and 0 < report - peak <= LATE)
            or (peak >= end and 0 < peak - report <= EARLY))


def near(report, peak, end):
    """A report lies from PEAK_BEFORE before to PEAK_AFTER after the placed
    peak, or at most EARLY before a peak that lies beyond the reporting window."""
    return -PEAK_BEFORE <= report - peak <= PEAK_AFTER or (peak >= end and 0 < peak - report <= EARLY)


def schedule():
    """Symbols as (name, channel, acq, restart, base, n_in, samples, spec).

    spec is None for symbols checked against the model only, else the rule
    of the window's group (MODEL_PEAK or PLACED_PEAK), the peak address and
    whether the window ends the group. Each group must report its P1
    exactly once.
    """
    streams = {
        2: air(11, [(3000, 0.31 / 1024, 8000, 1), (6700, -0.12 / 1024, 6000, 2),
                    (14000, 0.05 / 1024, 8000, 3)]),
        6: air(12, [(2100, -0.27 / 1024, 8000, 5), (5200, 0.2 / 1024, 8000, 6),
                    (8000, 0.45 / 1024, 5000, 7), (10500, 0.15 / 1024, 8000, 8)]),
        5: air(13, []),
    }
    symbols = []

    def take(name, channel, acq, base, n_in, stream=None, restart=0, spec=None, origin=0):
        data = streams[channel] if stream is None else stream
        samples = data[base - origin:base - origin + n_in]
        symbols.append((name, channel, acq, restart, base, n_in, samples, spec))
        return base + n_in

    end2 = take("first symbol", 2, 1, 1001, 4224)
    end2 = take("continued across a P1", 2, 1, end2, 2560)
    take("other channel, no acquisition", 5, 0, 700, 1280)
    end2 = take("continued after another channel", 2, 1, end2, 5120)
    end2 = take("gap of 100 samples", 2, 1, end2 + 100, 4224)
    end6 = take("new owner", 6, 1, 1999, 4224)
    take("old owner after hand-over", 2, 1, end2, 1280)
    end6 = take("hand-back to channel 6, no restore", 6, 1, end6, 1032)
    end6 = take("owner continues", 6, 1, end6, 4224)
    end6 = take("owner continues with restart", 6, 1, end6, 4224, restart=1)
    end6 = take("owner continues after restart", 6, 1, end6, 2560)
    take("full-scale noise", 6, 1, 30000, 2560, np.concatenate(
        [np.zeros((30000, 2), dtype=np.int64), loud(14, 2560)]))
    take("noise only, restored", 6, 1, 32560, 2560, np.concatenate(
        [np.zeros((32560, 2), dtype=np.int64), streams[5][32560:35120]]))
    take("short symbol, new stream", 2, 1, 17, 1032)

    # Continued windows with a P1 near a window boundary
    groups = [("peak 130 into the third window", 21, 2 * WINDOW + 130),
              ("peak at the last sample", 22, 2 * WINDOW - 1),
              ("peak one before the last sample", 23, 2 * WINDOW - 2),
              ("peak two before the last sample", 24, 2 * WINDOW - 3),
              ("peak at the first sample", 25, 2 * WINDOW),
              ("peak one after the first sample", 26, 2 * WINDOW + 1)]
    for name, seed, peak in groups:
        windows, address = boundary_group(name, seed, peak)
        for k, (window_name, base, stream) in enumerate(windows):
            take(window_name, BOUNDARY_CHANNEL, 1, base, WINDOW, stream, restart=int(k == 0),
                 spec=(MODEL_PEAK, address, k == len(windows) - 1))

    # Windows alone, each holding a P1 that ends 0 to 20 samples before the
    # window does, and followed by a window at another address with restart
    base = PLACED_BASE
    seed = 100
    for before in (0, 1, 2, 4, 7, 10, 13, 16, 18, 20):
        for _ in range(3):
            peak = base + WINDOW - 1 - before
            take(f"window alone, peak {before} before its end, seed {seed}", BOUNDARY_CHANNEL, 1,
                 base, WINDOW, placed(seed, base, peak, WINDOW), restart=1,
                 spec=(PLACED_PEAK, peak, True), origin=base)
            base += 2 * WINDOW + 1
            seed += 1

    # Two continued windows with a P1 from well before to well after their
    # boundary, given as the peak's distance from the second window's start,
    # and two seeds at each distance near the boundary
    near_boundary = ([-1 - before for before in (20, 16, 12, 8, 5, 3, 2, 1, 0)]
                     + [0, 1, 2, 3, 5, 8, 12, 16, 20])
    far = [-1200, -964, -600, -482, -300, -100, -40, 40, 100, 300, 481, 482, 600, 963, 964, 1200]
    for distance in sorted(2 * near_boundary + far):
        peak = base + WINDOW + distance
        stream = placed(seed, base, peak, 2 * WINDOW)
        for k in range(2):
            take(f"continued, peak {distance:+d} from the boundary, seed {seed}, window {k}",
                 BOUNDARY_CHANNEL, 1, base + k * WINDOW, WINDOW, stream, restart=int(k == 0),
                 spec=(PLACED_PEAK, peak, k == 1), origin=base)
        base += 3 * WINDOW + 3
        seed += 1
    return symbols


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    ctx = p1.empty_context()
    table = []
    words = []
    misses = 0
    reports = 0
    for number, (name, channel, acq, restart, base, n_in, samples, spec) in enumerate(schedule()):
        offset = len(words)
        words.extend(((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF) for i, q in samples)
        thresh = THRESH if spec is None else BOUNDARY_THRESH
        if acq:
            found, pos, corr, ctx = p1.run(samples, base, ctx, thresh, channel, restart=bool(restart))
        else:
            found, pos, corr = False, 0, (0, 0)
        print(f"p1 vectors: symbol {number} ({name}): channel {channel}, restart {restart}, base {base}, "
              f"n_in {n_in}, found {int(found)}, pos {pos}, corr {corr}")

        # Check the model's reports of the group against its peak
        if spec is not None:
            rule, peak, last = spec
            if found:
                reports += 1
                if rule == MODEL_PEAK and not allowed(base + pos, peak, base, base + n_in):
                    print(f"p1 vectors:   MISMATCH symbol {number}: model reports at {base + pos}, "
                          f"the peak is at {peak}")
                    misses += 1
                if rule == PLACED_PEAK and not near(base + pos, peak, base + n_in):
                    print(f"p1 vectors:   MISMATCH symbol {number}: model reports at {base + pos}, "
                          f"{base + pos - peak:+d} from the placed peak at {peak}, "
                          f"allowed -{PEAK_BEFORE} to +{PEAK_AFTER}")
                    misses += 1
            if last:
                if reports != 1:
                    print(f"p1 vectors:   MISMATCH symbol {number}: model reports the P1 at {peak} "
                          f"{reports} times, expected once")
                    misses += 1
                reports = 0

        table += [channel, acq, base, n_in, thresh, int(found), pos,
                  ((corr[1] & 0xFFFF) << 16) | (corr[0] & 0xFFFF), offset, restart,
                  spec[0] if spec else 0, spec[1] if spec else 0, int(spec[2]) if spec else 0]

    with open(os.path.join(args.out, "symbols.hex"), "w", encoding="ascii") as out:
        out.write(f"{len(table) // FIELDS:08x}\n")
        out.writelines(f"{value:08x}\n" for value in table)
    with open(os.path.join(args.out, "samples.hex"), "w", encoding="ascii") as out:
        out.writelines(f"{value:08x}\n" for value in words)
    print(f"p1 vectors: {len(table) // FIELDS} symbols, {len(words)} samples")
    if misses:
        print(f"p1 vectors: {misses} reports of the model differ from the P1 peaks FAIL")
        sys.exit(2)


if __name__ == "__main__":
    main()
