import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SOURCES = ["acq_pkg.sv", "acq_broadcast.sv", "acq_tap.sv", "acq_dump_head.sv", "acq_correlator.sv"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
GATE_MODEL = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# The alignment bench drives the whole lane with a wandering recovered clock and prints one line per check:
#   calibrate            a deskew write calibrates the lane where it reads, after a core reset left it uncalibrated
#   wander_off_on        the lane turned off, its recovered clock 3 ns later, and on again reads at the calibration
#   off_on               the same after 2 us off
#   overflow_restart     an overflow restart, with the rclk still 3 ns off, reads at the calibration
#   write_reset_off      a write-side reset while the lane's core clock is stopped leaves it uncalibrated
#   nine_words           nine words of wander restart the lane centred and uncalibrated
#   deskew_recalibrates  a deskew write calibrates it again, and off and on returns there
#   core_reset           a core reset marks the lane uncalibrated
# Each check must fail on a copy of the RTL with the fault named beside it.
BROKEN = [
    ("calibrate", "deskew write ignored", "acq_lane_config.sv",
     "deskew_written <= cfg_valid && cfg_addr == CFG_DESKEW;", "deskew_written <= 1'b0;"),
    ("wander_off_on", "every start taken from the synchronized write pointer", "acq_lane_fifo_read.sv",
     "assign on_schedule = !uncalibrated || calibrating;", "assign on_schedule = 1'b0;"),
    ("off_on", "write pointer stopped while the lane is off", "acq_lane_fifo_write.sv",
     "    end else begin\n      write_pointer <= write_next;",
     "    end else if (write_enable) begin\n      write_pointer <= write_next;"),
    ("overflow_restart", "a buffer error marks the lane uncalibrated", "acq_lane_fifo_read.sv",
     "end else if (restart_outside) begin", "end else if (restart_outside || fault) begin"),
    ("write_reset_off", "the core side sees only the write-reset level", "acq_lane_fifo_read.sv",
     "end else if (count_lost_sync && !calibrating) begin", "end else if (write_reset_sync && !calibrating) begin"),
    ("nine_words", "no range check at a restart", "acq_lane_fifo_read.sv",
     "assign restart_outside = !run_request && settled && on_schedule && !fill_in_range;",
     "assign restart_outside = 1'b0;"),
    ("deskew_recalibrates", "the offset stored only at a buffer start", "acq_lane_fifo_read.sv",
     "assign offset_store = calibrate_armed && reading && handshake_idle;",
     "assign offset_store = calibrate_armed && read_start && handshake_idle;"),
    ("core_reset", "a core reset keeps the calibration", "acq_lane_fifo_read.sv",
     "      clear_toggle <= 1'b0;\n      uncalibrated <= 1'b1;", "      clear_toggle <= 1'b0;\n      uncalibrated <= 1'b0;"),
]


def lane_sources(rtl):
    names = json.loads((ROOT / "designs" / "acq_lane.json").read_text())["files"]
    return [str(rtl / Path(name).name) for name in names]


def build_alignment(rtl, folder, threads):
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", str(threads), "--top-module", "tb_lane_alignment", "-Mdir", str(folder),
                    str(GATE_MODEL), *lane_sources(rtl), str(HERE / "tb_lane_alignment.sv")],
                   check=True, capture_output=True)


def run_alignment(folder):
    try:
        result = subprocess.run([str(folder / "Vtb_lane_alignment")], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return {}, False
    checks = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "CHECK":
            checks[fields[1]] = fields[2] == "PASS"
    return checks, "PASS" in result.stdout.splitlines()


def broken_copy(out, file_name, old, new):
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / file_name
    text = path.read_text()
    if text.count(old) != 1:
        raise RuntimeError(f"{file_name}: the text to break is not found exactly once")
    path.write_text(text.replace(old, new))
    return rtl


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

    if not GATE_MODEL.exists():
        print(f"alignment: cannot run, {GATE_MODEL} is missing")
        failures += 1
    else:
        build_alignment(ROOT / "rtl", out / "tb_lane_alignment", arguments.threads)
        checks, passed = run_alignment(out / "tb_lane_alignment")
        for name, _, _, _, _ in BROKEN:
            state = checks.get(name)
            print(f"alignment {name}: {'not run' if state is None else 'PASS' if state else 'FAIL'}")
        print(f"alignment: {'PASS' if passed else 'FAIL'}")
        failures += not passed or len(checks) != len(BROKEN) or not all(checks.values())

        for name, fault, file_name, old, new in BROKEN:
            folder = out / f"broken_{name}"
            build_alignment(broken_copy(folder, file_name, old, new), folder / "obj", arguments.threads)
            checks, _ = run_alignment(folder / "obj")
            caught = checks.get(name) is False
            print(f"alignment {name} with {fault}: {'FAIL as required' if caught else 'PASS, which is an error'}")
            failures += not caught

    print("units lane:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
