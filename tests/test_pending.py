#!/usr/bin/env python3
"""Tests of the pending-row judge of the own checks"""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import pending  # noqa: E402

ROWS = """depth_partition:ir:drop/VDD    1.17% at a memory
targets/skew     118.9 ps across the levels
"""


class PendingTest(unittest.TestCase):
    def rows(self, text=ROWS):
        with tempfile.NamedTemporaryFile("w", suffix=".pending", delete=False) as handle:
            handle.write(text)
        self.addCleanup(os.unlink, handle.name)
        return pending.read_rows(handle.name)

    def test_sign_off_rows_are_skipped(self):
        self.assertEqual(self.rows(), {"targets/skew": "118.9 ps across the levels"})

    def test_unlisted_failure_fails(self):
        status, message = pending.judge("flat-timing", "fail", self.rows())
        self.assertEqual(status, 1, message)

    def test_listed_failure_stands(self):
        status, message = pending.judge("targets/skew", "fail", self.rows())
        self.assertEqual(status, 0, message)

    def test_stale_row_fails(self):
        status, message = pending.judge("targets/skew", "pass", self.rows())
        self.assertEqual(status, 1, message)

    def test_pass_passes(self):
        status, message = pending.judge("flat-timing", "pass", self.rows())
        self.assertEqual(status, 0, message)

    def test_missing_result_fails(self):
        status, message = pending.judge("flat-timing", "", self.rows())
        self.assertEqual(status, 1, message)

    def test_row_without_reason_is_refused(self):
        with self.assertRaises(ValueError):
            self.rows("targets/skew\n")


if __name__ == "__main__":
    unittest.main(verbosity=2)
