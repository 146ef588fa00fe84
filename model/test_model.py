"""Tests of the reference model and of the committed case vectors."""

import functools
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import lze_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'


def h(text):
    return bytes.fromhex(text)


# Worked by hand from [MS-XCA] section 2.4: (frame, page size, status, output)
DECODER_EXAMPLES = {
    'literal then overlapping match': (h('ffffff7f 61 0200'), 6, 0, b'aaaaaa'),
    'abc, 16-bit length 297': (h('ffffff1f 616263 1700 0f ff 2601'), 300, 0, b'abc' * 100),
    'two matches share a nibble byte': (h('ffffff7f 78 0700 20 0700'), 23, 0, b'x' * 23),
    'length byte, 25': (h('ffffff7f 71 0700 0f 00'), 26, 0, b'q' * 26),
    'length byte, 279': (h('ffffff7f 71 0700 0f fe'), 280, 0, b'q' * 280),
    '16-bit length, 280': (h('ffffff7f 72 0700 0f ff 1501'), 281, 0, b'r' * 281),
    '16-bit length 22 gives 25': (h('ffffff7f 72 0700 0f ff 1600'), 26, 0, b'r' * 26),
    'flag bits of zero after the last token': (h('00000000 6162'), 2, 0, b'ab'),
    'no flag word after a full group': (h('00000000') + bytes(range(32)), 32, 0, bytes(range(32))),
    'all-ones flag word after a full group': (h('00000000') + bytes(range(32)) + h('ffffffff'), 32, 0,
                                              bytes(range(32))),
    'offset 1 at the first token': (h('ffffffff 0000'), 4096, 1, b''),
    'offset one past the start': (h('ffffff3f 6162 1000'), 4096, 1, b'ab'),
    'literal past the page': (h('ffffff07 6162636465'), 4, 2, b'abcd'),
    'match past the page': (h('ffffff3f 6162 0100'), 4, 2, b'ab'),
    'ends inside a match word': (h('ffffff7f 61 02'), 4096, 3, b'a'),
    'ends before the nibble byte': (h('ffffff7f 61 0700'), 4096, 3, b'a'),
    'ends before the length byte': (h('ffffff7f 61 0700 0f'), 4096, 3, b'a'),
    'ends inside the 16-bit length': (h('ffffff7f 61 0700 0f ff 15'), 4096, 3, b'a'),
    'ends inside a flag word': (h('00000000') + bytes(32) + h('ffff'), 4096, 3, bytes(32)),
    'ends short of the page': (h('ffffff7f 61 0200'), 4096, 3, b'aaaaaa'),
    'empty frame': (b'', 4096, 3, b''),
    '16-bit length of 21': (h('ffffff7f 72 0700 0f ff 1500'), 4096, 4, b'r'),
    '32-bit length form': (h('ffffff7f 72 0700 0f ff 0000 fd0f0000'), 4096, 4, b'r'),
}


def sample_pages():
    rng = random.Random(7)
    pages = {'zero': bytes(4096), 'ab': b'ab' * 2048}
    for index in range(6):
        pages[f'random {index}'] = bytes(gen_cases.random_page(rng))
    for builder in (gen_cases.text_page, gen_cases.runs_page, gen_cases.pointer_page,
                    gen_cases.sparse_page):
        for index in range(3):
            pages[f'{builder.__name__} {index}'] = bytes(builder(rng))
    pages['one byte then zeros'] = b'\x01' + bytes(4095)
    pages['long match at the end'] = bytes(gen_cases.random_page(rng, 3000)) + b'z' * 1096
    return pages


@functools.lru_cache(maxsize=None)
def planted_pages(lanes):
    cases = gen_cases.build(lanes)
    return {case['name']: bytes(cases.data[case['in_offset']:case['in_offset'] + case['in_length']])
            for case in cases.cases
            if case['kind'] == gen_cases.COMPRESS and case['in_length'] == 4096}


class DecoderExamples(unittest.TestCase):
    def test_hand_worked_frames(self):
        for name, (frame, size, status, output) in DECODER_EXAMPLES.items():
            with self.subTest(name):
                self.assertEqual(model.decompress(frame, size), (status, output))

    def test_every_prefix_of_a_frame(self):
        page = gen_cases.text_page(random.Random(3))
        frame = model.compress(page)
        for cut in range(len(frame)):
            status, output = model.decompress(frame[:cut])
            self.assertEqual(status, model.STATUS_TRUNCATED, cut)
            self.assertEqual(output, page[:len(output)], cut)

    def test_corrupted_frames_end_cleanly(self):
        rng = random.Random(11)
        frame = bytearray(model.compress(gen_cases.runs_page(rng)))
        seen = set()
        for _ in range(3000):
            bad = bytearray(frame)
            for _ in range(rng.randrange(1, 4)):
                bad[rng.randrange(len(bad))] = rng.getrandbits(8)
            status, output = model.decompress(bad)
            self.assertIn(status, range(5))
            self.assertLessEqual(len(output), 4096)
            seen.add(status)
        self.assertTrue({1, 2, 3} <= seen, seen)


class CompressorExamples(unittest.TestCase):
    def test_hash(self):
        self.assertEqual(model.lane_hash(b'aba', 0), 200)
        self.assertEqual(model.lane_hash(b'bab', 0), 74)
        self.assertEqual(model.lane_hash(b'\x00', 0), 0)

    def test_zero_page(self):
        # Four literals (group 0 finds nothing), then offset 4 from lane 0 of group 1
        self.assertEqual(model.compress(bytes(4096)), h('ffffff0f 00000000 1f00 0f ff f90f'))

    def test_bank_conflict(self):
        # Positions 2 and 3 lose their banks to 0 and 1, so no offset-2 match
        self.assertEqual(model.compress(b'ab' * 2048), h('ffffff0f 61626162 1f00 0f ff f90f'))

    def test_three_lanes(self):
        # Position 3 is lane 0 of group 1 and finds position 0
        self.assertEqual(model.compress(bytes(4096), lanes=3), h('ffffff1f 000000 1700 0f ff fa0f'))

    def test_frame_length(self):
        for size in (0, 4000, 4095, 4097, 4160):
            with self.assertRaises(model.FrameLengthError):
                model.compress(bytes(size))

    def test_release_boundary(self):
        # Literal at 4, match word at 5, its nibble byte at 7 and length byte at 8. Group 1
        # ends after 30 more literals at 39, and six more groups with 3 literals bring the
        # next match word to 262, which is 255 past the nibble byte.
        for extra, released in ((195, False), (196, True)):
            packer = model.Packer()
            packer.literal(0x41)
            packer.match(1, 30, b'A' * 30)
            plain = bytearray(b'A' * 31)
            for index in range(30 + extra):
                packer.literal(index & 0x7F)
                plain.append(index & 0x7F)
            packer.match(1, 11, bytes([plain[-1]]) * 11)
            plain += bytes([plain[-1]]) * 11
            token = packer.coded[-2 if released else -1]
            self.assertEqual((token['at'], token['released']), (262 + extra - 195, released))
            frame = packer.finish()
            self.assertEqual(frame[7], 0x0F if released else 0x1F)
            self.assertEqual(model.decompress(frame, len(plain)), (0, bytes(plain)))

    def test_full_last_group_gets_an_all_ones_flag_word(self):
        page = bytes(gen_cases.random_page(random.Random(5)))
        frame, coded, _ = model.compress_trace(page)
        self.assertEqual(len(coded), 4096)
        self.assertEqual(frame[-4:], b'\xff\xff\xff\xff')
        self.assertEqual(len(frame), 4096 + 4 * 129)


class RoundTrip(unittest.TestCase):
    def check_pages(self, pages, lanes):
        for name, page in pages.items():
            with self.subTest(name, lanes=lanes):
                frame = model.compress(page, lanes)
                self.assertEqual(model.decompress(frame), (0, page))

    def test_sample_pages(self):
        for lanes in (3, 4):
            self.check_pages(sample_pages(), lanes)

    def test_planted_pages(self):
        self.check_pages(planted_pages(4), 4)

    def test_window(self):
        pages = dict(sample_pages(), **planted_pages(4))
        blocked_total = 0
        for name, page in pages.items():
            tokens, blocked = model.parse(page)
            blocked_total += blocked
            for index, token in enumerate(tokens):
                if token[0] == 'match' and 6 <= token[3] < 14:
                    y = token[1]
                    following = [t for t in tokens[index + 1:] if t[1] < y + 14]
                    self.assertTrue(all(t[0] == 'literal' for t in following), (name, token))
                    self.assertEqual(len(following), min(y + 14, 4096) - y - token[3], (name, token))
        self.assertGreater(blocked_total, 0)


class Coverage(unittest.TestCase):
    """The generated pages show every length form and the release rule."""

    @classmethod
    def setUpClass(cls):
        cls.coded = []
        for page in planted_pages(4).values():
            cls.coded.append(model.compress_trace(page)[1])

    def matches(self):
        return [token for coded in self.coded for token in coded if token['kind'] == 'match']

    def test_every_length_form(self):
        matches = [token for token in self.matches() if not token['released']]
        lengths = {token['length'] for token in matches}
        for length in list(range(3, 25)) + [25, 26, 279, 280, 281]:
            self.assertIn(length, lengths)
        forms = {(token['form'], token['length']) for token in matches}
        self.assertTrue(all(form == 'short' for form, length in forms if length <= 9))
        self.assertTrue(all(form == 'nibble' for form, length in forms if 10 <= length <= 24))
        self.assertTrue(all(form == 'byte' for form, length in forms if 25 <= length <= 279))
        self.assertTrue(all(form == 'word' for form, length in forms if length >= 280))
        self.assertTrue(any(length > 1000 for form, length in forms))

    def test_short_offsets(self):
        offsets = {token['offset'] for token in self.matches()}
        self.assertTrue(set(range(1, 8)) <= offsets, offsets)

    def test_release_after_each_length(self):
        split = {}
        for coded in self.coded:
            for index, token in enumerate(coded):
                if token['kind'] == 'match' and token['released']:
                    split.setdefault(token['split_of'], []).append(coded[index + 1:index + 3])
        self.assertTrue({10, 11, 12, 13, 25} <= set(split), set(split))
        for after in split[11]:
            self.assertTrue(after[0]['kind'] == 'literal' and after[0]['after_release'])
            self.assertFalse(after[1].get('after_release'))
        for after in split[12]:
            self.assertTrue(all(token['kind'] == 'literal' and token['after_release'] for token in after))
        for after in split[13]:
            self.assertEqual((after[0]['kind'], after[0]['length']), ('match', 3))
        for after in split[25]:
            self.assertEqual((after[0]['kind'], after[0]['length'], after[0]['form']), ('match', 15, 'nibble'))

    def test_release_distance(self):
        # Walk each frame's nibble bytes: a released byte keeps its upper nibble zero and lies
        # 256 or more bytes before the match that reads it
        count = 0
        for coded in self.coded:
            pending = None
            for token in coded:
                if token['kind'] != 'match' or token['length'] < 10:
                    continue
                if pending is not None:
                    self.assertEqual(token['released'], token['at'] - pending >= 256)
                    count += token['released']
                    pending = None
                else:
                    self.assertFalse(token['released'])
                    pending = token['at'] + 2
        self.assertGreaterEqual(count, 10)


class CaseFiles(unittest.TestCase):
    """The committed vectors match a fresh run of the generator and the model."""

    def read(self, name):
        lines = (CASES / name).read_text().splitlines()
        self.assertTrue(lines[0].startswith('// Generated by model/gen_cases.py'))
        return [int(line, 16) for line in lines[1:]]

    def test_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            cases = gen_cases.build(gen_cases.hash_lanes())
            gen_cases.write_outputs(cases, Path(folder))
            for name in ('bytes.hex', 'index.hex', 'README.rst'):
                with self.subTest(name):
                    self.assertEqual((CASES / name).read_text(), (Path(folder) / name).read_text())

    def test_four_lane_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_outputs(gen_cases.build(4), Path(folder))
            for name in ('bytes.hex', 'index.hex', 'README.rst'):
                with self.subTest(name):
                    self.assertEqual((CASES / 'lanes4' / name).read_text(), (Path(folder) / name).read_text())

    def test_vectors_against_model(self):
        data = bytes(self.read('bytes.hex'))
        words = self.read('index.hex')
        self.assertLess(len(data), 600 * 1024)
        self.assertEqual(words[-8:], [0xFFFFFFFF] * 8)
        groups = 0
        statuses = set()
        cases = [words[i:i + 8] for i in range(0, len(words) - 8, 8)]
        for number, (w0, in_offset, in_length, out_offset, out_length, group, tokens, w7) in enumerate(cases):
            with self.subTest(number):
                self.assertEqual(w0 >> 16, number)
                kind, status = w0 & 0xFF, w0 >> 8 & 0xFF
                frame = data[in_offset:in_offset + in_length]
                self.assertEqual(len(frame), in_length)
                self.assertNotEqual(group, 0)
                self.assertEqual(w7, 0)
                groups |= group
                statuses.add(status)
                if kind == 0 and in_length != 4096:
                    self.assertEqual((status, out_length, tokens), (5, 0xFFFFFFFF, 0))
                    continue
                expect = data[out_offset:out_offset + out_length]
                self.assertEqual(len(expect), out_length)
                if kind == 0:
                    self.assertEqual((status, model.compress(frame, gen_cases.hash_lanes())), (0, expect))
                    self.assertEqual(model.decompress(expect), (0, frame))
                else:
                    self.assertEqual(kind, 1)
                    self.assertEqual(model.decode_frame(frame), (status, expect, tokens))
                if status != 0:
                    follower = cases[number + 1]
                    self.assertEqual(follower[0] >> 8 & 0xFF, 0)
                    self.assertEqual(follower[5] & group, group)
        every_group = (1 << len(gen_cases.GROUP_NAMES)) - 1
        every_group |= ((1 << len(gen_cases.CLASSES)) - 1) << gen_cases.CLASS_FIRST
        self.assertEqual(groups, every_group)
        self.assertEqual(statuses, {0, 1, 2, 3, 4, 5})


if __name__ == '__main__':
    unittest.main()
