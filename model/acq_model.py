import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

CODE_PHASES = 40
WINDOWS = 8
FFT_POINTS = 16
RANKS = 4
LANES = 8
ACC_BITS = 25
DUMP_BITS = 16
FFT_BITS = 20
POWER_MAX = (1 << 32) - 1
LFSR_BITS = 14

GLOBAL_REGISTERS = {0x00C: "epochs", 0x010: "window", 0x014: "dump_shift", 0x018: "mag_shift"}
LANE_BASE = 0x100
LANE_STRIDE = 0x40
LANE_REGISTERS = {
    0x00: "carrier_a",
    0x04: "carrier_b",
    0x08: "code_freq",
    0x0C: "g1_taps",
    0x10: "g2_taps",
    0x14: "g1_init",
    0x18: "g2_init",
    0x1C: "code_length",
}


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


CARRIER_COS = np.array([round_half_away(15 * math.cos(2 * math.pi * i / 64)) for i in range(64)], dtype=np.int64)
CARRIER_SIN = np.array([round_half_away(15 * math.sin(2 * math.pi * i / 64)) for i in range(64)], dtype=np.int64)
TWIDDLE_COS = [round_half_away(16384 * math.cos(2 * math.pi * m / 16)) for m in range(8)]
TWIDDLE_SIN = [round_half_away(16384 * math.sin(2 * math.pi * m / 16)) for m in range(8)]


def frequency_word(hertz, sample_rate=1e9):
    return round(hertz / sample_rate * 2**32) % 2**32


@dataclass
class LaneSettings:
    carrier_a: int
    carrier_b: int
    code_freq: int
    g1_taps: int
    g2_taps: int
    g1_init: int
    g2_init: int
    code_length: int

    def registers(self, lane):
        base = LANE_BASE + LANE_STRIDE * lane
        return [(base + offset, getattr(self, name)) for offset, name in LANE_REGISTERS.items()]


@dataclass
class SurveySettings:
    epochs: int
    window: int
    dump_shift: int
    mag_shift: int

    def registers(self):
        return [(address, getattr(self, name)) for address, name in GLOBAL_REGISTERS.items()]


# lane words

def unpack_words(words):
    words = np.asarray(words, dtype=np.uint32)
    nibbles = ((words[:, None] >> (4 * np.arange(8, dtype=np.uint32))) & 0xF).astype(np.int64)
    nibbles -= (nibbles & 8) << 1
    return nibbles[:, 0::2].reshape(-1), nibbles[:, 1::2].reshape(-1)


def pack_words(sample_i, sample_q):
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    values = np.concatenate([sample_i, sample_q])
    if len(sample_i) % 4 or np.any((values < -8) | (values > 7)):
        raise ValueError("samples must be 4-bit and a multiple of four")
    octets = ((sample_q & 0xF) << 4) | (sample_i & 0xF)
    octets = octets.reshape(-1, 4).astype(np.uint32)
    return (octets << (8 * np.arange(4, dtype=np.uint32))).sum(axis=1).astype(np.uint32)


# carrier nco and mixer

def carrier_index(frequency, samples):
    return ((samples * np.int64(frequency)) & 0xFFFFFFFF) >> 26


def mix(sample_i, sample_q, frequency, samples):
    index = carrier_index(frequency, samples)
    cos = CARRIER_COS[index]
    sin = CARRIER_SIN[index]
    mixed_i = np.clip(sample_i * cos + sample_q * sin, -127, 127)
    mixed_q = np.clip(sample_q * cos - sample_i * sin, -127, 127)
    return mixed_i, mixed_q


# code generator

def parity(value):
    return bin(value).count("1") & 1


def lfsr_outputs(taps, state, count):
    outputs = np.zeros(count, dtype=np.int64)
    for chip in range(count):
        outputs[chip] = state & 1
        state = (parity(state & taps) << (LFSR_BITS - 1)) | (state >> 1)
    return outputs


def gold_chips(settings):
    length = settings.code_length
    first = lfsr_outputs(settings.g1_taps, settings.g1_init, length)
    second = lfsr_outputs(settings.g2_taps, settings.g2_init, length)
    return first ^ second


def half_chips(code_freq, samples):
    return (samples * np.int64(code_freq)) >> 32


def tap_code_bits(half_chip, chips, phases=CODE_PHASES):
    delayed = half_chip[:, None] - np.arange(phases)
    chip = (np.maximum(delayed, 0) >> 1) % len(chips)
    return np.where(delayed >= 0, chips[chip], 0)


# correlator and dump head

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def epoch_partial_sums(settings, chips, sample_i, sample_q, window):
    sums = np.zeros((WINDOWS, CODE_PHASES, 4), dtype=np.int64)
    for slot in range(WINDOWS):
        samples = np.arange(slot * window, (slot + 1) * window, dtype=np.int64)
        part_i = sample_i[samples]
        part_q = sample_q[samples]
        a_i, a_q = mix(part_i, part_q, settings.carrier_a, samples)
        b_i, b_q = mix(part_i, part_q, settings.carrier_b, samples)
        mixed = np.stack([a_i, a_q, b_i, b_q], axis=1).astype(np.int32)

        signs = (1 - 2 * tap_code_bits(half_chips(settings.code_freq, samples), chips)).astype(np.int32)
        sums[slot] = wrap(np.matmul(signs.T, mixed).astype(np.int64), ACC_BITS)
    return sums


def dump_round(sums, shift):
    bias = (1 << (shift - 1)) if shift > 0 else 0
    value = (sums + bias) >> shift
    limit = 1 << (DUMP_BITS - 1)
    beats = np.clip(value, -limit, limit - 1)
    saturated = np.any(beats != value, axis=-1)
    return beats, saturated


# fft

def bit_reverse4(value):
    return int(f"{value:04b}"[::-1], 2)


def twiddle(real, imag, m):
    if m == 0:
        return real, imag
    if m == 4:
        return imag, -real
    cos = TWIDDLE_COS[m]
    sin = TWIDDLE_SIN[m]
    return (real * cos + imag * sin + 8192) >> 14, (imag * cos - real * sin + 8192) >> 14


def fft16(real, imag):
    real = [real[..., n].astype(np.int64) for n in range(FFT_POINTS)]
    imag = [imag[..., n].astype(np.int64) for n in range(FFT_POINTS)]
    for stage in range(4):
        span = 8 >> stage
        for upper in range(FFT_POINTS):
            if upper % (2 * span) >= span:
                continue
            lower = upper + span
            sum_re = real[upper] + real[lower]
            sum_im = imag[upper] + imag[lower]
            diff_re = real[upper] - real[lower]
            diff_im = imag[upper] - imag[lower]
            real[upper], imag[upper] = sum_re, sum_im
            real[lower], imag[lower] = twiddle(diff_re, diff_im, (upper % span) << stage)
    order = [bit_reverse4(k) for k in range(FFT_POINTS)]
    out_re = np.stack([real[index] for index in order], axis=-1)
    out_im = np.stack([imag[index] for index in order], axis=-1)
    values = np.concatenate([out_re, out_im])
    limit = 1 << (FFT_BITS - 1)
    if np.any((values < -limit) | (values >= limit)):
        raise OverflowError("fft output exceeds 20 bits")
    return out_re, out_im


def doppler_spectrum(beats):
    padded = np.zeros((2, 2, beats.shape[1], FFT_POINTS), dtype=np.int64)
    for carrier in range(2):
        for part in range(2):
            padded[carrier, part, :, :WINDOWS] = beats[:, :, 2 * carrier + part].T
    real, imag = fft16(padded[:, 0], padded[:, 1])
    shift = (np.arange(FFT_POINTS) + 8) % FFT_POINTS
    real = np.concatenate([real[0][:, shift], real[1][:, shift]], axis=1)
    imag = np.concatenate([imag[0][:, shift], imag[1][:, shift]], axis=1)
    return real, imag


def magnitude(real, imag, shift):
    return np.minimum((real * real + imag * imag) >> shift, POWER_MAX)


# peak finder

def select_peaks(power, rule="mean"):
    power = np.asarray(power, dtype=np.int64)
    phases, bins = power.shape
    count = phases * bins
    total = int(power.sum())
    candidate = np.ones(power.shape, dtype=bool)
    if rule == "mean":
        candidate[:, 0] = count * power[:, 0] + 2 * total > 3 * count * power[:, 16]
    elif rule == "plain":
        candidate[:, 0] = power[:, 0] > 3 * power[:, 16]
    else:
        raise ValueError(rule)

    phase, doppler = np.nonzero(candidate)
    value = power[phase, doppler]
    order = np.lexsort((doppler, phase, -value))[:RANKS]
    return [(int(phase[i]), int(doppler[i]), int(value[i])) for i in order]


# result words

def result_word(lane, rank, phase=0, doppler=0, power=0, survey=0,
                last=False, error=False, saturation=False, no_data=False):
    return (lane << 61 | rank << 59 | phase << 53 | doppler << 48 | survey << 40
            | int(last) << 39 | int(error) << 38 | int(saturation) << 37 | int(no_data) << 36 | power)


def decode_word(word):
    return {
        "lane": word >> 61 & 0x7,
        "rank": word >> 59 & 0x3,
        "phase": word >> 53 & 0x3F,
        "doppler": word >> 48 & 0x1F,
        "survey": word >> 40 & 0xFF,
        "last": word >> 39 & 1,
        "error": word >> 38 & 1,
        "saturation": word >> 37 & 1,
        "no_data": word >> 36 & 1,
        "reserved": word >> 32 & 0xF,
        "power": word & POWER_MAX,
    }


# survey

@dataclass
class LaneRun:
    power: np.ndarray
    saturated: bool
    partial_sums: list
    epochs: int
    error: bool = False


def epoch_table_samples(table_i, table_q, start, window):
    indices = (start + np.arange(WINDOWS * window)) % len(table_i)
    return table_i[indices], table_q[indices]


# ring and shared back end

RING_SLOTS = 12
POST_START = 50
POST_LANE_CYCLES = 32 * CODE_PHASES + 30
DUMP_LATENCY = CODE_PHASES + 16


@dataclass
class Epoch:
    start: int
    dumps: int
    ring_epoch: int = 0

    @property
    def complete(self):
        return self.dumps == WINDOWS


def regular_strobes(survey, epochs=None):
    epochs = survey.epochs if epochs is None else epochs
    return [k * WINDOWS * survey.window for k in range(epochs + 1)]


# A strobe abandons the epoch before its eighth dump, and a strobe on a window's
# last cycle is refused here because whether that dump is taken depends on the pipeline.
def lane_epochs(strobes, window, advance="eighth dump"):
    if any(later <= earlier for earlier, later in zip(strobes, strobes[1:])):
        raise ValueError("strobes must increase")
    epochs = [Epoch(strobes[0] - WINDOWS * window, WINDOWS)]
    for start, end in zip(strobes, strobes[1:]):
        length = end - start
        if length < WINDOWS * window and length % window == 0:
            raise ValueError(f"strobe {end} falls on the end of a window")
        epochs.append(Epoch(start, min(WINDOWS, length // window)))
    ring_epoch = 0
    for index, epoch in enumerate(epochs):
        if advance == "eighth dump":
            epoch.ring_epoch = ring_epoch
            ring_epoch += epoch.complete
        elif advance == "strobe":
            epoch.ring_epoch = index
        else:
            raise ValueError(advance)
    return epochs


def ring_slot(ring_epoch, dump):
    return (WINDOWS * ring_epoch + dump) % RING_SLOTS


# For each survey epoch that completes, the (epoch, dump) held by each of its slots once
# the back end has read them. The back end takes the lanes in order after the strobe that
# ends the epoch, and a slot counts as read only at the end of the lane's turn.
def ring_reads(epochs, window, position):
    writes = []
    for index, epoch in enumerate(epochs):
        for dump in range(epoch.dumps):
            time = epoch.start + (dump + 1) * window + DUMP_LATENCY
            writes.append((time, ring_slot(epoch.ring_epoch, dump), index, dump))
    writes.sort()
    reads = {}
    for index, epoch in enumerate(epochs[1:], 1):
        if not epoch.complete:
            continue
        done = epoch.start + WINDOWS * window + POST_START + (position + 1) * POST_LANE_CYCLES
        held = {}
        for time, slot, writer, dump in writes:
            if time <= done:
                held[slot] = (writer, dump)
        reads[index] = [held[ring_slot(epoch.ring_epoch, dump)] for dump in range(WINDOWS)]
    return reads


def run_lane(settings, table_i, table_q, survey, epochs=None, strobes=None, position=LANES - 1,
             advance="eighth dump"):
    strobes = regular_strobes(survey, epochs) if strobes is None else strobes
    timeline = lane_epochs(strobes, survey.window, advance)
    reads = ring_reads(timeline, survey.window, position)
    chips = gold_chips(settings)
    cache = {}

    def sums_of(index):
        start = timeline[index].start % len(table_i)
        if start not in cache:
            sample_i, sample_q = epoch_table_samples(table_i, table_q, start, survey.window)
            cache[start] = epoch_partial_sums(settings, chips, sample_i, sample_q, survey.window)
        return cache[start]

    power = None
    saturated = False
    partial_sums = []
    for index, held in reads.items():
        if advance == "eighth dump" and held != [(index, dump) for dump in range(WINDOWS)]:
            raise ValueError(f"epoch at {timeline[index].start} overwritten in the ring before it was read")
        sums = np.stack([sums_of(writer)[dump] for writer, dump in held])
        partial_sums.append(sums)
        beats, beat_saturated = dump_round(sums, survey.dump_shift)
        saturated |= bool(beat_saturated.any())
        real, imag = doppler_spectrum(beats)
        epoch_power = magnitude(real, imag, survey.mag_shift)

        if power is None:
            power = epoch_power.copy()
        else:
            power = np.minimum(power + epoch_power, POWER_MAX)
    error = not all(epoch.complete for epoch in timeline[1:])
    return LaneRun(power, saturated, partial_sums, len(partial_sums), error)


# calibration

BUFFER_WORDS = 16
START_FILL = 8
SYNC_LAG = 3


# A lane takes part in a survey only while it is calibrated. A core reset or a write-side
# reset leaves it uncalibrated, and so does a restart whose calibrated word lies outside the
# buffer once the synchronizer lag is counted. A deskew write calibrates it at its next buffer
# start, or at once when the buffer is reading.
@dataclass
class LaneCalibration:
    calibrated: bool = False
    armed: bool = False
    reading: bool = False
    wander: int = 0

    def core_reset(self):
        self.calibrated = False
        self.armed = False
        self.reading = False
        self.wander = 0

    def write_reset(self):
        self.calibrated = False

    def write_deskew(self):
        self.armed = True
        if self.reading:
            self.buffer_start()

    def buffer_start(self):
        self.reading = True
        if self.armed:
            self.calibrated = True
            self.armed = False
            self.wander = 0

    def stop(self):
        self.reading = False

    def restart(self, wander):
        self.wander = wander
        if not SYNC_LAG <= START_FILL + wander <= BUFFER_WORDS - SYNC_LAG:
            self.calibrated = False
        self.buffer_start()
        return self.calibrated


def taking_part(enabled, calibrated, already=0):
    return already | (enabled & calibrated & 0xFF)


def lane_words(lane, run, error=None):
    error = run.error if error is None else error
    if run.epochs == 0:
        return [result_word(lane, rank, error=error, saturation=run.saturated, no_data=True) for rank in range(RANKS)]
    return [result_word(lane, rank, phase, doppler, power, error=error, saturation=run.saturated)
            for rank, (phase, doppler, power) in enumerate(select_peaks(run.power))]


def survey_words(runs):
    words = []
    for lane in sorted(runs):
        words += lane_words(lane, runs[lane])
    words[-1] |= 1 << 39
    return words


# case files

@dataclass
class Case:
    words: int
    lanes: int
    survey: SurveySettings
    registers: list
    results: int
    strobes: list = None

    def lane_list(self):
        return [lane for lane in range(LANES) if self.lanes >> lane & 1]

    def lane_settings(self, lane):
        base = LANE_BASE + LANE_STRIDE * lane
        values = {}
        for address, data in self.registers:
            if base <= address < base + LANE_STRIDE and address - base in LANE_REGISTERS:
                values[LANE_REGISTERS[address - base]] = data
        missing = set(LANE_REGISTERS.values()) - set(values)
        if missing:
            raise ValueError(f"lane {lane} has no setting for {sorted(missing)}")
        return LaneSettings(**values)


def read_case(folder):
    fields = {}
    registers = []
    strobes = []
    ended = False
    for number, line in enumerate((Path(folder) / "case.txt").read_text().splitlines(), 1):
        tokens = line.split()
        if ended or not tokens:
            raise ValueError(f"case.txt line {number}: unexpected line {line!r}")
        key = tokens[0]
        if key == "end" and len(tokens) == 1:
            ended = True
        elif key == "reg" and len(tokens) == 3:
            registers.append((int(tokens[1], 16), int(tokens[2], 16)))
        elif key == "strobe" and len(tokens) == 2:
            strobes.append(int(tokens[1]))
        elif key == "lanes" and len(tokens) == 2:
            fields[key] = int(tokens[1], 16)
        elif key in ("words", "epochs", "window", "dump_shift", "mag_shift", "results") and len(tokens) == 2:
            fields[key] = int(tokens[1])
        else:
            raise ValueError(f"case.txt line {number}: cannot parse {line!r}")
    if not ended:
        raise ValueError("case.txt has no end line")

    survey = SurveySettings(fields["epochs"], fields["window"], fields["dump_shift"], fields["mag_shift"])
    for address, data in registers:
        name = GLOBAL_REGISTERS.get(address)
        if name and getattr(survey, name) != data:
            raise ValueError(f"register {address:#05x} disagrees with {name} {getattr(survey, name)}")
    if strobes and (len(strobes) != survey.epochs + 1 or strobes[0] != 0):
        raise ValueError(f"case.txt gives {len(strobes)} strobes for {survey.epochs} epochs")
    return Case(fields["words"], fields["lanes"], survey, registers, fields["results"], strobes or None)


def case_files(case, tables, expected):
    lines = [f"words {case.words}", f"lanes {case.lanes:02x}", f"epochs {case.survey.epochs}",
             f"window {case.survey.window}", f"dump_shift {case.survey.dump_shift}",
             f"mag_shift {case.survey.mag_shift}"]
    lines += [f"reg {address:03x} {data:08x}" for address, data in case.registers]
    lines += [f"strobe {cycle}" for cycle in case.strobes or []]
    lines += [f"results {len(expected)}", "end"]
    files = {"case.txt": "\n".join(lines) + "\n"}
    for lane, words in tables.items():
        if len(words) != case.words:
            raise ValueError(f"lane {lane} table has {len(words)} words, not {case.words}")
        files[f"stim{lane}.hex"] = "".join(f"{int(word):08x}\n" for word in words)
    files["expected.hex"] = "".join(f"{word:016x}\n" for word in expected)
    return files


def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if len(line) != digits or any(c not in "0123456789abcdefABCDEF" for c in line):
            raise ValueError(f"{path} line {number}: not {digits} hex digits")
        values.append(int(line, 16))
    return values


def check_case(folder):
    folder = Path(folder)
    case = read_case(folder)
    runs = {}
    for lane in case.lane_list():
        words = read_hex(folder / f"stim{lane}.hex", 8)
        if len(words) != case.words:
            raise ValueError(f"stim{lane}.hex has {len(words)} words, case.txt says {case.words}")
        table_i, table_q = unpack_words(words)
        runs[lane] = run_lane(case.lane_settings(lane), table_i, table_q, case.survey, strobes=case.strobes,
                              position=lane)
    model = survey_words(runs)
    expected = read_hex(folder / "expected.hex", 16)

    errors = []
    if len(expected) != case.results:
        errors.append(f"expected.hex has {len(expected)} words, case.txt says {case.results}")
    if len(model) != len(expected):
        errors.append(f"model gives {len(model)} words, expected.hex has {len(expected)}")
    survey_field = 0xFF << 40
    for index, (want, got) in enumerate(zip(expected, model)):
        if want & ~survey_field != got & ~survey_field:
            errors.append(f"word {index}: expected {want:016x}, model {got:016x}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="check case folders against the reference model")
    parser.add_argument("cases", nargs="+", type=Path)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        errors = check_case(folder)
        for error in errors:
            print(f"{folder.name}: {error}")
        print(f"{folder.name}: {'FAIL' if errors else 'ok'}")
        failed += bool(errors)
    print(f"{len(arguments.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
