#!/usr/bin/env python3
# =============================================================================
# ifec_model.py: reference model of the IFEC decoder slice
# =============================================================================

import argparse
from collections import namedtuple

CODE_BITS     = 62
INFO_BITS     = 56
PARITY_BITS   = 6
SECTIONS      = 31
PRIMITIVE     = 0b1000011
LLR_MIN       = -8
LLR_MAX       = 7
CLIP_DEFAULT  = 31
PAIR_PATTERNS = ((0, 0), (0, 1), (1, 0), (1, 1))

Decoded = namedtuple("Decoded", "llrs outputs decisions corrected")


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------

def parity_columns():
    columns = []
    value = 1
    for _ in range(CODE_BITS):
        columns.append(value)
        value <<= 1
        if value & (1 << PARITY_BITS):
            value ^= PRIMITIVE
    return columns


COLUMNS = parity_columns()


def syndrome(bits):
    result = 0
    for bit, column in zip(bits, COLUMNS):
        if bit:
            result ^= column
    return result


def encode(info):
    if len(info) != INFO_BITS:
        raise ValueError("expected %d information bits" % INFO_BITS)
    word = [0] * PARITY_BITS + [int(bool(b)) for b in info]

    # Parity from the information syndrome
    check = syndrome(word)
    for m in range(PARITY_BITS):
        word[m] = (check >> m) & 1
    return word


# -----------------------------------------------------------------------------
# Metrics
# -----------------------------------------------------------------------------

def clamp(llr):
    if not LLR_MIN <= llr <= LLR_MAX:
        raise ValueError("input LLR %d outside 4 bits" % llr)
    return max(llr, -LLR_MAX)


def branch_metric(b0, b1, llr0, llr1):
    return -b0 * llr0 - b1 * llr1


def transitions(k, state):
    m0, m1 = COLUMNS[2 * k], COLUMNS[2 * k + 1]
    for b0, b1 in PAIR_PATTERNS:
        yield b0, b1, state ^ (m0 if b0 else 0) ^ (m1 if b1 else 0)


def forward_metrics(llrs, observe=None):
    """A(k, s) for k = 0..31, as one dict of reachable states a boundary.

    observe(k, state, candidates) is called at every state update.
    """
    metrics = [{0: 0}]
    for k in range(SECTIONS):
        l0, l1 = llrs[2 * k], llrs[2 * k + 1]
        candidates = {}
        for state, metric in metrics[k].items():
            for b0, b1, target in transitions(k, state):
                value = metric + branch_metric(b0, b1, l0, l1)
                candidates.setdefault(target, []).append(value)
        if observe:
            for target, values in candidates.items():
                observe(k + 1, target, values)
        metrics.append({state: max(values) for state, values in candidates.items()})
    return metrics


def backward_metrics(llrs, observe=None):
    """B(k, s) for k = 0..31, as one dict of states that reach the end."""
    metrics = [None] * SECTIONS + [{0: 0}]
    for k in reversed(range(SECTIONS)):
        l0, l1 = llrs[2 * k], llrs[2 * k + 1]
        candidates = {}
        for target, metric in metrics[k + 1].items():
            for b0, b1, state in transitions(k, target):
                value = branch_metric(b0, b1, l0, l1) + metric
                candidates.setdefault(state, []).append(value)
        if observe:
            for state, values in candidates.items():
                observe(k, state, values)
        metrics[k] = {state: max(values) for state, values in candidates.items()}
    return metrics


def transition_sums(llrs, forward, backward, k):
    """(b0, b1, A + g + B) over transitions with both ends reachable."""
    l0, l1 = llrs[2 * k], llrs[2 * k + 1]
    for state, alpha in forward[k].items():
        for b0, b1, target in transitions(k, state):
            if target in backward[k + 1]:
                total = alpha + branch_metric(b0, b1, l0, l1) + backward[k + 1][target]
                yield b0, b1, total


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

def bit_llrs(inputs):
    if len(inputs) != CODE_BITS:
        raise ValueError("expected %d input LLRs" % CODE_BITS)
    llrs = [clamp(x) for x in inputs]
    forward = forward_metrics(llrs)
    backward = backward_metrics(llrs)

    result = []
    for k in range(SECTIONS):
        best = [[None, None], [None, None]]
        for b0, b1, total in transition_sums(llrs, forward, backward, k):
            for position, bit in ((0, b0), (1, b1)):
                if best[position][bit] is None or total > best[position][bit]:
                    best[position][bit] = total
        result += [best[0][0] - best[0][1], best[1][0] - best[1][1]]
    return result


def decode(inputs, clip=CLIP_DEFAULT):
    if not 1 <= clip <= 31:
        raise ValueError("CLIP must lie in 1..31")
    llrs = bit_llrs(inputs)[PARITY_BITS:]
    channel = [clamp(x) for x in inputs][PARITY_BITS:]

    outputs = [max(-clip, min(clip, x)) for x in llrs]
    decisions = [int(x < 0) for x in outputs]
    corrected = sum(d != int(c < 0) for d, c in zip(decisions, channel))
    return Decoded(llrs, outputs, decisions, corrected)


# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------

def accept_stream(cycles, enables=None, clips=None, acs_units=32):
    """Decode a stream of (valid, start, llr0, llr1) cycles with rst_n high.

    enables and clips give CTRL.ENABLE and CLIP for each taken start pair
    in turn (default 1 and 31). Returns the decoded codewords in order.
    """
    if acs_units not in (32, 64):
        raise ValueError("ACS_UNITS must be 32 or 64")
    enables = list(enables or [])
    clips = list(clips or [])
    decoded = []
    open_pairs = None
    open_clip = CLIP_DEFAULT
    starts = 0
    taken_before = False

    for valid, start, llr0, llr1 in cycles:
        taken = bool(valid) and not (acs_units == 32 and taken_before)
        taken_before = taken
        if not taken:
            continue

        if start:
            enable = enables[starts] if starts < len(enables) else 1
            open_clip = clips[starts] if starts < len(clips) else CLIP_DEFAULT
            open_pairs = [] if enable else None
            starts += 1
        if open_pairs is not None:
            open_pairs.append((llr0, llr1))

        if open_pairs is not None and len(open_pairs) == SECTIONS:
            word = [x for pair in open_pairs for x in pair]
            decoded.append(decode(word, open_clip))
            open_pairs = None
    return decoded


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode one IFEC codeword.")
    parser.add_argument("llrs", metavar="LLR", type=int, nargs="+",
                        help="62 input LLRs from bit 0, -8 to 7, positive for a 0")
    parser.add_argument("--clip", type=int, default=CLIP_DEFAULT,
                        help="output clip level, 1 to 31 (default 31)")
    args = parser.parse_args(argv)

    try:
        result = decode(args.llrs, args.clip)
    except ValueError as error:
        parser.error(str(error))
    print("llr       " + " ".join("%d" % x for x in result.outputs))
    print("decision  " + "".join("%d" % d for d in result.decisions))
    print("corrected %d" % result.corrected)


if __name__ == "__main__":
    main()
