"""P1 detector: frequency-shifted prefix and postfix correlation and peak search.

Run from model/ to write the phasor table of the RTL:
python3 -m zurna.p1 ../rtl/zo_p1_octant.sv
"""

import sys

import numpy as np

from .fixed import round_half_even_shift, saturate

ADDRESS_BITS = 23
PREFIX_LAG = 542
POSTFIX_LAG = 482
ALIGN_DELAY = 964
FILL_LIMIT = 2 * PREFIX_LAG
PHASOR_SHIFT = 6
SUM_SHIFT = 8
SUM_LIMIT = 2047
CORR_SHIFT = 8
THRESH_SHIFT = 8
LEAD_SHIFT = 4

# First octant of the shift phasor, round(64 cos) and round(64 sin) of 2 pi j / 1024
OCTANT_COS = np.rint(64.0 * np.cos(2.0 * np.pi * np.arange(129) / 1024.0)).astype(np.int64)
OCTANT_SIN = np.rint(64.0 * np.sin(2.0 * np.pi * np.arange(129) / 1024.0)).astype(np.int64)


def phasor(k):
    """Phasor W(k) = (cos, sin) for indices k modulo 1024, built by octant symmetry."""
    k = np.asarray(k, dtype=np.int64) & 1023
    quadrant = k >> 8
    rest = k & 255
    mirror = rest > 128
    j = np.where(mirror, 256 - rest, rest)
    c1 = np.where(mirror, OCTANT_SIN[j], OCTANT_COS[j])
    s1 = np.where(mirror, OCTANT_COS[j], OCTANT_SIN[j])
    c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c1, -s1, -c1], s1)
    s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s1, c1, -s1], -c1)
    return np.stack([c, s], axis=-1)


def empty_context():
    """Unit context after reset. One context serves every channel."""
    return {
        "owner": -1,
        "end": 0,
        "fill": 0,
        "reported": False,
        "prefix_sum": (0, 0),
        "postfix_sum": (0, 0),
        "samples": np.zeros((FILL_LIMIT, 2), dtype=np.int64),
        "prefix": np.zeros((ALIGN_DELAY, 2), dtype=np.int64),
    }


def round8(rs16):
    """Correlator samples: 16-bit resampler outputs rounded to 8 bits."""
    return saturate(round_half_even_shift(np.asarray(rs16, dtype=np.int64), 8), 8)


def shift(x, w):
    """x * W rounded back to 8 bits."""
    re = x[:, 0] * w[:, 0] - x[:, 1] * w[:, 1]
    im = x[:, 0] * w[:, 1] + x[:, 1] * w[:, 0]
    v = np.stack([re, im], axis=1)
    return saturate(round_half_even_shift(v, PHASOR_SHIFT), 8)


def round_sum(s):
    """Correlator output: a moving sum rounded to 12 bits, saturated symmetrically."""
    return np.clip(round_half_even_shift(s, SUM_SHIFT), -SUM_LIMIT, SUM_LIMIT)


def conjugate_product(a, b):
    """a * conj(b) on (n, 2) arrays."""
    re = a[:, 0] * b[:, 0] + a[:, 1] * b[:, 1]
    im = a[:, 1] * b[:, 0] - a[:, 0] * b[:, 1]
    return np.stack([re, im], axis=1)


def run(rs16, base, ctx, thresh, channel=0, restart=False):
    """Detect P1 in one acquisition symbol.

    rs16 holds the symbol's resampler outputs, base is sym_sample_base,
    channel is the symbol's channel and restart its sym_restart. ctx is the
    unit's single context, which belongs to the channel that last ran P1.
    Returns (found, pos, corr, ctx).
    """
    mask = (1 << ADDRESS_BITS) - 1
    x = round8(rs16)
    n = x.shape[0]
    if n <= ALIGN_DELAY:
        raise ValueError(f"acquisition window of {n} samples, at least {ALIGN_DELAY + 1} needed")
    ctx = ctx if ctx is not None else empty_context()

    # Decide restore
    restore = ctx["owner"] == channel and int(ctx["end"]) == (base & mask) and not restart
    if restore:
        reported = bool(ctx["reported"])
        fill0 = int(ctx["fill"])
        prefix_sum = np.array(ctx["prefix_sum"], dtype=np.int64)
        postfix_sum = np.array(ctx["postfix_sum"], dtype=np.int64)
        history = np.asarray(ctx["samples"], dtype=np.int64)
        prefix_history = np.asarray(ctx["prefix"], dtype=np.int64)
    else:
        reported = False
        fill0 = 0
        prefix_sum = np.zeros(2, dtype=np.int64)
        postfix_sum = np.zeros(2, dtype=np.int64)
        history = np.zeros((FILL_LIMIT, 2), dtype=np.int64)
        prefix_history = np.zeros((ALIGN_DELAY, 2), dtype=np.int64)

    # Extend the stream with the line contents before base
    xe = np.concatenate([history, x])
    position = (base - FILL_LIMIT + np.arange(FILL_LIMIT + n, dtype=np.int64)) & mask
    now = FILL_LIMIT + np.arange(n)
    fill = np.minimum(fill0 + np.arange(n, dtype=np.int64), FILL_LIMIT)

    # Shift the earlier legs
    prefix_shifted = shift(xe, phasor(-position))
    postfix_shifted = shift(xe, phasor(position + POSTFIX_LAG))

    # Form entering and leaving terms
    prefix_enter = conjugate_product(xe[now], prefix_shifted[now - PREFIX_LAG])
    prefix_leave = conjugate_product(xe[now - PREFIX_LAG], prefix_shifted[now - 2 * PREFIX_LAG])
    postfix_enter = conjugate_product(xe[now], postfix_shifted[now - POSTFIX_LAG])
    postfix_leave = conjugate_product(xe[now - POSTFIX_LAG], postfix_shifted[now - 2 * POSTFIX_LAG])

    # Mask terms until their samples belong to this stream
    prefix_enter *= (fill >= PREFIX_LAG)[:, None]
    prefix_leave *= (fill >= 2 * PREFIX_LAG)[:, None]
    postfix_enter *= (fill >= POSTFIX_LAG)[:, None]
    postfix_leave *= (fill >= 2 * POSTFIX_LAG)[:, None]

    # Accumulate the moving sums
    prefix_sums = prefix_sum + np.cumsum(prefix_enter - prefix_leave, axis=0)
    postfix_sums = postfix_sum + np.cumsum(postfix_enter - postfix_leave, axis=0)

    # Round the correlator outputs to 12 bits
    prefix12 = round_sum(prefix_sums)
    postfix12 = round_sum(postfix_sums)

    # Delay the prefix output
    prefix_extended = np.concatenate([prefix_history, prefix12])
    delayed = prefix_extended[np.arange(n)] * (fill >= ALIGN_DELAY)[:, None]

    # Combine and search the peak
    c_re = delayed[:, 0] * postfix12[:, 0] - delayed[:, 1] * postfix12[:, 1]
    c_im = delayed[:, 0] * postfix12[:, 1] + delayed[:, 1] * postfix12[:, 0]
    metric = np.abs(c_re) + np.abs(c_im)
    pos = int(np.argmax(metric))
    corr = round_half_even_shift(np.array([c_re[pos], c_im[pos]]), CORR_SHIFT)

    # Look ahead on the undelayed prefix output, which leads the metric by 964 samples
    level = np.abs(prefix12).sum(axis=1)
    lead = int(level[n - ALIGN_DELAY:].max())
    aligned = int(np.abs(delayed[pos]).sum())
    ahead = lead > aligned + (aligned >> LEAD_SHIFT)

    # Report a peak with no larger prefix ahead, unless it is the falling
    # side of the previous report
    above = int(metric[pos]) > (int(thresh) >> THRESH_SHIFT)
    found = above and not ahead and (not reported or pos >= POSTFIX_LAG)

    new_ctx = {
        "owner": channel,
        "end": (base + n) & mask,
        "fill": int(min(fill0 + n, FILL_LIMIT)),
        "reported": bool(found),
        "prefix_sum": tuple(int(v) for v in prefix_sums[-1]),
        "postfix_sum": tuple(int(v) for v in postfix_sums[-1]),
        "samples": xe[-FILL_LIMIT:].copy(),
        "prefix": prefix_extended[-ALIGN_DELAY:].copy(),
    }
    return bool(found), pos, (int(corr[0]), int(corr[1])), new_ctx


def waveform(scale=8000, seed=1):
    """P1 symbol of 2,048 samples (C, A, B) as (2048, 2) int64 at about +-scale.

    384 of the 853 used carriers of a 1K symbol carry seeded random BPSK.
    The pattern is not the signalling of the standard, which detection does not need.
    """
    rng = np.random.default_rng(seed)
    used = np.arange(853) - 426
    active = np.sort(rng.choice(used, 384, replace=False))
    spectrum = np.zeros(1024, dtype=np.complex128)
    spectrum[active % 1024] = rng.choice([-1.0, 1.0], 384)
    a = np.fft.ifft(spectrum)
    a *= scale / np.max(np.abs(np.concatenate([a.real, a.imag])))
    t = np.arange(2048)
    shift_up = np.exp(2j * np.pi * t / 1024.0)
    p1 = np.empty(2048, dtype=np.complex128)
    p1[:542] = a[:542] * shift_up[:542]
    p1[542:1566] = a
    p1[1566:] = a[542:] * shift_up[1566:]
    return np.stack([np.rint(p1.real), np.rint(p1.imag)], axis=1).astype(np.int64)


def phasor_rtl():
    """SystemVerilog text of the first-octant phasor table."""
    lines = [
        "// P1 shift phasor, first octant",
        "",
        "module zo_p1_octant (",
        "  input  logic [7:0] index,",
        "  output logic [4:0] versine,",
        "  output logic [5:0] sine",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for j in range(129):
        lines.append(
            f"      8'd{j}: begin versine = 5'd{64 - OCTANT_COS[j]}; sine = 6'd{OCTANT_SIN[j]}; end"
        )
    lines += [
        "      default: begin versine = 5'd0; sine = 6'd0; end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    with open(sys.argv[1], "w", encoding="ascii") as out:
        out.write(phasor_rtl())
