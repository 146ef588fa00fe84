"""Tests of the output-limit model of ECO 1 and of its committed vectors."""

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_eco1_cases  # noqa: E402
import lze_limit as limit_model  # noqa: E402
from lze_limit import COMPRESS, DECOMPRESS  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
VECTORS = ROOT / 'tests' / 'cases' / 'eco1'


def full(count):
    return ((64, False),) * count


class InterfaceExamples(unittest.TestCase):
    """A page that compresses to 130 bytes: three beats, the last with two bytes."""

    def test_no_limit(self):
        outcome = limit_model.limit_job(COMPRESS, 130, 0, 0, 1)
        self.assertEqual(outcome.beats, full(2) + ((2, True),))
        self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (0, 130, False))

    def test_limit_1(self):
        outcome = limit_model.limit_job(COMPRESS, 130, 0, 1, 1)
        self.assertEqual(outcome.beats, ((64, True),))
        self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (6, 64, True))

    def test_limit_2(self):
        outcome = limit_model.limit_job(COMPRESS, 130, 0, 2, 1)
        self.assertEqual(outcome.beats, ((64, False), (64, True)))
        self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (6, 128, True))

    def test_limit_3_or_more(self):
        for limit in (3, 4, 73, 255):
            with self.subTest(limit=limit):
                outcome = limit_model.limit_job(COMPRESS, 130, 0, limit, 1)
                self.assertEqual(outcome.beats, full(2) + ((2, True),))
                self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (0, 130, False))


class LimitRules(unittest.TestCase):
    def test_enable_0_ignores_the_field(self):
        for limit in (1, 2, 16, 255):
            with self.subTest(limit=limit):
                outcome = limit_model.limit_job(COMPRESS, 4612, 0, limit, 0)
                self.assertEqual((len(outcome.beats), outcome.status, outcome.bytes, outcome.cut),
                                 (73, 0, 4612, False))

    def test_decompression_ignores_the_field(self):
        outcome = limit_model.limit_job(DECOMPRESS, 4096, 0, 1, 1)
        self.assertEqual((len(outcome.beats), outcome.status, outcome.bytes, outcome.cut), (64, 0, 4096, False))
        outcome = limit_model.limit_job(DECOMPRESS, 900, 1, 2, 1)
        self.assertEqual((len(outcome.beats), outcome.status, outcome.bytes, outcome.cut), (15, 1, 900, False))

    def test_frame_that_fits_exactly(self):
        outcome = limit_model.limit_job(COMPRESS, 128, 0, 2, 1)
        self.assertEqual(outcome.beats, ((64, False), (64, True)))
        self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (0, 128, False))

    def test_largest_page(self):
        # 4612 bytes need 73 beats, the last with 4 bytes
        self.assertEqual(limit_model.limit_job(COMPRESS, 4612, 0, 73, 1).cut, False)
        outcome = limit_model.limit_job(COMPRESS, 4612, 0, 72, 1)
        self.assertEqual((outcome.beats, outcome.status, outcome.bytes), (full(71) + ((64, True),), 6, 4608))

    def test_slice_error_outranks_the_cut(self):
        outcome = limit_model.limit_job(COMPRESS, 300, 5, 2, 1)
        self.assertEqual(outcome.beats, ((64, False), (64, True)))
        self.assertEqual((outcome.status, outcome.bytes, outcome.cut), (5, 128, True))

    def test_output_of_no_byte(self):
        outcome = limit_model.limit_job(COMPRESS, 0, 5, 1, 1)
        self.assertEqual((outcome.beats, outcome.status, outcome.bytes, outcome.cut), (((0, True),), 5, 0, False))

    def test_undefined_output_gives_bounds(self):
        outcome = limit_model.limit_job(COMPRESS, None, 5, 16, 1)
        self.assertEqual((outcome.beats, outcome.bytes, outcome.cut), (None, None, None))
        self.assertEqual((outcome.status, outcome.most_beats, outcome.most_bytes), (5, 16, 1024))
        outcome = limit_model.limit_job(COMPRESS, None, 5, 16, 0)
        self.assertEqual((outcome.status, outcome.most_bytes), (5, None))
        with self.assertRaises(ValueError):
            limit_model.limit_job(COMPRESS, None, 0, 1, 1)

    def test_field_width(self):
        for limit in (-1, 256):
            with self.assertRaises(ValueError):
                limit_model.limit_job(COMPRESS, 130, 0, limit, 1)


class VectorFiles(unittest.TestCase):
    """The committed vectors match a fresh run of the generator on the four-lane index."""

    def test_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            rows = gen_eco1_cases.select(gen_eco1_cases.read_index(gen_eco1_cases.INDEX))
            gen_eco1_cases.write_outputs(rows, Path(folder))
            for name in ('limits.hex', 'README.rst'):
                with self.subTest(name):
                    self.assertEqual((VECTORS / name).read_text(), (Path(folder) / name).read_text())

    def test_rows_cover_the_roles(self):
        rows = gen_eco1_cases.select(gen_eco1_cases.read_index(gen_eco1_cases.INDEX))
        roles = {role for _, _, _, role in rows}
        self.assertTrue({'none', '1', 'under', 'exact', 'over', '16', 'enable 0', 'decompress'} <= roles, roles)
        statuses = {limit_model.limit_job(case['kind'], case['out_length'], case['status'], limit, enable).status
                    for case, limit, enable, _ in rows}
        self.assertEqual(statuses, {0, 1, 5, 6})


if __name__ == '__main__':
    unittest.main()
