#!/usr/bin/env python3
"""Vectors for the zo_cordic and zo_loops testbenches."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from zurna import loops  # noqa: E402
from zurna.fixed import round_half_even_shift, wrap  # noqa: E402


def mask(value, bits):
    return int(value) & ((1 << bits) - 1)


def random_component(rng, bits):
    magnitude = rng.randrange(0, bits + 1)
    if magnitude == 0:
        return rng.choice([0, 1, -1])
    top = (1 << (magnitude - 1)) - 1
    return rng.randint(-top - 1, top)


def cordic_vectors(rng):
    points = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1),
              ((1 << 28) - 1, 0), (-(1 << 28), 0), (0, -(1 << 28)),
              (-(1 << 28), -(1 << 28)), ((1 << 28) - 1, (1 << 28) - 1),
              (65535, -65536), (-65536, 65535), (-65536, 0), (-65536, -1)]
    for _ in range(2000):
        bits = rng.randrange(1, 30)
        points.append((random_component(rng, bits), random_component(rng, bits)))
    return [(x, y, loops.cordic_angle(x, y)) for x, y in points]


def symbol_inputs(rng, chan, drift_only=False):
    size = 0 if drift_only else rng.randrange(0, 6)
    guard = rng.randrange(0, 7)
    if size == 5 and guard == 6:
        guard = 5
    ng = (8, 32, 64, 76, 128, 152, 256)[guard] << size
    n_total = ng + (1024 << size)
    adj = rng.choice([0, 0, 0, 1, -1, rng.randint(-128, 127)])
    rs_adv = n_total + rng.choice([0, 0, 1, -1, rng.randint(-40, 40), rng.randint(-n_total, 65535 - n_total)])
    g_valid = rng.random() < 0.9
    g_err = rng.choice([0, 0, 1, -1, 2, -3, rng.randint(-2048, 2047)])
    acq = rng.random() < 0.3
    p1_found = acq and rng.random() < 0.6
    pl_valid = rng.random() < 0.8
    a = (random_component(rng, 28), random_component(rng, 28))
    b = (random_component(rng, 28), random_component(rng, 28))
    restart = rng.random() < 0.1
    if drift_only:
        adj, restart, g_err, rs_adv, acq, p1_found, pl_valid = 0, False, 0, n_total, False, False, True
        a = (1 << 26, 0)
        b = (-(1 << 26), 1 << 20)
    return {
        "chan": chan, "adj": adj, "restart": restart, "size": size, "ng": ng,
        "rs_adv": rs_adv, "g_valid": g_valid, "g_err": g_err,
        "acq": acq, "p1_found": p1_found,
        "p1_corr": (random_component(rng, 16), random_component(rng, 16)),
        "pl_valid": pl_valid, "pl_a": a, "pl_b": b,
    }


def directed_symbol(chan, adj=0, restart=False, acq=False, g_err=None, pilots=None, p1_corr=None):
    """A 1K guard 1/4 symbol with no drift, and no pilots unless given."""
    return {
        "chan": chan, "adj": adj, "restart": restart, "size": 0, "ng": 256,
        "rs_adv": 1280, "g_valid": g_err is not None, "g_err": g_err or 0,
        "acq": acq, "p1_found": p1_corr is not None, "p1_corr": p1_corr or (0, 0),
        "pl_valid": pilots is not None, "pl_a": (pilots or ((0, 0), (0, 0)))[0],
        "pl_b": (pilots or ((0, 0), (0, 0)))[1], "gains": (0, 0),
    }


def p1_term(p1_corr, gain_f):
    """P1 term p of the frequency word, as doc/numerics/control.rst gives it."""
    angle = int(wrap(round_half_even_shift(loops.cordic_angle(*p1_corr), 4), 16))
    return int(round_half_even_shift(angle << 16, 10 + gain_f))


def directed_plan():
    """Offsets driven past 16 bits by adj, and the loops on acquisition symbols.

    Each entry is the symbol's inputs and the load that the specification
    gives for it, as (offset, F, D, reason), or None where the entry sets no
    expectation. The offset is 8 x (sample - adj) + offset taken whole.
    """
    plan = []

    # climb with adj -128 (offset + 1,024 a symbol), then fall with adj +127
    for chan, adj in ((3, -128), (4, 127)):
        offset = 0
        for index in range(40):
            loaded = (0 if index == 0 else offset) - 8 * adj
            plan.append((directed_symbol(chan, adj=adj, restart=(index == 0), g_err=0), (loaded, 0, 0, "offset")))
            offset = max(-32768, min(32767, loaded))

    # acquisition symbols late by 40 samples never move the window
    plan.append((directed_symbol(5, restart=True, g_err=0), (0, 0, 0, "offset")))
    for _ in range(6):
        plan.append((directed_symbol(5, acq=True, g_err=40), (0, 0, 0, "acquisition")))

    # data symbols late by 40 move it on the second agreeing symbol
    plan.append((directed_symbol(5, g_err=40), (0, 0, 0, "offset")))
    plan.append((directed_symbol(5, g_err=40), (0, 0, 0, "offset")))
    plan.append((directed_symbol(5, g_err=0), (40, 0, 0, "offset")))

    # Acquisition windows of another mode compare noise as pilots, so only
    # the P1 term may enter F and nothing enters D. The pilot sums below
    # give ferr and drift far from 0.
    quarter = ((1 << 26, 0), (0, 1 << 26))
    skewed = ((-(1 << 25), 3 << 24), (5 << 23, -(1 << 24)))
    small = ((12345, -6789), (-4321, 9876))
    acquisition = [
        dict(pilots=quarter),
        dict(pilots=skewed),
        dict(pilots=quarter, p1_corr=(21000, -9000)),
        dict(pilots=small),
        dict(pilots=skewed, p1_corr=(-3000, -14000)),
        dict(pilots=quarter),
    ]
    plan.append((directed_symbol(6, restart=True, g_err=0), (0, 0, 0, "acquisition")))
    freq = 0
    for index, symbol in enumerate(acquisition):
        plan.append((directed_symbol(6, acq=True, g_err=(-1) ** index * 9, **symbol),
                     (0, freq, 0, "acquisition")))
        if "p1_corr" in symbol:
            freq = int(wrap(freq + p1_term(symbol["p1_corr"], 0), 32))

    # the next data symbol starts from the P1 terms alone
    plan.append((directed_symbol(6, g_err=0, pilots=quarter), (0, freq, 0, "acquisition")))
    plan.append((directed_symbol(6, g_err=0), None))
    return plan


def loops_vectors(rng):
    contexts = [loops.new_context() for _ in range(8)]
    plan = [(chan, None, None) for chan in [rng.randrange(8) for _ in range(600)] + [7] * 600 + list(range(8))]
    plan += [(inputs["chan"], inputs, loaded) for inputs, loaded in directed_plan()]
    lines = []
    loads = []
    saturated = 0
    misses = 0
    for index, (chan, directed, loaded) in enumerate(plan):
        inputs = directed or symbol_inputs(rng, chan, drift_only=(600 <= index < 1200))
        cfg = {"gain_t": rng.randrange(16), "gain_f": rng.randrange(16)}
        if 600 <= index < 1200:
            cfg["gain_t"] = 0
        if "gains" in inputs:
            cfg["gain_t"], cfg["gain_f"] = inputs["gains"]
        shadow = loops.load(contexts[chan], inputs["adj"], inputs["restart"])

        # hold the model to the specification on the directed symbols
        if loaded is not None:
            got = (shadow["offset"], shadow["freq"], shadow["delta"])
            if got != loaded[:3]:
                misses += 1
                print("make_vectors: vector %d channel %d (%s) loads O %d F %d D %d, the specification gives "
                      "O %d F %d D %d" % ((index, chan, loaded[3]) + got + loaded[:3]))
            loads.append((index, loaded))
        saturated += shadow["delta"] in (-(1 << 23), (1 << 23) - 1)
        contexts[chan], status = loops.update(contexts[chan], inputs, cfg)
        fields = [
            (chan, 3), (inputs["adj"], 8), (inputs["restart"], 1), (inputs["size"], 3),
            (inputs["ng"], 14), (inputs["rs_adv"], 16), (inputs["g_valid"], 1),
            (inputs["g_err"], 12), (inputs["acq"], 1), (inputs["p1_found"], 1),
            (inputs["p1_corr"][0], 16), (inputs["p1_corr"][1], 16),
            (inputs["pl_valid"], 1),
            (inputs["pl_a"][0], 28), (inputs["pl_a"][1], 28),
            (inputs["pl_b"][0], 28), (inputs["pl_b"][1], 28),
            (cfg["gain_t"], 4), (cfg["gain_f"], 4),
            (shadow["offset"], 17), (shadow["freq"], 32), (shadow["delta"], 24),
            (status["tlock"], 1), (status["flock"], 1), (status["restored"], 1),
            (status["terr"], 12), (status["ferr"], 16), (status["drift"], 12),
        ]
        lines.append(" ".join("%x" % mask(v, b) for v, b in fields))
    return lines, loads, saturated, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(20261220)

    print("make_vectors: CORDIC angles")
    cordic = cordic_vectors(rng)
    with open(os.path.join(args.out, "cordic.txt"), "w") as handle:
        handle.write("%d\n" % len(cordic))
        for x, y, angle in cordic:
            handle.write("%x %x %x\n" % (mask(x, 29), mask(y, 29), angle & 0xFFFFF))

    print("make_vectors: loop updates")
    lines, loads, saturated, misses = loops_vectors(rng)
    with open(os.path.join(args.out, "loops.txt"), "w") as handle:
        handle.write("%d\n" % len(lines))
        for line in lines:
            handle.write(line + "\n")

    # loads that the specification fixes, for the RTL's own check
    with open(os.path.join(args.out, "loads.txt"), "w") as handle:
        handle.write("%d\n" % len(loads))
        for index, (offset, freq, delta, reason) in loads:
            handle.write("%x %x %x %x %s\n" % (index, mask(offset, 17), mask(freq, 32), mask(delta, 24), reason))
    print("make_vectors: %d angles, %d updates, %d loads of a saturated step deviation, %d loads fixed by the specification"
          % (len(cordic), len(lines), saturated, len(loads)))

    # Exit code 2 leaves run.sh to check the RTL all the same.
    if misses:
        print("make_vectors: FAIL, %d directed loads differ from the specification" % misses)
        sys.exit(2)


if __name__ == "__main__":
    main()
