import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SOURCES = ["acq_pkg.sv", "acq_broadcast.sv", "acq_tap.sv", "acq_dump_head.sv", "acq_correlator.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "units" / "lane"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    sources = [str(ROOT / "rtl" / name) for name in SOURCES] + [str(HERE / "tb_correlator.sv")]
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", str(arguments.threads), "--top-module", "tb_correlator", "-Mdir", str(out / "tb_correlator"),
                    *sources], check=True, capture_output=True)

    failures = 0
    for label, extra in (("correlator", []), ("correlator against a wrong expectation", ["+wrong_shift=1"])):
        result = subprocess.run([str(out / "tb_correlator" / "Vtb_correlator"), *extra], capture_output=True, text=True)
        passed = "PASS" in result.stdout.splitlines()
        wanted = not extra
        print(f"{label}: {'PASS' if passed else 'FAIL'}{'' if passed == wanted else ', which is an error'}")
        failures += passed != wanted

    print("units lane:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
