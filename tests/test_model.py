#!/usr/bin/env python3
"""Reference model checks"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from kilim_model import (QUARTER_WAVE, Config, Inputs, KilimModel, cosine,  # noqa: E402
                         sine, twiddles)

ZERO_PHASE = Config(sweep_frames=4, bin_first=0, bg_shift=4, out_shift=8, c0=0, c1=0, c2=0, c3=0)


def burst(pixel, frame, samples, sat=(0, 0, 0, 0)):
    """Return four input cycles, samples[k][j] being sample j of frame k."""
    cycles = []
    for k in range(4):
        data = 0
        for lane, value in enumerate(samples[k]):
            data |= value << (12 * lane)
        cycles.append(Inputs(valid=1, data=data, pixel=pixel, frame=frame + k,
                             start=int(frame < 4), sat=sat[k]))
    return cycles


def run(model, cycles, idle=16):
    words = {}
    for inputs in cycles + [Inputs()] * idle:
        edge = model.cycle
        out = model.step(inputs)
        if out is not None:
            words[edge] = out
    return words


def bin_part(word, lane, b, imaginary=False):
    value = (word >> (256 * lane + 32 * b + 16 * imaginary)) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class TableTest(unittest.TestCase):

    def test_quarter_wave(self):
        print("quarter-wave table and quadrants")
        self.assertEqual(QUARTER_WAVE[0], 0)
        self.assertEqual(QUARTER_WAVE[1024], 32767)
        self.assertEqual(QUARTER_WAVE[512], 23170)
        self.assertEqual(sine(1024), 32767)
        self.assertEqual(sine(3072), -32767)
        self.assertEqual(cosine(0), 32767)
        self.assertEqual(cosine(2048), -32767)

    def test_hann_zero_phase(self):
        print("Hann window of a 4-frame sweep")
        table = twiddles(ZERO_PHASE)

        # w = 0, 16383, 32767, 16383 and cos = 32767
        self.assertEqual([row[0] for row in table], [(0, 0), (16383, 0), (32766, 0), (16383, 0)])
        for row in table:
            self.assertEqual(len(set(row)), 1)


class SweepTest(unittest.TestCase):

    def sweep(self, revision, sat=(0, 0, 0, 0)):
        model = KilimModel(revision)
        model.core_reset_edge()
        model.apply(ZERO_PHASE)
        samples = [[100, 7, 0, 4095], [200, 7, 0, 4095], [300, 7, 0, 4095], [400, 7, 0, 4095]]
        first = run(model, burst(0, 0, samples, sat))
        self.first_average = model.average[0]
        second = run(model, burst(0, 0, samples, sat))
        return model, first, second

    def test_one_pixel_sweep(self):
        print("one-pixel sweep of 4 frames, zero phase")
        model, first, second = self.sweep(1)

        # emitted 11 cycles after the fourth cycle
        self.assertEqual(list(first), [3 + 11])
        word = first[14].data

        # x = 800, 1600, 2400, 3200 and re = 0, 16383, 32766, 16383:
        # products 0 + 12799 + 38398 + 25598 = 76795, shifted by 8 gives 299
        for b in range(8):
            self.assertEqual(bin_part(word, 0, b), 299)
            self.assertEqual(bin_part(word, 0, b, True), 0)

        # a zero sample gives zero bins
        self.assertEqual(bin_part(word, 2, 5), 0)

        # x = 32760: products 262064 + 524128 + 262064 = 1048256, shifted by 8
        self.assertEqual(bin_part(word, 3, 0), 4094)

        # averages 6553600, 19251200, 37708800, 61566400 with shift 4
        self.assertEqual(self.first_average, 61566400)

        # second sweep subtracts 61566400 >> 17 = 469:
        # products 0 + 9047 + 30894 + 21847 = 61788, shifted by 8 gives 241
        word = second[min(second)].data
        self.assertEqual(bin_part(word, 0, 0), 241)
        self.assertEqual(bin_part(word, 0, 7), 241)

    def test_saturation_flag(self):
        print("saturation flag on the second frame")
        model, first, _ = self.sweep(1, sat=(0, 1, 0, 0))
        self.assertEqual(bin_part(first[14].data, 0, 0), 299)

        # revision 2 drops 12799 and holds the second update:
        # 38398 + 25598 = 63996, shifted by 8 gives 249
        model, first, _ = self.sweep(2, sat=(0, 1, 0, 0))
        self.assertEqual(bin_part(first[14].data, 0, 0), 249)

        # averages 6553600, held, 25804800 and 50406400
        self.assertEqual(self.first_average, 50406400)

        # the flag of lane 0 leaves lane 1 alone
        self.assertEqual(bin_part(first[14].data, 1, 0), bin_part(self.sweep(1)[1][14].data, 1, 0))

    def test_output_saturation(self):
        print("output saturation")
        model = KilimModel()
        model.core_reset_edge()
        model.apply(Config(sweep_frames=4, out_shift=4, c1=0))
        words = run(model, burst(0, 0, [[4095, 0, 0, 0]] * 4))

        # 1048256 >> 4 = 65516 clamps to 32767
        self.assertEqual(bin_part(words[14].data, 0, 3), 32767)


class FramingTest(unittest.TestCase):

    def ready_model(self, config=ZERO_PHASE):
        model = KilimModel()
        model.core_reset_edge()
        model.apply(config)
        return model

    def test_first_burst_must_be_pixel_zero(self):
        print("sweep of two frame groups opened by pixel group 5")
        model = self.ready_model(Config(sweep_frames=8, c1=0))
        samples = [[1, 2, 3, 4]] * 4
        words = run(model, burst(5, 0, samples) + burst(0, 0, samples) + burst(0, 4, samples))
        self.assertEqual(words, {})
        self.assertEqual(model.accepted_bursts, 0)
        self.assertEqual(model.status.sweep_order, 1)

    def test_one_group_sweep_armed_at_once(self):
        print("one-group sweep armed at once, first burst of pixel group 5")
        model = self.ready_model()
        self.assertTrue(model.armed)
        samples = [[1, 2, 3, 4]] * 4
        words = run(model, burst(5, 0, samples) + burst(0, 0, samples))
        self.assertEqual(sorted(words), [3 + 11, 7 + 11])
        self.assertEqual(words[14].pixel, 5)
        self.assertEqual(model.status.sweep_order, 0)

        # a new apply leaves it armed, even after a window with the start tag
        model.apply(ZERO_PHASE)
        words = run(model, burst(7, 0, samples))
        self.assertEqual([word.pixel for word in words.values()], [7])
        self.assertEqual(model.status_word() & 0x407, 0x5)

    def test_short_burst(self):
        print("short burst followed by a good one")
        model = self.ready_model()
        samples = [[1, 2, 3, 4]] * 4
        good = burst(0, 0, samples)
        short = good[:2] + [Inputs(), Inputs()]
        words = run(model, short + good)
        self.assertEqual(list(words), [7 + 11])
        self.assertEqual(model.status.burst_error, 1)

    def test_early_next_group(self):
        print("next frame group sent at once")
        model = self.ready_model(Config(sweep_frames=12, c1=0))
        samples = [[1, 2, 3, 4]] * 4
        run(model, burst(0, 0, samples) + burst(0, 4, samples) + burst(0, 8, samples))
        self.assertEqual(model.status.table_miss, 1)
        self.assertEqual(model.current_group, 1)
        self.assertEqual(model.accepted_bursts, 2)

    def test_sweep_after_apply_opens(self):
        print("first sweep after an apply that met frame group 0")
        model = self.ready_model(Config(sweep_frames=8, c1=0))
        samples = [[1, 2, 3, 4]] * 4
        run(model, burst(3, 0, samples))
        self.assertEqual(model.prev_start, 1)
        model.apply(Config(sweep_frames=8, c1=0))
        words = run(model, burst(0, 0, samples) + burst(0, 4, samples))
        self.assertEqual([word.pixel for word in words.values()], [0])
        self.assertEqual(model.status_word() & 0x707, 0x5)

    def test_framing_found_without_idle(self):
        print("stream picked up in the third cycle of a burst, no idle cycle")
        model = self.ready_model()
        samples = [[1, 2, 3, 4]] * 4
        stream = burst(0, 0, samples)[2:] + burst(1, 0, samples) + burst(2, 0, samples)
        words = run(model, stream)
        self.assertEqual([word.pixel for word in words.values()], [1, 2])
        self.assertEqual(model.status.burst_error, 1)

        # a stray cycle while the core is not ready sets nothing
        model.go_not_ready()
        model.status.burst_error = 0
        run(model, burst(0, 0, samples)[1:])
        self.assertEqual(model.status.burst_error, 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
