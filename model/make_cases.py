import argparse
import math
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import acq_model as model

EPOCH_WORDS = 5000
WINDOW = 2500
CODE_LENGTH = 1023
G1_TAPS = 0x002B
G2_TAPS = 0x0443
G2_TAPS_OTHER = 0x040B
G1_INIT = 0x3FFF
G2_INITS = [0x0155, 0x2A3C, 0x1F0B, 0x3301, 0x0C6E, 0x25D9, 0x1A47, 0x3E92]
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Signal:
    phase: int
    doppler: float
    amplitude: float
    carrier_phase: float = 0.0
    windows: tuple = None


@dataclass
class LaneStimulus:
    centre: float
    signals: list
    noise: float = 0.0
    seed: int = 0
    g2_init: int = G2_INITS[0]
    g2_taps: int = G2_TAPS


@dataclass
class CaseSpec:
    name: str
    survey: model.SurveySettings
    lanes: dict
    words: int = EPOCH_WORDS
    code_period: int = None
    strobes: list = None
    settings: dict = field(default_factory=dict)
    runs: dict = field(default_factory=dict)
    expected: list = field(default_factory=list)
    tables: dict = field(default_factory=dict)
    case: model.Case = None


# the code period is one epoch unless the table is shorter, so that the code stays
# continuous where the table repeats.

def lane_settings(centre, window, g2_init, code_period=None, g2_taps=G2_TAPS):
    offset = 1e9 / (2 * window)
    code_period = code_period or model.WINDOWS * window
    return model.LaneSettings(
        carrier_a=model.frequency_word(centre - offset),
        carrier_b=model.frequency_word(centre + offset),
        code_freq=round(2 * CODE_LENGTH / code_period * 2**32),
        g1_taps=G1_TAPS,
        g2_taps=g2_taps,
        g1_init=G1_INIT,
        g2_init=g2_init,
        code_length=CODE_LENGTH,
    )


def doppler_frequency(centre, doppler, window):
    return centre + (doppler - 16) * 1e9 / (16 * window)


def stimulus_words(settings, lane, window, words):
    epoch = model.WINDOWS * window
    position = np.arange(4 * words, dtype=np.int64)
    samples = position % epoch
    chips = model.gold_chips(settings)
    real = np.zeros(4 * words)
    imag = np.zeros(4 * words)

    for signal in lane.signals:
        delay = round(signal.phase * 2**32 / settings.code_freq)
        half_chip = ((samples - delay) * settings.code_freq) >> 32
        code = 1 - 2 * chips[(half_chip >> 1) % len(chips)]
        frequency = doppler_frequency(lane.centre, signal.doppler, window)
        angle = 2 * math.pi * frequency / 1e9 * samples + math.radians(signal.carrier_phase)
        amplitude = signal.amplitude
        if signal.windows is not None:
            amplitude = amplitude * np.isin(position // window, signal.windows)
        real += amplitude * code * np.cos(angle)
        imag += amplitude * code * np.sin(angle)

    if lane.noise > 0:
        generator = np.random.default_rng(lane.seed)
        real += generator.normal(0.0, lane.noise, real.shape)
        imag += generator.normal(0.0, lane.noise, imag.shape)

    sample_i = np.clip(np.round(real), -8, 7).astype(np.int64)
    sample_q = np.clip(np.round(imag), -8, 7).astype(np.int64)
    return model.pack_words(sample_i, sample_q)


def build(spec):
    spec.settings = {}
    spec.runs = {}
    spec.tables = {}
    registers = spec.survey.registers()
    for lane, stimulus in sorted(spec.lanes.items()):
        settings = lane_settings(stimulus.centre, spec.survey.window, stimulus.g2_init, spec.code_period,
                                 stimulus.g2_taps)
        registers += settings.registers(lane)
        words = stimulus_words(settings, stimulus, spec.survey.window, spec.words)
        table_i, table_q = model.unpack_words(words)
        spec.settings[lane] = settings
        spec.tables[lane] = words
        spec.runs[lane] = model.run_lane(settings, table_i, table_q, spec.survey, strobes=spec.strobes,
                                         position=lane)
    spec.expected = model.survey_words(spec.runs)
    lanes = sum(1 << lane for lane in spec.lanes)
    spec.case = model.Case(spec.words, lanes, spec.survey, registers, len(spec.expected), spec.strobes)
    return spec


# cases

def survey(epochs, dump_shift, mag_shift, window=WINDOW):
    return model.SurveySettings(epochs=epochs, window=window, dump_shift=dump_shift, mag_shift=mag_shift)


def workload():
    placements = [(0, 5), (39, 27), (1, 20), (38, 10), (13, 30), (21, 2), (27, 14), (33, 18)]
    centres = [0.0, 1.5e6, -2.25e6, 3.1e6, -0.7e6, 12.5e6, -9.3e6, 0.45e6]
    lanes = {}
    for lane, ((phase, doppler), centre) in enumerate(zip(placements, centres)):
        signal = Signal(phase, doppler, amplitude=2.5, carrier_phase=40.0 * lane)
        lanes[lane] = LaneStimulus(centre, [signal], noise=2.0, seed=100 + lane, g2_init=G2_INITS[lane])
    return CaseSpec("workload", survey(epochs=3, dump_shift=3, mag_shift=6), lanes)


def saturation():
    lanes = {
        0: LaneStimulus(2.0e6, [Signal(6, 8, amplitude=12.0, carrier_phase=45.0)], g2_init=G2_INITS[0]),
        1: LaneStimulus(2.0e6, [Signal(17, 8, amplitude=12.0, carrier_phase=225.0)], g2_init=G2_INITS[1]),
        2: LaneStimulus(-1.0e6, [Signal(25, 24, amplitude=12.0, carrier_phase=135.0)], g2_init=G2_INITS[2]),
        3: LaneStimulus(-1.0e6, [Signal(31, 12, amplitude=1.0, carrier_phase=300.0)], g2_init=G2_INITS[3]),
    }
    return CaseSpec("saturation", survey(epochs=2, dump_shift=2, mag_shift=8), lanes)


def doppler_centre():
    lanes = {
        0: LaneStimulus(1.0e6, [Signal(9, 16, amplitude=2.5)], noise=2.0, seed=300, g2_init=G2_INITS[4]),
        1: LaneStimulus(-4.0e6, [Signal(30, 16, amplitude=2.5, carrier_phase=70.0)], noise=2.0, seed=301,
                        g2_init=G2_INITS[5]),
    }
    return CaseSpec("doppler_centre", survey(epochs=2, dump_shift=3, mag_shift=6), lanes)


def doppler_minus8k():
    lanes = {
        0: LaneStimulus(1.0e6, [Signal(14, 0, amplitude=2.5)], noise=2.0, seed=400, g2_init=G2_INITS[6]),
        1: LaneStimulus(-4.0e6, [Signal(35, 0, amplitude=2.5, carrier_phase=200.0)], noise=2.0, seed=401,
                        g2_init=G2_INITS[7], g2_taps=G2_TAPS_OTHER),
    }
    return CaseSpec("doppler_minus8k", survey(epochs=2, dump_shift=3, mag_shift=6), lanes)


# the survey takes the first epoch of the table, and the burst lands on the first beat of the next;
# the code repeats every half epoch, so it restarts by its length inside the epoch
def late_saturation():
    lanes = {}
    for lane in range(4):
        signals = [Signal(5 + 9 * lane, 20 - 3 * lane, amplitude=1.0, carrier_phase=50.0 * lane),
                   Signal(0, 8, amplitude=5.0, windows=(model.WINDOWS,))]
        lanes[lane] = LaneStimulus(-2.0e6 + 1.5e6 * lane, signals, g2_init=G2_INITS[4 + lane])
    return CaseSpec("late_saturation", survey(epochs=1, dump_shift=2, mag_shift=8), lanes, words=2 * EPOCH_WORDS,
                    code_period=2 * EPOCH_WORDS)


WEAK_EPOCHS = 18


def weak_bin0():
    lanes = {0: LaneStimulus(0.5e6, [Signal(22, 0, amplitude=0.042)], noise=2.0, seed=505, g2_init=G2_INITS[2])}
    return CaseSpec("weak_bin0", survey(epochs=WEAK_EPOCHS, dump_shift=0, mag_shift=4), lanes,
                    words=EPOCH_WORDS * WEAK_EPOCHS)


def deskew():
    lanes = {}
    for lane in range(model.LANES):
        lanes[lane] = LaneStimulus(2.5e6, [Signal(39, 11, amplitude=2.5, carrier_phase=10.0)], noise=2.0, seed=600,
                                   g2_init=G2_INITS[3])
    return CaseSpec("deskew", survey(epochs=2, dump_shift=4, mag_shift=0), lanes)


def ties():
    lanes = {
        0: LaneStimulus(0.0, []),
        1: LaneStimulus(3.0e6, [Signal(4, 8, amplitude=12.0, carrier_phase=45.0)], g2_init=G2_INITS[1]),
    }
    return CaseSpec("ties", survey(epochs=2, dump_shift=1, mag_shift=0), lanes)


def wide_window():
    lanes = {0: LaneStimulus(4.0e3, [Signal(0, 8, amplitude=12.0, carrier_phase=45.0)], g2_init=G2_INITS[0])}
    return CaseSpec("wide_window", survey(epochs=1, dump_shift=9, mag_shift=5, window=125000), lanes,
                    code_period=4 * EPOCH_WORDS)


# Strobe 2 comes 3,000 cycles after strobe 1 and abandons epoch 1 after its dump 0, while the
# back end still reads epoch 0 of lanes 4 to 7. Epoch 2 starts 3,000 samples into the table.
EARLY_STROBES = [0, 8 * WINDOW, 8 * WINDOW + 3000, 16 * WINDOW + 3000]


def early_strobe():
    placements = [(3, 7), (36, 25), (11, 13), (24, 4), (30, 21), (8, 29), (17, 10), (39, 19)]
    centres = [-1.2e6, 0.3e6, 2.8e6, -3.6e6, 5.1e6, -0.9e6, 1.7e6, -6.4e6]
    lanes = {}
    for lane, ((phase, doppler), centre) in enumerate(zip(placements, centres)):
        signal = Signal(phase, doppler, amplitude=2.5, carrier_phase=25.0 * lane)
        lanes[lane] = LaneStimulus(centre, [signal], noise=2.0, seed=700 + lane, g2_init=G2_INITS[7 - lane])
    return CaseSpec("early_strobe", survey(epochs=3, dump_shift=3, mag_shift=6), lanes, strobes=EARLY_STROBES)


CASES = [workload, saturation, late_saturation, doppler_centre, doppler_minus8k, weak_bin0, deskew, ties, wide_window,
         early_strobe]


# intent of each case

def peaks(words, lane):
    return [model.decode_word(word) for word in words if model.decode_word(word)["lane"] == lane]


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def require_peak(spec, lane, phase, doppler):
    best = peaks(spec.expected, lane)[0]
    require((best["phase"], best["doppler"]) == (phase, doppler),
            f"{spec.name} lane {lane}: rank 0 at phase {best['phase']} bin {best['doppler']}, "
            f"designed phase {phase} bin {doppler}")


def check_intent(spec):
    unsaturated = spec.name not in ("saturation", "ties")
    for lane, stimulus in spec.lanes.items():
        for signal in stimulus.signals[:1]:
            # a signal in some windows only spreads over every Doppler bin of its code phase
            if signal.windows is None and (unsaturated or spec.runs[lane].power.max() < model.POWER_MAX):
                require_peak(spec, lane, signal.phase, signal.doppler)
    for lane, run in spec.runs.items():
        if unsaturated:
            require(not run.saturated, f"{spec.name} lane {lane}: a dump saturated")
            require(run.power.max() < model.POWER_MAX, f"{spec.name} lane {lane}: power saturated")
    abandoned = spec.strobes is not None and any(later - earlier < model.WINDOWS * spec.survey.window
                                                 for earlier, later in zip(spec.strobes, spec.strobes[1:]))
    for word in spec.expected:
        require(model.decode_word(word)["error"] == abandoned,
                f"{spec.name}: lane error flag {'clear' if abandoned else 'set'} in a result word")
    globals()[f"intent_{spec.name}"](spec)


# the bench checks its alignment and deskew by these lists, so a stream that is one
# sample early or late must give a different list on every lane.

def require_alignment_sensitive(spec, lanes, shifts=(-1, 1)):
    for lane in lanes:
        table_i, table_q = model.unpack_words(spec.tables[lane])
        aligned = model.lane_words(lane, spec.runs[lane])
        for shift in shifts:
            run = model.run_lane(spec.settings[lane], np.roll(table_i, -shift), np.roll(table_q, -shift), spec.survey)
            require(model.lane_words(lane, run) != aligned,
                    f"{spec.name} lane {lane}: a shift of {shift} samples leaves the list unchanged")


def intent_workload(spec):
    require(len(spec.lanes) == model.LANES, "workload must use every lane")
    require_alignment_sensitive(spec, spec.lanes)


def intent_saturation(spec):
    for lane in (0, 1, 2):
        require(spec.runs[lane].saturated, f"saturation lane {lane}: no dump saturated")
    require(not spec.runs[3].saturated, "saturation lane 3 must stay below the limit")

    sums = np.concatenate([spec.runs[lane].partial_sums[0] for lane in (0, 1, 2)])
    for component, name in enumerate(["A_I", "A_Q"]):
        values = sums[..., component] >> spec.survey.dump_shift
        require(values.max() > 32767 and values.min() < -32768, f"saturation: {name} does not saturate both ways")

    sample_i, sample_q = model.unpack_words(spec.tables[0])
    require(sample_i.min() == -8 and sample_i.max() == 7, "saturation lane 0: input not at full scale")
    index = model.carrier_index(spec.settings[0].carrier_a, np.arange(len(sample_i), dtype=np.int64))
    unclamped = sample_i * model.CARRIER_COS[index] + sample_q * model.CARRIER_SIN[index]
    require(np.abs(unclamped).max() > 127, "saturation lane 0: the mixer never clamps")
    require(all(run.power.max() < model.POWER_MAX for run in spec.runs.values()), "saturation: power saturated")


def intent_late_saturation(spec):
    epoch = model.WINDOWS * spec.survey.window
    for lane, settings in spec.settings.items():
        require(2 * settings.code_length * 2**32 < epoch * settings.code_freq,
                f"late_saturation lane {lane}: the code does not repeat inside the epoch")
    for lane, run in spec.runs.items():
        require(not run.saturated, f"late_saturation lane {lane}: the survey's epoch saturates")
        table_i, table_q = model.unpack_words(spec.tables[lane])
        later = model.run_lane(spec.settings[lane], table_i, table_q, spec.survey, epochs=2).partial_sums[1]
        beats, saturated = model.dump_round(later, spec.survey.dump_shift)
        require(saturated[0, 0] and saturated.sum() == 1, f"late_saturation lane {lane}: not the first beat alone")


def intent_doppler_centre(spec):
    for lane, run in spec.runs.items():
        phase = spec.lanes[lane].signals[0].phase
        ratio = run.power[phase, 0] / run.power[phase, 16]
        require(0.5 < ratio < 2.0, f"doppler_centre lane {lane}: bin 0 to bin 16 ratio {ratio:.2f}")
        listed = [(word["phase"], word["doppler"]) for word in peaks(spec.expected, lane)]
        require((phase, 0) not in listed, f"doppler_centre lane {lane}: bin 0 of the signal is listed")


def intent_doppler_minus8k(spec):
    require(spec.settings[0].g2_taps != spec.settings[1].g2_taps, "doppler_minus8k: both lanes use the same G2 taps")
    for lane, run in spec.runs.items():
        phase = spec.lanes[lane].signals[0].phase
        ratio = run.power[phase, 0] / run.power[phase, 16]
        require(ratio > 5.0, f"doppler_minus8k lane {lane}: bin 0 to bin 16 ratio {ratio:.2f}")


def intent_weak_bin0(spec):
    run = spec.runs[0]
    phase = spec.lanes[0].signals[0].phase
    floor = run.power.mean()
    ratio = (run.power[phase, 0] - floor) / floor
    require(0.8 < ratio < 1.5, f"weak_bin0: signal to floor ratio {ratio:.2f}")

    distant = np.delete(run.power, np.s_[phase - 3:phase + 4], axis=0)
    require(distant.max() < 0.8 * run.power[phase, 0], "weak_bin0: the signal does not stand clear of the floor")
    plain = model.select_peaks(run.power, rule="plain")
    require(all((p, d) != (phase, 0) for p, d, _ in plain), "weak_bin0: the plain rule keeps the signal")


def intent_deskew(spec):
    require(spec.survey.mag_shift == 0, "deskew: the magnitude shift must keep every bit")
    lists = [[word & ~(0x7 << 61 | 1 << 39) for word in spec.expected[lane * 4:lane * 4 + 4]]
             for lane in range(model.LANES)]
    require(all(entry == lists[0] for entry in lists), "deskew: lanes differ")

    # the restart runs compare lanes that moved by up to three words with lanes that did not
    require_alignment_sensitive(spec, [0], shifts=[shift for words in range(1, 4) for shift in
                                                   (-4 * words, 4 * words)] + [-3, -2, -1, 1, 2, 3])


def intent_ties(spec):
    quiet = peaks(spec.expected, 0)
    require([(word["phase"], word["doppler"], word["power"]) for word in quiet]
            == [(0, 1, 0), (0, 2, 0), (0, 3, 0), (0, 4, 0)], "ties lane 0: wrong tie order at zero power")
    loud = peaks(spec.expected, 1)
    require(all(word["power"] == model.POWER_MAX for word in loud), "ties lane 1: fewer than four saturated bins")


# the lists of the lanes that the back end reads late must show the overwrite of R23
def intent_early_strobe(spec):
    require(len(spec.lanes) == model.LANES, "early_strobe must use every lane")
    for lane, run in spec.runs.items():
        require(run.epochs == 2 and run.error, f"early_strobe lane {lane}: {run.epochs} epochs, error {run.error}")
        table_i, table_q = model.unpack_words(spec.tables[lane])
        strobe_rule = model.run_lane(spec.settings[lane], table_i, table_q, spec.survey, strobes=spec.strobes,
                                     position=lane, advance="strobe")
        differs = model.lane_words(lane, strobe_rule) != model.lane_words(lane, spec.runs[lane])
        require(differs == (lane >= 4), f"early_strobe lane {lane}: a ring epoch advanced at every strobe "
                f"{'changes' if differs else 'leaves'} the list")


def intent_wide_window(spec):
    sums = spec.runs[0].partial_sums[0]
    require(np.abs(sums).max() >= 1 << 23, "wide_window: sums stay within 24 bits")
    require(not spec.runs[0].saturated, "wide_window: a dump saturated")


# files

def main():
    parser = argparse.ArgumentParser(description="generate the test cases from the reference model")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*", help="case names, default all")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case.__name__ in arguments.cases]
    unknown = set(arguments.cases) - {case.__name__ for case in CASES}
    if unknown:
        parser.error(f"unknown case {sorted(unknown)}")

    failed = 0
    for case in selected:
        start = time.perf_counter()
        spec = build(case())
        check_intent(spec)
        files = model.case_files(spec.case, spec.tables, spec.expected)
        folder = arguments.out / spec.name
        if arguments.check:
            differ = [name for name, text in files.items()
                      if not (folder / name).is_file() or (folder / name).read_text() != text]
            extra = sorted(path.name for path in folder.glob("*") if path.name not in files)
            if differ or extra:
                print(f"{spec.name}: differs in {differ + extra}")
                failed += 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for path in folder.glob("*"):
                if path.name not in files:
                    path.unlink()
            for name, text in files.items():
                (folder / name).write_text(text)
        print(f"{spec.name}: {len(spec.expected)} results, {time.perf_counter() - start:.1f} s")
    print(f"{len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
