"""Timing and frequency loops of zo_loops."""

from .fixed import round_half_even_shift, saturate, wrap

# arctan(2^-i) in units of 2 pi / 2^20, rounded to nearest
ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)

ANGLE_BITS = 20
QUARTER_TURN = 1 << (ANGLE_BITS - 2)
NORM_BITS = 16
LOCK_RANGE = 2
LOCK_FREQ = 256


def _rhe(x, shift):
    return int(round_half_even_shift(int(x), shift))


def _wrap(x, bits):
    return int(wrap(int(x), bits))


def _sat(x, bits):
    return int(saturate(int(x), bits))


def normalize_shift(x, y):
    """Right shift that brings x and y into 17-bit two's complement."""
    magnitude = (x ^ (x >> 63)) | (y ^ (y >> 63))
    return max(0, magnitude.bit_length() - NORM_BITS)


def cordic_angle(x, y):
    """Angle of x + jy in units of 2 pi / 2^20, as zo_cordic computes it."""
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0

    # normalize by a common floor shift
    shift = normalize_shift(x, y)
    x >>= shift
    y >>= shift

    # rotate into the right half plane
    if y >= 0:
        x, y, z = y, -x, QUARTER_TURN
    else:
        x, y, z = -y, x, -QUARTER_TURN

    # vectoring iterations
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return _wrap(z, ANGLE_BITS)


def load(ctx, adj, restart):
    """Shadow values of zo_loops one cycle after ctx_load."""
    clear = restart or not ctx["valid"]
    offset = 0 if clear else ctx["offset"]
    return {
        "offset": offset - 8 * adj,
        "freq": 0 if clear else ctx["freq"],
        "delta": 0 if clear else ctx["delta"],
        "dsize": 0 if clear else ctx["dsize"],
        "jump": False if clear else ctx["jump"],
        "pending": 0 if clear else ctx["pending"],
        "restored": not clear,
    }


def new_context():
    return {"valid": False, "offset": 0, "freq": 0, "delta": 0, "dsize": 0, "jump": False, "pending": 0}


def direction(terr):
    """Sign of a timing error outside the lock range, else 0."""
    if terr > LOCK_RANGE:
        return 1
    if terr < -LOCK_RANGE:
        return -1
    return 0


def update(ctx, inputs, cfg):
    """Update one channel's loops after a symbol.

    ctx holds valid, offset, freq, delta, dsize, jump and pending. inputs holds adj, restart,
    size, ng, rs_adv, g_valid, g_err, acq, p1_found, p1_corr (i, q), pl_valid,
    pl_a and pl_b (i, q). cfg holds gain_t and gain_f.
    """
    shadow = load(ctx, inputs["adj"], inputs["restart"])
    size = inputs["size"]
    log2n = 10 + size
    n_total = inputs["ng"] + (1024 << size)

    # timing error, applied when two data symbols agree on its direction
    terr = inputs["g_err"] if inputs["g_valid"] else 0
    terr_direction = 0 if inputs["acq"] else direction(terr)
    apply = terr_direction != 0 and terr_direction == shadow["pending"]
    offset = _sat(shadow["offset"] + inputs["rs_adv"] - n_total + (terr if apply else 0), 16)

    # pilot angles
    ferr = 0
    drift = 0
    if inputs["pl_valid"]:
        a_i, a_q = inputs["pl_a"]
        b_i, b_q = inputs["pl_b"]
        angle_a = cordic_angle(a_i, a_q)
        angle_b = cordic_angle(b_i, b_q)
        angle_sum = cordic_angle(a_i + b_i, a_q + b_q)
        ferr = _wrap(_rhe(angle_sum, 4), 16)
        drift = _wrap(_rhe(_wrap(angle_b - angle_a, ANGLE_BITS), 8), 12)

    # pilot terms left out after a window move and on acquisition windows
    hold = shadow["jump"] or inputs["acq"]

    # frequency word
    freq_step = 0 if hold else _rhe(ferr << 16, log2n + cfg["gain_f"])
    p1_step = 0
    if inputs["p1_found"]:
        p1_i, p1_q = inputs["p1_corr"]
        p1_angle = _wrap(_rhe(cordic_angle(p1_i, p1_q), 4), 16)
        p1_step = _rhe(p1_angle << 16, 10 + cfg["gain_f"])
    freq = _wrap(shadow["freq"] + freq_step + p1_step, 32)

    # resampler step deviation
    delta_step = 0 if hold else _rhe(drift << 13, log2n + cfg["gain_t"])
    delta = _sat(shadow["delta"] + delta_step, 24)

    new_ctx = {
        "valid": True,
        "offset": offset,
        "freq": freq,
        "delta": delta,
        "dsize": size if inputs["pl_valid"] and not hold else shadow["dsize"],
        "jump": apply,
        "pending": 0 if apply else terr_direction,
    }
    status = {
        "tlock": bool(inputs["g_valid"] and abs(terr) <= LOCK_RANGE),
        "flock": bool(inputs["pl_valid"] and abs(ferr) < LOCK_FREQ),
        "restored": shadow["restored"],
        "terr": terr,
        "ferr": ferr,
        "drift": drift,
    }
    return new_ctx, status
