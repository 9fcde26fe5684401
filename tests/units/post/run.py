import argparse
import random
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import acq_model as model

CP = model.CODE_PHASES
PAIRS = CP // 2
BINS = 32 * CP
HERE = Path(__file__).resolve().parent
SOURCES = {
    "tb_fft": ["acq_pkg.sv", "acq_fft_twiddle.sv", "acq_fft_stage.sv", "acq_fft_octant_twiddle.sv", "acq_fft.sv"],
    "tb_peak": ["acq_pkg.sv", "models/fakeram7_256x256.sv", "models/fakeram_256x128.sv", "acq_accumulation_sram.sv",
                "acq_ring_sram.sv", "acq_ring_writer.sv", "acq_column_post.sv", "acq_peak_finder.sv"],
}


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def fft_case(folder, seed, extreme):
    rnd = random.Random(seed)
    choices = [-32768, -32767, 32767, 0, 1, -1]
    words = []
    for _ in range(256):
        parts = [rnd.choice(choices) if extreme and rnd.random() < 0.7 else rnd.randint(-32768, 32767)
                 for _ in range(8)]
        words.append(sum((v & 0xFFFF) << (16 * j) for j, v in enumerate(parts)))
    (folder / "ring.hex").write_text("".join(f"{w:032x}\n" for w in words))
    lines = []
    for pair in range(PAIRS):
        for transform in range(4):
            real = np.zeros(16, dtype=np.int64)
            imag = np.zeros(16, dtype=np.int64)
            for n in range(8):
                part = words[n * PAIRS + pair] >> (32 * transform)
                real[n] = signed16(part & 0xFFFF)
                imag[n] = signed16((part >> 16) & 0xFFFF)
            out_re, out_im = model.fft16(real, imag)
            lines += [f"{int(r) & 0xFFFFF:05x}{int(i) & 0xFFFFF:05x}\n" for r, i in zip(out_re, out_im)]
    (folder / "expected.hex").write_text("".join(lines))


def peak_case(folder, name, seed):
    rnd = random.Random(seed)
    if name == "ties":
        power = [[rnd.choice([0, 1, 2, 3, 3, 3]) for _ in range(32)] for _ in range(CP)]
        for phase in rnd.sample(range(CP), 6):
            power[phase][rnd.randrange(32)] = 7
    elif name == "zeros":
        power = [[0] * 32 for _ in range(CP)]
    else:
        # bin 0 of one phase sits at N P0 + 2T - 3N P16 = margin
        margin = {"bin0_equal": 0, "bin0_edge": 2}[name]
        power = [[rnd.randint(0, 1000) for _ in range(32)] for _ in range(CP)]
        phase = 21
        power[phase][0] = power[phase][16] = 0
        rest = sum(map(sum, power))
        p16 = 3_000_000
        while (margin - 2 * rest + (3 * BINS - 2) * p16) % (BINS + 2):
            p16 += 1
        power[phase][16] = p16
        power[phase][0] = (margin - 2 * rest + (3 * BINS - 2) * p16) // (BINS + 2)
    words = []
    for phase in range(CP):
        for quarter in range(4):
            words.append(sum(power[phase][8 * quarter + r] << (32 * r) for r in range(8)))
    words += [0] * (256 - len(words))
    (folder / "memory.hex").write_text("".join(f"{w:064x}\n" for w in words))
    ranks = model.select_peaks(power)
    (folder / "list.hex").write_text("".join(f"{v:08x}\n" for rank in ranks for v in rank))


def build(bench, out, threads):
    sources = [str(ROOT / "rtl" / name) for name in SOURCES[bench]] + [str(HERE / f"{bench}.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", str(threads), "--top-module", bench, "-Mdir", str(out / bench), *sources],
                   check=True, capture_output=True)


def run(bench, out, folder, *arguments):
    result = subprocess.run([str(out / bench / f"V{bench}"), *arguments], cwd=folder, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    return "PASS" in lines, [line for line in lines if not line.startswith("-")]


def corrupt(path):
    lines = path.read_text().splitlines()
    lines[3] = ("f" if lines[3][0] != "f" else "0") + lines[3][1:]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "post"))
    parser.add_argument("--threads", type=int, default=2)
    out = Path(parser.parse_args().out).resolve()
    threads = parser.parse_args().threads
    out.mkdir(parents=True, exist_ok=True)
    for bench in SOURCES:
        build(bench, out, threads)
    failures = 0

    for seed, extreme in ((1, False), (2, True)):
        folder = out / f"fft_{seed}"
        folder.mkdir(exist_ok=True)
        fft_case(folder, seed, extreme)
        for pattern, base in enumerate((0, 4, 8, 11)):
            passed, lines = run("tb_fft", out, folder, f"+base={base}", f"+pattern={pattern}")
            print(f"fft seed {seed}: " + " ".join(lines[-2:]))
            failures += not passed

    for number, name in enumerate(("ties", "zeros", "bin0_equal", "bin0_edge")):
        folder = out / f"peak_{name}"
        folder.mkdir(exist_ok=True)
        peak_case(folder, name, number + 3)
        passed, lines = run("tb_peak", out, folder)
        print(f"peak {name}: {lines[-1]}")
        failures += not passed

    # each bench must fail once against a wrong expectation
    corrupt(out / "fft_1" / "expected.hex")
    corrupt(out / "peak_ties" / "list.hex")
    for bench, folder in (("tb_fft", "fft_1"), ("tb_peak", "peak_ties")):
        passed, _ = run(bench, out, out / folder)
        print(f"{bench} against a wrong expectation: {'PASS, which is an error' if passed else 'FAIL as required'}")
        failures += passed

    print("units post:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
