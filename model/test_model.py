import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import acq_model as model
import make_cases

CASE_NAMES = [case.__name__ for case in make_cases.CASES]


def float_power(run):
    total = 0.0
    for sums in run.partial_sums:
        carrier_a = sums[:, :, 0] + 1j * sums[:, :, 1]
        carrier_b = sums[:, :, 2] + 1j * sums[:, :, 3]
        spectra = [np.fft.fftshift(np.fft.fft(carrier, model.FFT_POINTS, axis=0), axes=0)
                   for carrier in (carrier_a, carrier_b)]
        total = total + np.abs(np.concatenate(spectra, axis=0).T) ** 2
    return total


class LaneFront(unittest.TestCase):

    def test_unpack(self):
        sample_i, sample_q = model.unpack_words([0x7F801234])
        self.assertEqual(sample_i.tolist(), [4, 2, 0, -1])
        self.assertEqual(sample_q.tolist(), [3, 1, -8, 7])
        self.assertEqual(int(model.pack_words(sample_i, sample_q)[0]), 0x7F801234)

    def test_carrier_tables(self):
        self.assertEqual(model.CARRIER_COS[[0, 8, 16, 32, 48]].tolist(), [15, 11, 0, -15, 0])
        self.assertEqual(model.CARRIER_SIN[[0, 8, 16, 32, 48]].tolist(), [0, 11, 15, 0, -15])
        self.assertEqual(model.CARRIER_COS[[5, 59]].tolist(), [13, 13])
        self.assertEqual(model.CARRIER_SIN[[5, 59]].tolist(), [7, -7])

    def test_carrier_phase(self):
        samples = np.arange(130, dtype=np.int64)
        self.assertTrue(np.array_equal(model.carrier_index(1 << 26, samples), samples % 64))
        self.assertEqual(model.carrier_index(0xFFFFFFFF, np.array([1]))[0], 63)
        self.assertEqual(model.frequency_word(-4e3), 2**32 - 17180)

    def test_mixer_clamp(self):
        samples = np.array([0, 0], dtype=np.int64)
        mixed_i, mixed_q = model.mix(np.array([7, -8]), np.array([-8, -8]), 0, samples)
        self.assertEqual(mixed_i.tolist(), [105, -120])
        self.assertEqual(mixed_q.tolist(), [-120, -120])
        mixed_i, mixed_q = model.mix(np.array([7]), np.array([-8]), 8 << 26, np.array([1]))
        self.assertEqual((int(mixed_i[0]), int(mixed_q[0])), (-11, -127))


class CodeGenerator(unittest.TestCase):

    def test_maximal_registers(self):
        for taps in (make_cases.G1_TAPS, make_cases.G2_TAPS, make_cases.G2_TAPS_OTHER):
            state = 1
            for period in range(1, 2**model.LFSR_BITS + 1):
                state = (model.parity(state & taps) << 13) | (state >> 1)
                if state == 1:
                    break
            self.assertEqual(period, 2**model.LFSR_BITS - 1)

    def test_first_chips(self):
        settings = make_cases.lane_settings(0.0, make_cases.WINDOW, 0x0155)
        chips = model.gold_chips(settings)
        self.assertEqual(chips[0], (0x3FFF ^ 0x0155) & 1)
        state = 0x0155
        state = (model.parity(state & make_cases.G2_TAPS) << 13) | (state >> 1)
        self.assertEqual(chips[1], 1 ^ (state & 1))

    def test_code_restart(self):
        settings = make_cases.lane_settings(0.0, make_cases.WINDOW, 0x0155)
        long_code = model.gold_chips(settings)
        settings.code_length = 5
        short_code = model.gold_chips(settings)
        self.assertEqual(short_code.tolist(), long_code[:5].tolist())
        bits = model.tap_code_bits(np.arange(0, 24), short_code, phases=3)
        self.assertEqual(bits[:, 0].tolist(), [short_code[(j // 2) % 5] for j in range(24)])

    def test_tap_delay(self):
        chips = np.ones(7, dtype=np.int64)
        bits = model.tap_code_bits(np.array([0, 1, 2, 5]), chips, phases=4)
        self.assertEqual(bits.tolist(), [[1, 0, 0, 0], [1, 1, 0, 0], [1, 1, 1, 0], [1, 1, 1, 1]])

    def test_half_chips(self):
        code_freq = make_cases.lane_settings(0.0, make_cases.WINDOW, 1).code_freq
        self.assertEqual(code_freq, round(0.1023 * 2**32))
        samples = np.array([0, 9, 10, 19, 20, 19999, 20000], dtype=np.int64)
        self.assertEqual(model.half_chips(code_freq, samples).tolist(), [0, 0, 1, 1, 2, 2045, 2045])


class DumpHead(unittest.TestCase):

    def test_rounding(self):
        sums = np.array([[5, -5, 6, -6]])
        beats, saturated = model.dump_round(sums, 1)
        self.assertEqual(beats.tolist(), [[3, -2, 3, -3]])
        self.assertFalse(saturated[0])

    def test_saturation(self):
        beats, saturated = model.dump_round(np.array([[100000, -100000, 0, 0], [65534, -65536, 0, 0]]), 1)
        self.assertEqual(beats.tolist(), [[32767, -32768, 0, 0], [32767, -32768, 0, 0]])
        self.assertEqual(saturated.tolist(), [True, False])
        beats, saturated = model.dump_round(np.array([[15875000, -15875000, 0, 0]]), 9)
        self.assertEqual(beats.tolist(), [[31006, -31006, 0, 0]])
        self.assertFalse(saturated[0])

    def test_accumulator_width(self):
        self.assertEqual(model.wrap(125000 * 127, model.ACC_BITS), 15875000)
        self.assertEqual(model.wrap(1 << 24, model.ACC_BITS), -(1 << 24))


class Transform(unittest.TestCase):

    def test_dif_by_hand(self):
        real = np.zeros(16, dtype=np.int64)
        real[1] = 100
        out_re, out_im = model.fft16(real, np.zeros(16, dtype=np.int64))
        hand = [(100, 0), (92, -38), (71, -71), (38, -92), (0, -100), (-38, -92), (-71, -71), (-92, -38),
                (-100, 0), (-92, 38), (-71, 71), (-38, 92), (0, 100), (38, 92), (71, 71), (92, 38)]
        self.assertEqual(list(zip(out_re.tolist(), out_im.tolist())), hand)

    def test_dif_against_float(self):
        generator = np.random.default_rng(7)
        real = np.zeros((500, 16), dtype=np.int64)
        imag = np.zeros((500, 16), dtype=np.int64)
        real[:, :8] = generator.integers(-32768, 32768, (500, 8))
        imag[:, :8] = generator.integers(-32768, 32768, (500, 8))
        out_re, out_im = model.fft16(real, imag)
        exact = np.fft.fft(real + 1j * imag, axis=1)
        self.assertLess(np.abs(out_re + 1j * out_im - exact).max(), 4.0)

    def test_full_scale_fits(self):
        real = np.zeros(16, dtype=np.int64)
        real[:8] = [32767, 32767, -32768, -32768, -32768, 32767, 32767, -32768]
        out_re, out_im = model.fft16(real, real.copy())
        self.assertLess(max(np.abs(out_re).max(), np.abs(out_im).max()), 1 << 19)

    def test_doppler_mapping(self):
        beats = np.zeros((8, 1, 4), dtype=np.int64)
        beats[:, 0, 0] = 1000
        beats[:, 0, 2] = 1000 * np.array([1, -1, 1, -1, 1, -1, 1, -1])
        real, imag = model.doppler_spectrum(beats)
        power = model.magnitude(real, imag, 0)[0]
        self.assertEqual(int(np.argmax(power[:16])), 8)
        self.assertEqual(int(np.argmax(power[16:])) + 16, 16)

    def test_magnitude(self):
        self.assertEqual(int(model.magnitude(np.array([3]), np.array([4]), 1)[0]), 12)
        self.assertEqual(int(model.magnitude(np.array([370728]), np.array([370728]), 5)[0]), model.POWER_MAX)


class PeakFinder(unittest.TestCase):

    def test_bin0_rule(self):
        power = np.zeros((2, 32), dtype=np.int64)
        power[0, 0] = 10
        power[0, 16] = 4
        self.assertNotIn((0, 0), [peak[:2] for peak in model.select_peaks(power)])
        power[0, 16] = 3
        self.assertEqual(model.select_peaks(power)[0], (0, 0, 10))

        power = np.full((1, 32), 3, dtype=np.int64)
        power[0, 0] = 10
        power[0, 16] = 4
        self.assertEqual(model.select_peaks(power)[0], (0, 0, 10))
        self.assertNotIn((0, 0), [peak[:2] for peak in model.select_peaks(power, rule="plain")])

    def test_tie_order(self):
        power = np.zeros((40, 32), dtype=np.int64)
        self.assertEqual(model.select_peaks(power), [(0, 1, 0), (0, 2, 0), (0, 3, 0), (0, 4, 0)])
        power[5, 9] = power[3, 20] = power[3, 7] = power[0, 16] = 50
        self.assertEqual(model.select_peaks(power), [(0, 16, 50), (3, 7, 50), (3, 20, 50), (5, 9, 50)])

    def test_result_word(self):
        word = model.result_word(5, 2, 39, 31, 0xDEADBEEF, last=True, saturation=True)
        self.assertEqual(word, 0xB4FF00A0DEADBEEF)
        self.assertEqual(model.decode_word(word)["phase"], 39)

    def test_no_data_list(self):
        run = model.LaneRun(power=None, saturated=False, partial_sums=[], epochs=0)
        words = model.survey_words({6: run})
        self.assertEqual(words, [0xC000001000000000, 0xC800001000000000, 0xD000001000000000, 0xD800009000000000])


class Ring(unittest.TestCase):
    window = make_cases.WINDOW

    def test_slots(self):
        self.assertEqual([model.ring_slot(1, dump) for dump in range(8)], [8, 9, 10, 11, 0, 1, 2, 3])
        self.assertEqual(model.ring_slot(3, 0), 0)
        self.assertLessEqual(model.RING_SLOTS * model.CODE_PHASES // 2, 256)

    def test_epoch_survives_five_windows(self):
        epochs = model.lane_epochs(model.regular_strobes(make_cases.survey(3, 3, 6)), self.window)
        for position in range(model.LANES):
            reads = model.ring_reads(epochs, self.window, position)
            for index, held in reads.items():
                self.assertEqual(held, [(index, dump) for dump in range(8)])
        self.assertLess(model.POST_START + model.LANES * model.POST_LANE_CYCLES + model.DUMP_LATENCY,
                        5 * self.window)

    def test_abandoned_epoch(self):
        epochs = model.lane_epochs(make_cases.EARLY_STROBES, self.window)
        self.assertEqual([epoch.dumps for epoch in epochs], [8, 8, 1, 8])
        self.assertEqual([epoch.ring_epoch for epoch in epochs], [0, 1, 2, 2])
        epochs = model.lane_epochs(make_cases.EARLY_STROBES, self.window, advance="strobe")
        self.assertEqual([epoch.ring_epoch for epoch in epochs], [0, 1, 2, 3])

    # the case of R23: with the ring epoch advanced at every strobe, epoch 2's dumps 0 and 1
    # land on epoch 0's slots 4 and 5 before lanes 4 to 7 have read them
    def test_overwrite_with_strobe_rule(self):
        for advance in ("eighth dump", "strobe"):
            epochs = model.lane_epochs(make_cases.EARLY_STROBES, self.window, advance)
            for position in range(model.LANES):
                held = model.ring_reads(epochs, self.window, position)[1]
                overwritten = [dump for dump, (writer, _) in enumerate(held) if writer != 1]
                if advance == "strobe" and position >= 6:
                    self.assertEqual(overwritten, [4, 5])
                elif advance == "strobe" and position >= 4:
                    self.assertEqual(overwritten, [4])
                else:
                    self.assertEqual(overwritten, [])

    def test_strobe_on_window_end(self):
        with self.assertRaises(ValueError):
            model.lane_epochs([0, 5000, 25000], self.window)


class Calibration(unittest.TestCase):

    def test_reset_and_deskew(self):
        lane = model.LaneCalibration()
        lane.core_reset()
        self.assertFalse(lane.calibrated)
        lane.write_deskew()
        self.assertFalse(lane.calibrated)
        lane.buffer_start()
        self.assertTrue(lane.calibrated)

    def test_write_reset_while_off(self):
        lane = model.LaneCalibration(calibrated=True, reading=True)
        lane.stop()
        lane.write_reset()
        lane.restart(0)
        self.assertFalse(lane.calibrated)
        self.assertEqual(model.taking_part(0xFF, 0xFF & ~(1 << 3)), 0xF7)
        lane.write_deskew()
        self.assertTrue(lane.calibrated)

    def test_wander_at_restart(self):
        for wander, kept in ((3, True), (-3, True), (5, True), (-5, True), (6, False), (9, False), (-9, False)):
            lane = model.LaneCalibration(calibrated=True, reading=True)
            lane.stop()
            self.assertEqual(lane.restart(wander), kept, wander)

    def test_taking_part(self):
        self.assertEqual(model.taking_part(0x0F, 0x05), 0x05)
        self.assertEqual(model.taking_part(0x0F, 0x05, already=0x02), 0x07)


class FloatReference(unittest.TestCase):

    def test_clean_peaks(self):
        placements = [(0, 1), (3, 5), (7, 8), (12, 15), (16, 16), (20, 17), (25, 24), (30, 31),
                      (35, 0), (39, 12), (2, 23), (38, 29), (9, 3), (27, 20), (33, 9), (19, 27)]
        for group in range(2):
            lanes = {}
            for lane in range(model.LANES):
                phase, doppler = placements[8 * group + lane]
                signal = make_cases.Signal(phase, doppler, amplitude=3.0, carrier_phase=33.0 * lane)
                lanes[lane] = make_cases.LaneStimulus(1e6 * (lane - 3), [signal], g2_init=make_cases.G2_INITS[lane])
            spec = make_cases.build(make_cases.CaseSpec("clean", make_cases.survey(2, 3, 6), lanes))
            for lane, run in spec.runs.items():
                fixed = model.select_peaks(run.power)[0][:2]
                reference = model.select_peaks(float_power(run))[0][:2]
                self.assertEqual(fixed, reference)
                self.assertEqual(fixed, placements[8 * group + lane])


class CaseFiles(unittest.TestCase):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"

    def test_cases_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.assertEqual(model.check_case(self.folder / name), [])

    def test_cases_regenerate(self):
        result = subprocess.run([sys.executable, str(Path(make_cases.__file__)), "--check", "--out", str(self.folder)],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_detects_wrong_expectation(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "doppler_minus8k"
            shutil.copytree(self.folder / "doppler_minus8k", copy)
            lines = (copy / "expected.hex").read_text().splitlines()
            lines[2] = f"{int(lines[2], 16) ^ 1:016x}"
            (copy / "expected.hex").write_text("\n".join(lines) + "\n")
            self.assertEqual(len(model.check_case(copy)), 1)

    def test_detects_wrong_stimulus(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "doppler_minus8k"
            shutil.copytree(self.folder / "doppler_minus8k", copy)
            lines = (copy / "stim0.hex").read_text().splitlines()
            lines[100:1100] = ["77777777"] * 1000
            (copy / "stim0.hex").write_text("\n".join(lines) + "\n")
            self.assertNotEqual(model.check_case(copy), [])

    def test_rejects_unparsed_line(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "ties"
            shutil.copytree(self.folder / "ties", copy)
            text = (copy / "case.txt").read_text().replace("end\n", "extra 1\nend\n")
            (copy / "case.txt").write_text(text)
            with self.assertRaises(ValueError):
                model.check_case(copy)


if __name__ == "__main__":
    unittest.main()
