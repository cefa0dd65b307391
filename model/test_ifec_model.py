#!/usr/bin/env python3
# =============================================================================
# test_ifec_model.py: unit tests of the IFEC reference model
# =============================================================================

import os
import random
import sys
import unittest
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import ifec_model as model

SPEC_COLUMNS = [
    1,  2,  4,  8,  16, 32, 3,  6,
    12, 24, 48, 35, 5,  10, 20, 40,
    19, 38, 15, 30, 60, 59, 53, 41,
    17, 34, 7,  14, 28, 56, 51, 37,
    9,  18, 36, 11, 22, 44, 27, 54,
    47, 29, 58, 55, 45, 25, 50, 39,
    13, 26, 52, 43, 21, 42, 23, 46,
    31, 62, 63, 61, 57, 49,
]

LLR_BOUND       = 21
SPREAD_BOUND    = 42
CANDIDATE_BOUND = 56
SUM_BOUND       = 98


def random_inputs(rng, count):
    for _ in range(count):
        kind = rng.randrange(3)
        if kind == 0:
            yield [rng.randint(-8, 7) for _ in range(model.CODE_BITS)]
        elif kind == 1:
            yield [rng.choice((-8, -7, 7)) for _ in range(model.CODE_BITS)]
        else:
            word = model.encode([rng.randrange(2) for _ in range(model.INFO_BITS)])
            yield [max(-8, min(7, (3 if b == 0 else -3) + rng.randint(-5, 5)))
                   for b in word]


def gf2_rank(vectors):
    rank = 0
    rows = list(vectors)
    for bit in range(model.PARITY_BITS):
        pivot = next((row for row in rows if (row >> bit) & 1), None)
        if pivot is None:
            continue
        rows.remove(pivot)
        rows = [row ^ pivot if (row >> bit) & 1 else row for row in rows]
        rank += 1
    return rank


def brute_force_llrs(inputs):
    """Max-log LLRs by minimum-cost error patterns, without the trellis.

    A cheapest pattern can be reduced until its columns, bit j aside, are
    independent, so it holds at most six of them. Splitting it into two
    sets of at most three covers every such pattern exactly.
    """
    llrs = [max(x, -7) for x in inputs]
    hard = [int(x < 0) for x in llrs]
    cost = [abs(x) for x in llrs]
    target = 0
    for j, bit in enumerate(hard):
        if bit:
            target ^= SPEC_COLUMNS[j]

    result = []
    for j in range(model.CODE_BITS):
        cheapest = {}
        others = [i for i in range(model.CODE_BITS) if i != j]
        for size in range(4):
            for subset in combinations(others, size):
                check = 0
                for i in subset:
                    check ^= SPEC_COLUMNS[i]
                total = sum(cost[i] for i in subset)
                if total < cheapest.get(check, total + 1):
                    cheapest[check] = total

        def least(goal):
            return min(c + cheapest[s ^ goal] for s, c in cheapest.items())

        keep = least(target)
        flip = cost[j] + least(target ^ SPEC_COLUMNS[j])
        result.append(flip - keep if hard[j] == 0 else keep - flip)
    return result


def stream_cycles(word, gap=1, start=True):
    cycles = []
    for k in range(model.SECTIONS):
        cycles.append((1, int(start and k == 0), word[2 * k], word[2 * k + 1]))
        cycles += [(0, 0, 0, 0)] * gap
    return cycles


# -----------------------------------------------------------------------------
# Code
# -----------------------------------------------------------------------------

class CodeTest(unittest.TestCase):

    def test_columns_match_table(self):
        self.assertEqual(model.COLUMNS, SPEC_COLUMNS)

    def test_column_rule(self):
        columns = model.COLUMNS
        self.assertEqual(len(set(columns)), model.CODE_BITS)
        self.assertNotIn(0, columns)
        self.assertTrue(all(0 < c < 64 for c in columns))
        self.assertEqual(columns[:6], [1 << m for m in range(6)])
        for j in range(model.CODE_BITS - 5):
            self.assertEqual(gf2_rank(columns[j:j + 6]), 6, "columns %d to %d" % (j, j + 5))

    def test_reachable_state_counts(self):
        forward = model.forward_metrics([0] * model.CODE_BITS)
        backward = model.backward_metrics([0] * model.CODE_BITS)
        self.assertEqual([len(forward[k]) for k in range(4)], [1, 4, 16, 64])
        self.assertEqual([len(backward[k]) for k in (31, 30, 29, 28)], [1, 4, 16, 64])
        self.assertTrue(all(len(forward[k]) == 64 for k in range(3, 32)))
        self.assertTrue(all(len(backward[k]) == 64 for k in range(0, 29)))

    def test_encoder_zero_syndrome(self):
        rng = random.Random(11)
        for _ in range(200):
            info = [rng.randrange(2) for _ in range(model.INFO_BITS)]
            word = model.encode(info)
            self.assertEqual(word[6:], info)
            self.assertEqual(model.syndrome(word), 0)

    def test_single_error_nonzero_syndrome(self):
        word = model.encode([1, 0] * 28)
        for j in range(model.CODE_BITS):
            flipped = list(word)
            flipped[j] ^= 1
            self.assertEqual(model.syndrome(flipped), SPEC_COLUMNS[j])


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

class DecodeTest(unittest.TestCase):

    def test_directed_end_state(self):
        inputs = [3] * model.CODE_BITS
        inputs[61] = -2
        result = model.decode(inputs)
        self.assertEqual(result.outputs[55], 4)
        self.assertEqual(result.decisions, [0] * model.INFO_BITS)
        self.assertEqual(result.corrected, 1)

    def test_noiseless_codewords(self):
        rng = random.Random(12)
        for _ in range(20):
            info = [rng.randrange(2) for _ in range(model.INFO_BITS)]
            word = model.encode(info)
            magnitude = rng.randint(1, 7)
            inputs = [-magnitude if b else magnitude for b in word]
            result = model.decode(inputs)
            self.assertEqual(result.decisions, info)
            self.assertEqual(result.corrected, 0)
            self.assertTrue(all(abs(x) >= magnitude for x in result.llrs))

    def test_clamp(self):
        self.assertEqual(model.clamp(-8), -7)
        self.assertEqual(model.clamp(7), 7)
        self.assertRaises(ValueError, model.clamp, 8)
        self.assertRaises(ValueError, model.clamp, -9)
        self.assertEqual(model.decode([-8] * 62), model.decode([-7] * 62))

    def test_all_zero_inputs_decide_zero(self):
        result = model.decode([0] * model.CODE_BITS)
        self.assertEqual(result.outputs, [0] * model.INFO_BITS)
        self.assertEqual(result.decisions, [0] * model.INFO_BITS)
        self.assertEqual(result.corrected, 0)

    def test_clip_and_decisions(self):
        rng = random.Random(13)
        for inputs in random_inputs(rng, 30):
            full = model.decode(inputs, 31)
            for clip in (1, 5, 21):
                result = model.decode(inputs, clip)
                self.assertEqual(result.outputs, [max(-clip, min(clip, x)) for x in full.llrs])
                self.assertEqual(result.decisions, full.decisions)
                self.assertEqual(result.corrected, full.corrected)
        self.assertRaises(ValueError, model.decode, [0] * 62, 0)

    def test_corrected_count(self):
        word = model.encode([0] * model.INFO_BITS)
        inputs = [5] * model.CODE_BITS
        inputs[20] = -1
        result = model.decode(inputs)
        self.assertEqual(result.decisions, [0] * model.INFO_BITS)
        self.assertEqual(result.corrected, 1)
        self.assertEqual(word, [0] * model.CODE_BITS)

    def test_llr_bound(self):
        rng = random.Random(14)
        for inputs in random_inputs(rng, 400):
            llrs = model.bit_llrs(inputs)
            self.assertLessEqual(max(abs(x) for x in llrs), LLR_BOUND)

    def test_brute_force(self):
        rng = random.Random(15)
        directed = [3] * model.CODE_BITS
        directed[61] = -2
        cases = [directed, [0] * model.CODE_BITS] + list(random_inputs(rng, 6))
        for inputs in cases:
            self.assertEqual(model.bit_llrs(inputs), brute_force_llrs(inputs))


# -----------------------------------------------------------------------------
# Hardware arithmetic bounds
# -----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):

    def test_bounds(self):
        rng = random.Random(16)
        worst = {"spread": 0, "candidate": 0, "sum": 0}

        def observe(k, state, candidates):
            worst["candidate"] = max(worst["candidate"], max(candidates) - min(candidates))

        for inputs in random_inputs(rng, 200):
            llrs = [model.clamp(x) for x in inputs]
            forward = model.forward_metrics(llrs, observe)
            backward = model.backward_metrics(llrs, observe)

            for metrics in forward + backward:
                values = metrics.values()
                worst["spread"] = max(worst["spread"], max(values) - min(values))

            # Rebased on state 0, which both directions reach at every boundary
            for k in range(model.SECTIONS):
                rebase = forward[k][0] + backward[k + 1][0]
                for _, _, total in model.transition_sums(llrs, forward, backward, k):
                    worst["sum"] = max(worst["sum"], abs(total - rebase))

        self.assertLessEqual(worst["spread"], SPREAD_BOUND)
        self.assertLessEqual(worst["candidate"], CANDIDATE_BOUND)
        self.assertLessEqual(worst["sum"], SUM_BOUND)


# -----------------------------------------------------------------------------
# Input stream
# -----------------------------------------------------------------------------

class StreamTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(17)
        self.words = list(random_inputs(rng, 3))

    def test_back_to_back(self):
        cycles = stream_cycles(self.words[0]) + stream_cycles(self.words[1])
        result = model.accept_stream(cycles)
        self.assertEqual(result, [model.decode(w) for w in self.words[:2]])

    def test_every_cycle_at_32_units(self):
        noise = [(1, 1, -8, -8)]
        cycles = []
        for pair in stream_cycles(self.words[0], gap=0):
            cycles += [pair] + noise
        self.assertEqual(model.accept_stream(cycles), [model.decode(self.words[0])])

    def test_every_cycle_at_64_units(self):
        cycles = stream_cycles(self.words[0], gap=0) + stream_cycles(self.words[1], gap=0)
        result = model.accept_stream(cycles, acs_units=64)
        self.assertEqual(result, [model.decode(w) for w in self.words[:2]])

        mixed = [x for _, _, *pair in cycles[0::2] for x in pair]
        self.assertEqual(model.accept_stream(cycles, acs_units=32), [model.decode(mixed)])

    def test_early_start_drops(self):
        cycles = stream_cycles(self.words[0])[:40] + stream_cycles(self.words[1])
        self.assertEqual(model.accept_stream(cycles), [model.decode(self.words[1])])

    def test_extra_pair_ignored(self):
        extra = [(1, 0, -8, -8), (0, 0, 0, 0)]
        cycles = stream_cycles(self.words[0]) + extra + stream_cycles(self.words[1])
        result = model.accept_stream(cycles)
        self.assertEqual(result, [model.decode(w) for w in self.words[:2]])

    def test_disabled_start(self):
        cycles = (stream_cycles(self.words[0])[:20]
                  + stream_cycles(self.words[1])
                  + stream_cycles(self.words[2]))
        result = model.accept_stream(cycles, enables=[1, 0, 1])
        self.assertEqual(result, [model.decode(self.words[2])])

    def test_pairs_ignored_after_disabled_start(self):
        orphan = stream_cycles(self.words[1], start=False)
        cycles = stream_cycles(self.words[0])[:4] + orphan + stream_cycles(self.words[2])
        result = model.accept_stream(cycles, enables=[0, 1])
        self.assertEqual(result, [model.decode(self.words[2])])

    def test_invalid_cycles_ignored(self):
        cycles = []
        for valid, start, llr0, llr1 in stream_cycles(self.words[0]):
            cycles += [(0, 1, 7, 7), (valid, start, llr0, llr1)]
        self.assertEqual(model.accept_stream(cycles), [model.decode(self.words[0])])

    def test_clip_sampled_at_start(self):
        cycles = stream_cycles(self.words[0]) + stream_cycles(self.words[1])
        result = model.accept_stream(cycles, clips=[1, 5])
        self.assertEqual(result, [model.decode(self.words[0], 1), model.decode(self.words[1], 5)])


# -----------------------------------------------------------------------------
# Vector file
# -----------------------------------------------------------------------------

def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


class VectorFileTest(unittest.TestCase):

    def setUp(self):
        with open(gen_vectors.OUTPUT) as handle:
            self.text = handle.read()

    def test_up_to_date(self):
        self.assertEqual(self.text, gen_vectors.render())

    def test_fields(self):
        lines = [line.split("//")[0].strip() for line in self.text.splitlines()]
        words = [int(line, 16) for line in lines if line]
        self.assertGreaterEqual(len(words), 36)
        clips = set()
        for word in words:
            self.assertLess(word, 1 << 712)
            inputs = [signed((word >> (708 - 4 * j)) & 0xF, 4) for j in range(62)]
            clip = (word >> 456) & 0xFF
            outputs = [signed((word >> (448 - 8 * i)) & 0xFF, 8) for i in range(56)]
            result = model.decode(inputs, clip)
            self.assertEqual(outputs, result.outputs)
            self.assertEqual(word & 0xFF, result.corrected)
            clips.add(clip)
        self.assertTrue({1, 5, 21, 31} <= clips)
        self.assertEqual(signed((words[0] >> 8) & 0xFF, 8), 4)


if __name__ == "__main__":
    unittest.main()
