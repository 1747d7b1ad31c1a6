#!/usr/bin/env python3
"""Tests of the abstract's supply strap cut"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "split_supply_pins.py")

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 1.0 20 1.1 ;
    END
  END out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 5 19.46 5.288 ;
      LAYER M5 ;
        RECT  3 0 3.2 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 7 19.46 7.288 ;
    END
  END VSS
END block
END LIBRARY
"""


def rects(text, pin):
    inside = False
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            found.append((layer, tuple(float(value) for value in words[1:5])))
    return found


class SplitSupplyPins(unittest.TestCase):
    def run_script(self, text, *options):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "block.lef")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path, *options], capture_output=True, text=True)
            with open(path) as handle:
                return result, handle.read()

    def test_cuts_supply_straps_at_the_phase(self):
        result, text = self.run_script(LEF, "--layer", "M6", "--pitch", "5.4", "--phase", "0.9")
        self.assertEqual(result.returncode, 0, result.stderr)
        pieces = [box for layer, box in rects(text, "VDD") if layer == "M6"]
        self.assertEqual([(box[0], box[2]) for box in pieces],
                         [(0.54, 6.3), (6.3, 11.7), (11.7, 17.1), (17.1, 19.46)])
        self.assertTrue(all(box[1] == 5.0 and box[3] == 5.288 for box in pieces))
        self.assertEqual(len(rects(text, "VSS")), 4)
        print("split_supply_pins: straps cut at 6.3, 11.7 and 17.1 um")

    def test_leaves_signal_pins_and_other_layers(self):
        result, text = self.run_script(LEF, "--layer", "M6", "--pitch", "5.4", "--phase", "0.9")
        self.assertEqual(rects(text, "out"), [("M6", (0.0, 1.0, 20.0, 1.1))])
        self.assertIn(("M5", (3.0, 0.0, 3.2, 10.0)), rects(text, "VDD"))
        print("split_supply_pins: signal pins and other layers kept")

    def test_keeps_short_end_pieces_with_their_neighbour(self):
        result, text = self.run_script(LEF, "--layer", "M6", "--pitch", "5.4", "--phase", "0.8")
        pieces = [box for layer, box in rects(text, "VDD") if layer == "M6"]
        self.assertEqual(pieces[0][0], 0.54)
        self.assertGreater(pieces[0][2] - pieces[0][0], 0.5)
        print("split_supply_pins: no piece shorter than 0.5 um")

    def test_fails_without_a_strap_to_cut(self):
        result, text = self.run_script(LEF, "--layer", "M7", "--pitch", "5.4", "--phase", "0.9")
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(text, LEF)
        print("split_supply_pins: fails where no strap can be cut")


if __name__ == "__main__":
    unittest.main()
