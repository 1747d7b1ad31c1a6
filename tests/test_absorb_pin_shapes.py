#!/usr/bin/env python3
"""Tests of the abstract's pin-shape rewrite"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "absorb_pin_shapes.py")

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.7 1.632 20 1.656 ;
    END
  END out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 5 20 5.288 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT  19.5 1.632 20 1.656 ;
      RECT  19.4 1.62 19.5 1.668 ;
      RECT  19.7 1.728 20 1.752 ;
      RECT  2 2 18 8 ;
    LAYER M5 ;
      RECT  19.6 1.6 19.624 1.7 ;
    LAYER M6 ;
      RECT  1 5 2 5.288 ;
  END
END block
END LIBRARY
"""


class AbsorbTest(unittest.TestCase):
    def run_script(self, text):
        with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as handle:
            handle.write(text)
        self.addCleanup(os.unlink, handle.name)
        result = subprocess.run([sys.executable, SCRIPT, handle.name], capture_output=True, text=True)
        with open(handle.name) as lef:
            return result, lef.read()

    def test_own_wire_joins_the_pin(self):
        result, text = self.run_script(LEF)
        self.assertEqual(result.returncode, 0, result.stderr)
        port, obs = text.split("  OBS")
        # The overlapping wire and the via pad that abuts it join the pin; the neighbour track, the solid block,
        # the other layers and the supply pin stay as they were.
        self.assertIn("RECT  19.5 1.632 20 1.656 ;", port)
        self.assertIn("RECT  19.4 1.62 19.5 1.668 ;", port)
        self.assertNotIn("19.5 1.632", obs)
        self.assertIn("RECT  19.7 1.728 20 1.752 ;", obs)
        self.assertIn("RECT  2 2 18 8 ;", obs)
        self.assertIn("RECT  19.6 1.6 19.624 1.7 ;", obs)
        self.assertIn("RECT  1 5 2 5.288 ;", obs)
        self.assertIn("2 obstruction shapes moved into 1 of 1 signal pins", result.stdout)

    def test_missing_obstructions_fail(self):
        text = LEF[:LEF.index("  OBS")] + "END block\nEND LIBRARY\n"
        result, _ = self.run_script(text)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no OBS section", result.stderr)

    def test_unread_line_fails(self):
        result, _ = self.run_script(LEF.replace("    LAYER M5 ;", "    POLYGON 1 2 3 4 ;\n    LAYER M5 ;"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unread line", result.stderr)


if __name__ == "__main__":
    unittest.main()
