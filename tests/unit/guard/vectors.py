#!/usr/bin/env python3
"""Guard correlator unit vectors."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import gen_cases  # noqa: E402
from zurna import guard, top  # noqa: E402

MEMORY_SAMPLES = 1 << 21
SNR_DB = 40.0
INTERPOLATION_TAPS = 32

# Largest |err| that correctly placed symbols may give, with or without a sampling offset
TERR_BOUND = 16

# Stated sample range of a symbol around its base: base - N - Ng - 1 to base + Ng + N + 192
RANGE_BEFORE = 1
RANGE_AFTER = 192


def ofdm_symbols(rng, n, ng, count, level):
    """Raw 12-bit samples of consecutive OFDM-like symbols with true guards."""
    used = rng.random(n) < 0.85
    pieces = []
    for _ in range(count):
        carriers = (rng.choice([-1.0, 1.0], n) + 1j * rng.choice([-1.0, 1.0], n)) * used
        body = np.fft.ifft(carriers) * np.sqrt(n) * level / np.sqrt(2.0)
        symbol = np.concatenate([body[n - ng:], body])
        pieces.append(symbol)
    stream = np.concatenate(pieces)
    stream = stream + rng.normal(0.0, level * 0.05, stream.shape) * (1 + 1j)
    raw = np.stack([np.rint(stream.real), np.rint(stream.imag)], axis=1)
    return np.clip(raw, -2048, 2047).astype(np.int64)


def clock_offset_symbols(rng, size, code, ppm, count, snr_db=SNR_DB):
    """Raw 12-bit samples of OFDM with boosted CPs, taken by a clock ppm fast.

    Returns the samples and the sample positions of the symbols that follow
    the first one, which only feeds the lagged streams.
    """
    n = 1024 << size
    span = n + (top.GUARD_PER_1K[code] << size)
    nominal = gen_cases.ofdm_stream(rng, size, code, count + 1)
    rate = 1.0 + ppm * 1e-6
    length = int(np.ceil((count + 1) * span * rate)) + 2 * guard.GUARD_TAIL

    # Interpolate with a windowed sinc
    time = np.arange(length) / rate
    whole = np.floor(time).astype(np.int64)
    fraction = time - whole
    window = np.blackman(2 * INTERPOLATION_TAPS + 2)[1:-1]
    signal = np.zeros(length, dtype=np.complex128)
    for tap in range(-INTERPOLATION_TAPS + 1, INTERPOLATION_TAPS + 1):
        index = whole + tap
        inside = (index >= 0) & (index < nominal.size)
        weight = np.sinc(fraction - tap) * np.interp(fraction - tap, np.arange(-INTERPOLATION_TAPS, INTERPOLATION_TAPS),
                                                      window)
        signal[inside] += weight[inside] * nominal[index[inside]]

    # Add noise at the SNR, the stream having unit power
    noise_rms = 10.0 ** (-snr_db / 20.0) / np.sqrt(2.0)
    signal += (rng.normal(0.0, noise_rms, length) + 1j * rng.normal(0.0, noise_rms, length))
    starts = [int(round((index + 1) * span * rate)) for index in range(count)]
    return gen_cases.quantize(signal), starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(7)

    # Lay out the signal regions: (first address, size, Ng, symbols)
    regions = {
        "1K": (0x02000, 0, 256, 8),
        "2K": (0x06000, 1, 64, 3),
        "4K": (0x0A000, 2, 512, 3),
    }
    # Fill the first 2**19 samples with the draws of a smaller memory, so that
    # the regions below keep their samples.
    memory = np.zeros((MEMORY_SAMPLES, 2), dtype=np.int64)
    memory[:1 << 19] = rng.integers(-300, 300, (1 << 19, 2))
    memory[1 << 19:] = np.random.default_rng(8).integers(-300, 300, (MEMORY_SAMPLES - (1 << 19), 2))
    for start, size, ng, count in regions.values():
        n = 1024 << size
        raw = ofdm_symbols(rng, n, ng, count, 380.0)
        memory[start:start + len(raw)] = raw

    # Hold one region constant, so that every position of the search ties
    memory[0x10000:0x11000] = [700, -300]

    # Lay out the clock offset regions: (name, channel, size, guard code, ppm, deltas)
    offset_regions = [
        ("4K 1/32, 0 ppm", 4, 2, 1, 0.0, [0] * 6),
        ("4K 1/32, +250 ppm", 5, 2, 1, 250.0, [4194] * 8),
        ("4K 1/32, -250 ppm", 6, 2, 1, -250.0, [-4194] * 6),
        ("4K 1/32, +122 ppm", 7, 2, 1, 122.0, [2048, 2048, 2047, 2048, 2047, 2047]),
        ("32K 1/128, 0 ppm", 4, 5, 0, 0.0, [0] * 3),
        ("32K 1/128, +30 ppm", 5, 5, 0, 30.0, [503] * 4),
    ]
    offset_symbols = []
    positions = {}
    start = 0x11000
    for name, chan, size, code, ppm, deltas in offset_regions:
        raw, starts = clock_offset_symbols(rng, size, code, ppm, len(deltas))
        assert start + len(raw) <= MEMORY_SAMPLES
        memory[start:start + len(raw)] = raw
        ng = top.GUARD_PER_1K[code] << size
        for index, (position, delta) in enumerate(zip(starts, deltas)):
            offset_symbols.append((f"{name}, {index}", chan, start + position, size, ng, delta, size, 0, name))
        positions[name] = [start + position for position in starts]
        start += len(raw)

    # A step that the pilots of 1K symbols left from noise alone must not
    # cost the larger symbols that follow without restart their guard peak.
    # Each stream pair is four 1K guard 1/4 symbols, restart on the first,
    # then three 32K guard 1/128 symbols at 15 dB with no sampling offset.
    # The first two 32K symbols load the step of the 1K pilots, and the third
    # one a step from the pilots of the 32K symbols.
    for seed, step in ((31, 512), (32, -336), (33, 400), (34, -448)):
        name = f"1K then 32K, step {step}"
        stream_rng = np.random.default_rng(seed)
        for size, code, count, deltas, sizes in ((0, 6, 4, [0, 0, step // 2, step], [0] * 4),
                                                  (5, 0, 3, [step, step, step // 8], [0, 0, 5])):
            raw, starts = clock_offset_symbols(stream_rng, size, code, 0.0, count, snr_db=15.0)
            assert start + len(raw) <= MEMORY_SAMPLES
            memory[start:start + len(raw)] = raw
            ng = top.GUARD_PER_1K[code] << size
            for index, (position, delta, dsize) in enumerate(zip(starts, deltas, sizes)):
                restart = int(size == 0 and index == 0)
                offset_symbols.append((f"{name}, {(1024 << size) // 1024}K {index}", 6, start + position, size, ng,
                                       delta, dsize, restart, name))
            start += len(raw)
        offset_regions.append((name,))

    def true_start(region, index):
        start, size, ng, _ = regions[region]
        return start + index * (ng + (1024 << size))

    # Symbols: (case name, channel, region, symbol index, start offset, size, Ng, restart, delta, size of
    # the symbol whose pilots set delta, terr bound applies)
    plan = [
        ("late start, first symbol", 0, "1K", 0, 5, 0, 256, 1, 0, 0, 0),
        ("restored continuation", 0, "1K", 1, 5, 0, 256, 0, 0, 0, 0),
        ("early start, other channel", 1, "2K", 0, -7, 1, 64, 0, 0, 1, 0),
        ("restored, early", 0, "1K", 2, -3, 0, 256, 0, 0, 0, 0),
        ("restart flag", 1, "2K", 1, -7, 1, 64, 1, 0, 1, 0),
        ("end before base", 0, "1K", 3, 127, 0, 256, 0, 0, 0, 0),
        ("restored after a jump", 0, "1K", 4, -10, 0, 256, 0, 0, 0, 0),
        ("guard length changed", 0, "1K", 5, 2, 0, 128, 0, 0, 0, 0),
        ("4K, late", 2, "4K", 0, 9, 2, 512, 0, 0, 2, 0),
        ("4K, restored", 2, "4K", 1, 9, 2, 512, 0, 0, 2, 0),
        ("size changed", 2, "4K", 2, 0, 1, 512, 0, 0, 1, 0),
        ("end beyond E - 128", 0, "1K", 5, -120, 0, 128, 0, 0, 0, 0),
        ("restored at the limit", 1, "2K", 2, "limit", 1, 64, 0, 0, 1, 0),
        ("one past the limit", 1, "2K", 2, "past", 1, 64, 0, 0, 1, 0),
        ("ties, first maximum wins", 3, None, 0, "flat", 0, 32, 1, 0, 0, 0),
        ("largest delta", 3, "1K", 6, 2, 0, 256, 0, 0x7FFFFF, 0, 0),
        ("smallest delta", 3, "2K", 2, 4, 1, 64, 0, -0x800000, 1, 0),
        ("negative half rounds up", 3, "1K", 7, 0, 0, 256, 0, -8192, 0, 0),
    ]
    plan += [(name, chan, None, 0, position, size, ng, restart, delta, dsize, 1)
             for name, chan, position, size, ng, delta, dsize, restart, _ in offset_symbols]

    # Steps of one sample of lag and beyond. At 4K guard 1/32 a step of 2,804
    # gives k = 1, whose streams start at the first sample of the stated
    # range. A 32K step of 167 ppm and a 4K step of 1,500 ppm give k = 5 and
    # 6 when k is not bounded.
    plan += [
        ("4K, k = 1 at the range start", 6, None, 0, positions["4K 1/32, -250 ppm"][2], 2, 128, 1, 2804, 2, 0),
        ("32K, step of 167 ppm", 6, None, 0, positions["32K 1/128, +30 ppm"][3], 5, 256, 1, 2804, 5, 0),
        ("4K, step of 1,500 ppm", 6, None, 0, positions["4K 1/32, +250 ppm"][4], 2, 128, 1, 25166, 2, 0),
        ("4K, step of -1,500 ppm", 6, None, 0, positions["4K 1/32, -250 ppm"][3], 2, 128, 1, -25166, 2, 0),
    ]

    contexts = {chan: guard.empty_context() for chan in range(8)}
    lines = []
    errors = {}
    outside = 0
    for name, chan, region, index, offset, size, ng, restart, delta, dsize, bound in plan:
        ctx = contexts[chan]
        n = 1024 << size
        span = ng + n
        lag = guard.lag(size, delta, dsize)
        if isinstance(offset, int) and region is None:
            base = offset
        elif offset == "limit":
            base = ctx["end"] - span + guard.GUARD_TAIL + 1
        elif offset == "past":
            base = ctx["end"] - span + guard.GUARD_TAIL
        elif offset == "flat":
            base = 0x10000 + 1500
        else:
            base = true_start(region, index) + offset
        first, count, restore = guard.plan(base, size, ng, delta, dsize, restart, ctx)
        valid, err, metric, contexts[chan] = guard.run(memory, base, size, ng, restart, ctx, delta, dsize)
        assert base - ng - lag >= 0 and first + count <= MEMORY_SAMPLES
        print(f"vectors: {name:28s} chan {chan} base {base:7d} lag {lag:5d} restore {int(restore)} "
              f"count {count:5d} err {err:4d} metric {metric}")

        # hold the model's streams to the stated sample range
        low, high = base - n - ng - RANGE_BEFORE, base + ng + n + RANGE_AFTER
        for stream, address in enumerate(guard.stream_addresses(first, ng, lag)):
            if address < low or address + count - 1 > high:
                outside += 1
                print(f"vectors: FAIL {name}: stream {stream} reads samples {address} to {address + count - 1}, "
                      f"outside the stated range {low} to {high}")
        word = (chan | size << 3 | ng << 6 | restart << 20 | base << 21 | first << 44
                | count << 67 | (err & 0xFFF) << 83 | metric << 95 | int(restore) << 127
                | (delta & 0xFFFFFF) << 128 | lag << 152 | dsize << 168 | bound << 171)
        lines.append(f"{word:048x}")
        errors.setdefault(name.rsplit(",", 1)[0], []).append(err)

    # Check that the offset regions find their symbols as well as the 0 ppm ones
    failed = outside > 0
    for name, *_ in offset_regions:
        worst = max(abs(err) for err in errors[name])
        verdict = "ok" if worst <= TERR_BOUND else "FAIL"
        failed |= worst > TERR_BOUND
        print(f"vectors: {name:26s} err {errors[name]} largest {worst} (bound {TERR_BOUND}) {verdict}")

    rounded = guard.round_samples(memory)
    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        for i, q in rounded:
            f.write(f"{(q & 0xFF) << 8 | (i & 0xFF):04x}\n")
    with open(os.path.join(args.out, "symbols.hex"), "w") as f:
        f.write(f"{len(lines):048x}\n")
        f.write("\n".join(lines) + "\n")
    print(f"vectors: {len(lines)} symbols written to {args.out}")

    # Exit code 2 leaves run.sh to check the RTL all the same.
    if failed:
        print("vectors: FAIL, the model reads outside the stated range or gives err beyond the bound")
        sys.exit(2)


if __name__ == "__main__":
    main()
