import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
RUNS = [
    ("ready held high", ["+pattern=0", "+seed=1"]),
    ("ready toggling every cycle", ["+pattern=1", "+seed=2"]),
    ("ready in random bursts", ["+pattern=2", "+seed=3"]),
    ("ready in random bursts", ["+pattern=2", "+seed=4"]),
    ("random bursts and core resets", ["+pattern=3", "+seed=5", "+surveys=400"]),
]

# Each broken copy must fail. The first advances its output register on a
# registered ready, which passes with ready held high but, with ready
# toggling, shows a queued word a cycle late and changes a stalled word
# (cycle 5), then drops word 0 (cycle 9). The second derives empty
# without the word taken in the cycle before and reads "empty is 0 with 0
# word(s) queued" at cycle 128 of the first bursts run.
BROKEN = [
    ("registered ready", "units_result_registered_ready.patch", ["+pattern=1", "+seed=2"]),
    ("empty one cycle late", "units_result_empty_late.patch", ["+pattern=2", "+seed=3"]),
]


def build(rtl, out, threads):
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", str(threads), "--top-module", "tb_result_fifo", "-Mdir", str(out), str(rtl),
                    str(HERE / "tb_result_fifo.sv")], check=True, capture_output=True)


def run(out, plusargs):
    try:
        result = subprocess.run([str(out / "Vtb_result_fifo"), *plusargs], capture_output=True, text=True,
                                timeout=120)
    except subprocess.TimeoutExpired:
        return False, ["timed out"]
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    passed = result.returncode == 0 and "PASS" in lines
    return passed, [line for line in lines if not line.startswith("-")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "result"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    build(ROOT / "rtl" / "acq_result_fifo.sv", out / "fifo", arguments.threads)
    for label, plusargs in RUNS:
        passed, lines = run(out / "fifo", plusargs)
        print(f"{label}: {lines[-2] if len(lines) > 1 else ''} {'PASS' if passed else 'FAIL'}")
        if not passed:
            print("\n".join(lines[:10]))
        failures += not passed

    for label, patch, plusargs in BROKEN:
        folder = out / patch.removesuffix(".patch")
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "rtl").mkdir(parents=True)
        shutil.copy(ROOT / "rtl" / "acq_result_fifo.sv", folder / "rtl")
        subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(ROOT / "tests" / "cases" / patch)],
                       check=True)
        build(folder / "rtl" / "acq_result_fifo.sv", folder / "build", arguments.threads)
        passed, lines = run(folder / "build", plusargs)
        print(f"broken copy, {label}: {'PASS, which is an error' if passed else 'FAIL as required'}")
        print("\n".join("  " + line for line in lines[:3]))
        failures += passed

    print("units result:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
