# Parser model self-test

import os
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import lzp_model as model

CASES = gen_cases.CASES
EMPTY = [(0, 0)] * 4


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise AssertionError(f"{folder}/{name}: missing header line")
    return [int(line, 16) for line in lines[1:]]


def read_case(folder):
    meta = read_hex(folder, "meta.hex")
    sizes = read_hex(folder, "frames.hex")
    data = bytes(read_hex(folder, "bytes.hex"))
    words = read_hex(folder, "cands.hex")
    beats = [(word & (1 << 64) - 1, word >> 64) for word in read_hex(folder, "seqs.hex")]
    starts = read_hex(folder, "seqidx.hex")
    assert len(meta) == 7 and meta[0] == len(sizes) and meta[1] == sum(sizes) == len(data) == len(words)
    assert meta[2] == len(beats) and len(starts) == len(sizes) + 1 and starts[-1] == len(beats)
    frames = []
    begin = 0
    for number, size in enumerate(sizes):
        candidates = [[((word >> 32 * slot) & 0xFFFFF, (word >> 32 * slot + 20) & 0xFFF) for slot in range(4)]
                      for word in words[begin:begin + size]]
        frames.append((data[begin:begin + size], candidates, beats[starts[number]:starts[number + 1]]))
        begin += size
    return meta, frames


class TableTest(unittest.TestCase):
    def test_lg(self):
        self.assertEqual([model.lg(value) for value in (1, 2, 5, 7, 8, 36, 53, 256)],
                         [0, 8, 18, 22, 24, 41, 45, 64])

    def test_empty_prices(self):
        prices = model.Prices(model.Histograms())
        self.assertEqual(set(prices.literal), {64})
        self.assertEqual(set(prices.literal_length), {41})
        self.assertEqual(set(prices.match_length), {45})
        self.assertEqual(set(prices.offset), {40})

    def test_codes(self):
        self.assertEqual(model.literal_length_code(15), (15, 0))
        self.assertEqual(model.literal_length_code(17), (16, 1))
        self.assertEqual(model.literal_length_code(131071), (35, 16))
        self.assertEqual(model.match_length_code(34), (31, 0))
        self.assertEqual(model.match_length_code(4095), (47, 11))
        self.assertEqual(model.offset_code(16324), (13, 13))
        with self.assertRaises(ValueError):
            model.literal_length_code(131072)


class HandExampleTest(unittest.TestCase):
    data = b"abcabcxabc"

    def setUp(self):
        self.candidates = [EMPTY] * len(self.data)
        self.candidates[3] = [(3, 3)] + EMPTY[1:]

    def test_costs(self):
        # Empty histograms: literal 64, literal length 41, match length 45, offset 40 + 8 * code
        prices = model.Prices(model.Histograms())
        value, length, offset_values, _, states = model.parse_segment(
            self.data, self.candidates, 0, len(self.data), True, 0, model.INITIAL_REPEATS,
            prices, model.Counters())

        # Three literals, then the candidate (offset 3 is new, value 6, code 2)
        self.assertEqual(value[3] >> 8, 3 * 64)
        self.assertEqual(value[6] >> 8, 192 + 41 + (40 + 2 * 8) + 45)
        self.assertEqual(value[6] & 0xFF, 8 * (32 - 3) + 3)
        self.assertEqual(states[6], (3, 1, 4))

        # Literal x, then repeat code 3 (offset 4) over the last three bytes
        self.assertEqual(value[7] >> 8, 334 + 64)
        self.assertEqual(value[10] >> 8, 398 + 41 + (40 + 1 * 8) + 45)
        self.assertEqual(value[10] & 0xFF, 8 * (32 - 3) + 2)
        self.assertEqual((length[10], offset_values[10]), (3, 3))
        self.assertEqual(states[10], (4, 3, 1))

    def test_beats(self):
        beats = model.parse_frame(self.data, self.candidates, 1)
        self.assertEqual(beats, [(model.pack(1, 3, 3, 1, 1, 6), 0), (model.pack(3, 3, 6, 1, 1, 0), 1)])
        self.assertEqual(model.decode(beats, self.data, 1), self.data)


class DecoderTest(unittest.TestCase):
    data = b"abcabcxabc"
    good = [(model.pack(1, 3, 3, 1, 1, 6), 0), (model.pack(3, 3, 6, 1, 1, 0), 1)]

    def test_rejects_broken_beats(self):
        broken = {
            "offset before the frame": [(model.pack(1, 3, 3, 1, 1, 6), 0), (model.pack(3, 3, 7, 1, 1, 0), 1)],
            "match length 2": [(model.pack(1, 3, 3, 1, 1, 6), 0), (model.pack(3, 2, 6, 1, 1, 0), 1)],
            "literals with an offset": [(model.pack(4, 0, 6, 1, 1, 6), 0), (model.pack(3, 3, 6, 1, 1, 0), 1)],
            "missing tlast": [(model.pack(1, 3, 3, 1, 1, 6), 0), (model.pack(3, 3, 6, 1, 1, 0), 0)],
            "short segment": [(model.pack(3, 3, 6, 1, 1, 0), 1)],
        }
        for name, beats in broken.items():
            with self.subTest(name), self.assertRaises(ValueError):
                model.decode(beats, self.data, 1)

    def test_wrong_offset_gives_wrong_bytes(self):
        # Repeat code 1 means offset 3 here, which copies "bca"
        beats = [(model.pack(1, 3, 1, 1, 1, 6), 0), (model.pack(3, 3, 6, 1, 1, 0), 1)]
        self.assertNotEqual(model.decode(beats, self.data, 1), self.data)


class AuditTest(unittest.TestCase):
    def test_stale_history_is_found(self):
        # Probing past the specification's reach must trip the audit
        data, candidates = gen_cases.history_frame(303)
        counters = model.Counters()
        model.parse_frame(data, candidates, 32, counters, probe_reach=None)
        self.assertGreater(counters.stale_probes, 0)

    def test_reach_keeps_history_intact(self):
        data, candidates = gen_cases.history_frame(303)
        counters = model.Counters()
        model.parse_frame(data, candidates, 32, counters)
        self.assertEqual(counters.stale_probes, 0)


class MalformedTest(unittest.TestCase):
    def test_malformed_slots_act_as_empty(self):
        frames = gen_cases.malformed_frames()
        for data, candidates in frames:
            cleaned = [[slot if slot[1] >= 3 and 1 <= slot[0] <= position else (0, 0) for slot in slots]
                       for position, slots in enumerate(candidates)]
            self.assertEqual(model.parse_frame(data, candidates), model.parse_frame(data, cleaned))


class LiteralCodeTest(unittest.TestCase):
    """Each one-line fault in the literal-length codes of runs of 64 to 4,095 changes a literal-code frame."""

    @staticmethod
    def faulty_code(code, run):
        # The trace unit's test for code inverted: runs of that code are counted as the next code, longer
        # runs as that code
        if run < model.LITERAL_LENGTH_BASES[code]:
            return model.literal_length_code(run)[0]
        return code + 1 if run < model.LITERAL_LENGTH_BASES[code + 1] else code

    def test_counts_decide_the_parse(self):
        frames = [gen_cases.literal_code_frame(*frame) for frame in gen_cases.LITERAL_CODE_FRAMES]
        parses = [model.parse_frame(data, candidates, 1) for data, candidates in frames]
        counting = model.Histograms.count_sequence
        for code in range(25, 31):
            # Count as the model does, then move the literal length to the fault's code
            def count_faulty(histograms, run, length, offset_value, code=code):
                counting(histograms, run, length, offset_value)
                histograms.literal_lengths[model.literal_length_code(run)[0]] -= 1
                histograms.literal_lengths[self.faulty_code(code, run)] += 1

            with self.subTest(code=code):
                changed = []
                with mock.patch.object(model.Histograms, "count_sequence", count_faulty):
                    for number, ((data, candidates), beats) in enumerate(zip(frames, parses)):
                        faulty = model.parse_frame(data, candidates, 1)
                        if faulty != beats:
                            changed.append(f"frame {number} ({len(set(beats) - set(faulty))} of {len(beats)})")
                self.assertTrue(changed, f"no literal-code frame changes with code {code} miscounted")
                print(f"\nliteral-length code {code} miscounted: beats missing in " + ", ".join(changed), end="",
                      flush=True)


class CaseTest(unittest.TestCase):
    def test_cases(self):
        names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
        expected = [name for name, *_ in gen_cases.build_cases()]
        self.assertEqual(names, sorted(expected), "run model/gen_cases.py first")
        for name in names:
            with self.subTest(name):
                meta, frames = read_case(os.path.join(CASES, name))
                counters = model.Counters()
                for data, candidates, beats in frames:
                    self.assertEqual(model.parse_frame(data, candidates, meta[3], counters), beats)
                    self.assertEqual(model.decode(beats, data, meta[3]), data)
                self.assertEqual((counters.bad_slots, counters.clipped), (meta[4], meta[5]))
                print(f"\ncase {name}: {len(frames)} frames, {meta[2]} beats match", end="", flush=True)


if __name__ == "__main__":
    unittest.main()
