"""Symbol sequence of zurna_ofe, end to end."""

import numpy as np

from . import derot, fft, guard, loops, p1, pilot, resamp
from .fixed import wrap

ADDRESS_BITS = 23
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
GUARD_PER_1K = (8, 32, 64, 76, 128, 152, 256)
STREAM_EXTRA = 64


class Memory:
    """Word memory with sample and carrier access."""

    def __init__(self, memory):
        self.words = memory

    def word(self, address):
        if isinstance(self.words, dict):
            return self.words.get(address, 0)
        return int(self.words[address])

    def write(self, address, data):
        self.words[address] = data

    def samples(self, addresses):
        """Raw 12-bit samples at sample addresses, shape (n, 2)."""
        addresses = np.asarray(addresses, dtype=np.int64) & ADDRESS_MASK
        out = np.empty((addresses.shape[0], 2), dtype=np.int64)
        cache = {}
        for n, address in enumerate(addresses.tolist()):
            word_address = address >> 3
            if word_address not in cache:
                cache[word_address] = self.word(word_address)
            point = (cache[word_address] >> (32 * (address & 7))) & 0xFFFFFFFF
            out[n, 0] = point & 0xFFF
            out[n, 1] = (point >> 16) & 0xFFF
        return wrap(out, 12)

    def carriers(self, carrier_addr, indices):
        """16-bit carriers at the given bins of a symbol, shape (n, 2)."""
        out = np.empty((len(indices), 2), dtype=np.int64)
        for n, k in enumerate(indices):
            word = self.word((carrier_addr + (k >> 3)) & 0xFFFFF)
            point = (word >> (32 * (k & 7))) & 0xFFFFFFFF
            out[n, 0] = point & 0xFFFF
            out[n, 1] = point >> 16
        return wrap(out, 16)


def decode(descriptor):
    """Descriptor fields and validity."""
    d = int(descriptor)
    fields = {
        "chan": d & 7,
        "size": (d >> 3) & 7,
        "guard": (d >> 6) & 7,
        "acq": bool((d >> 9) & 1),
        "restart": bool((d >> 10) & 1),
        "adj": int(wrap((d >> 12) & 0xFF, 8)),
        "sample": (d >> 20) & 0xFFFFF,
        "carrier": (d >> 40) & 0xFFFFF,
        "tag": (d >> 60) & 0xF,
    }
    size, code = fields["size"], fields["guard"]
    fields["valid"] = size <= 5 and code != 7 and not (size == 5 and code == 6)
    if fields["valid"]:
        fields["ng"] = GUARD_PER_1K[code] << size
        fields["n"] = 1024 << size
    return fields


def pack_carriers(carriers, carrier_addr):
    """Carrier words in ascending address order as (address, data)."""
    values = (carriers[:, 0] & 0xFFFF) | ((carriers[:, 1] & 0xFFFF) << 16)
    words = []
    for w in range(carriers.shape[0] // 8):
        data = 0
        for p in range(8):
            data |= int(values[8 * w + p]) << (32 * p)
        words.append(((carrier_addr + w) & 0xFFFFF, data))
    return words


def cp_positions(cfg, size):
    """CP bin indices of one FFT size from the CP memory image."""
    first = cfg["cp_base"][size]
    count = cfg["cp_count"][size]
    flat = [index for word in cfg["cp_memory"] for index in word]
    return flat[8 * first: 8 * first + count]


def status_word(fields, p1_found, loop_status, sat_count):
    """Status word of a valid symbol with no dropped responses."""
    word = fields["chan"] | (fields["tag"] << 3)
    word |= int(p1_found) << 7
    word |= int(loop_status["tlock"]) << 9
    word |= int(loop_status["flock"]) << 10
    word |= int(loop_status["restored"]) << 11
    word |= (loop_status["terr"] & 0xFFF) << 12
    word |= (loop_status["ferr"] & 0xFFFF) << 24
    word |= (loop_status["drift"] & 0xFFF) << 40
    word |= (min(sat_count, 255) & 0xFF) << 52
    return word


def error_word(fields):
    return fields["chan"] | (fields["tag"] << 3) | (1 << 8)


def new_state():
    """Every unit's context after a core reset."""
    return {
        "loops": [loops.new_context() for _ in range(8)],
        "derot": [0] * 8,
        "resamp": [0] * 8,
        "guard": [guard.empty_context() for _ in range(8)],
        "pilot": [{"valid": False, "carrier": 0, "size": 0} for _ in range(8)],
        "p1": p1.empty_context(),
        "p1_position": 0,
    }


def run_symbol(memory, fields, cfg, state, trace=None):
    """Process one valid descriptor, return its carrier writes and status."""
    chan = fields["chan"]
    size, n, ng = fields["size"], fields["n"], fields["ng"]
    span = ng + n

    # load the channel's loops
    shadow = loops.load(state["loops"][chan], fields["adj"], fields["restart"])
    base = (8 * fields["sample"] + shadow["offset"]) & ADDRESS_MASK

    # main stream through the derotator and the resampler
    stream = memory.samples((base - 1 + np.arange(span + STREAM_EXTRA)) & ADDRESS_MASK)
    rotated, derot_ctx = derot.run(stream, {"phase": state["derot"][chan], "freq": shadow["freq"]}, span)
    resampled, advance, resamp_ctx = resamp.run(rotated, {"mu": state["resamp"][chan], "delta": shadow["delta"]}, span)

    # FFT of the N samples after the guard
    carriers, sat_count = fft.run(resampled[ng:span], size, cfg["shift1"], cfg["shift2"])

    # P1 on acquisition symbols
    p1_found, p1_corr = False, (0, 0)
    if fields["acq"]:
        p1_found, p1_pos, p1_corr, state["p1"] = p1.run(resampled, base, state["p1"], cfg["p1_thresh"], chan, restart=fields["restart"])

        # P1_POSITION register
        if p1_found:
            position = (shadow["offset"] + p1_pos) & 0x3FFFF
            state["p1_position"] = position | (chan << 20) | (fields["tag"] << 24) | (1 << 31)

    # guard correlation on the raw samples
    g_valid, g_err, _, state["guard"][chan] = guard.run(memory.samples, base, size, ng, fields["restart"],
                                                        state["guard"][chan], shadow["delta"], shadow["dsize"])

    # pilots against the previous symbol's carriers, read before this symbol's writes
    positions = cp_positions(cfg, size)
    previous = state["pilot"][chan]
    pl_valid = previous["valid"] and not fields["restart"] and previous["size"] == size
    prev16 = memory.carriers(previous["carrier"], range(n)) if pl_valid else None
    pl_valid, pl_a, pl_b = pilot.run(carriers, prev16, positions)

    # carrier writes
    writes = pack_carriers(carriers, fields["carrier"])
    for address, data in writes:
        memory.write(address, data)

    # loop update and contexts
    inputs = {
        "adj": fields["adj"], "restart": fields["restart"], "size": size, "ng": ng,
        "rs_adv": advance, "g_valid": g_valid, "g_err": g_err,
        "acq": fields["acq"], "p1_found": p1_found, "p1_corr": p1_corr,
        "pl_valid": pl_valid, "pl_a": pl_a, "pl_b": pl_b,
    }
    state["loops"][chan], loop_status = loops.update(state["loops"][chan], inputs,
                                                     {"gain_t": cfg["gain_t"], "gain_f": cfg["gain_f"]})
    state["derot"][chan] = derot_ctx["phase"]
    state["resamp"][chan] = resamp_ctx["mu"]
    state["pilot"][chan] = {"valid": True, "carrier": fields["carrier"], "size": size}

    # loop state after each symbol, for case reports
    if trace is not None:
        trace.append({"chan": chan, "base": base, "adv": advance, "mu": state["resamp"][chan],
                      "g_err": g_err, "pl_valid": pl_valid, "p1_found": p1_found, "p1_corr": p1_corr,
                      "loops": dict(state["loops"][chan]), "status": loop_status, "sat": sat_count})
    return writes, status_word(fields, p1_found, loop_status, sat_count)


def run_symbols(memory, descriptors, cfg, trace=None):
    """Run descriptors in order from reset.

    memory maps word addresses to 256-bit integers (a dict or a list) and
    receives every carrier write. cfg holds shift1, shift2, p1_thresh,
    gain_t, gain_f, cp_base and cp_count (six entries each) and cp_memory
    (256 words of eight bin indices). Returns the carrier writes as
    (address, data) in order and the status words.
    """
    words = Memory(memory)
    state = new_state()
    writes, status = [], []
    for descriptor in descriptors:
        fields = decode(descriptor)
        if not fields["valid"]:
            status.append(error_word(fields))
            continue
        symbol_writes, word = run_symbol(words, fields, cfg, state, trace)
        writes.extend(symbol_writes)
        status.append(word)
    return writes, status
