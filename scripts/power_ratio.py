#!/usr/bin/env python3
import argparse
import json
import sys

LIMIT_PCT = 15.0
LANE_COPIES = 8
FULL_RUN = "test=workload"
IDLE_RUN = "test=idle"

misses = 0


def miss(key, figure, detail):
    global misses
    print(f"MISS {key} {figure} {detail}")
    misses += 1


def power_figures(path, level, run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        miss("idle_power_report", 0, f"cannot read {path}: {error}")
        return None

    if report.get("top") != level:
        miss("idle_power_report", 0, f"{path} is a report on {report.get('top')}, not on {level}")
        return None
    check = report.get("checks", {}).get("power")
    if check is None:
        miss("idle_power_report", 0, f"{path} has no power check")
        return None
    items = check.get("items", [])
    if check.get("status") != "pass":
        failed = [item.get("text", item.get("name", "")) for item in items if item.get("status") != "pass"]
        miss("idle_power_report", 0, f"power check in {path} is {check.get('status')}: {'; '.join(failed)[:200]}")
        return None
    activity = [item.get("text", "") for item in items if f"on the run {run}," in item.get("text", "")]
    if not activity:
        miss("idle_power_report", 0, f"{path} does not give its power on the run {run}")
        return None

    # macros (SRAMs and hardened lanes) and pads are not standard cells
    values = {"activity": activity[0], "notes": check.get("notes", [])}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw"):
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or value < 0:
            miss("idle_power_report", 0, f"{path} has no figure {name}")
            return None
        values[name] = float(value)
    values["cells_mw"] = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
    if values["cells_mw"] <= 0:
        miss("idle_power_report", 0, f"{path} leaves no standard-cell power")
        return None
    return values


def standard_cell_power(path, level, run):
    values = power_figures(path, level, run)
    if values is None:
        return None
    print(f"{level} {run} {path}: {values['cells_mw']:.3f} mW of standard cells "
          f"(power {values['power_mw']:.3f}, macros {values['macro_power_mw']:.3f}, pads {values['pad_power_mw']:.3f})")
    return values["cells_mw"]


def idle_ratio_pct(lane_full, lane_idle, top_full, top_idle):
    full = top_full + LANE_COPIES * lane_full
    idle = top_idle + LANE_COPIES * lane_idle
    return idle, full, 100.0 * idle / full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-full", required=True)
    parser.add_argument("--lane-idle", required=True)
    parser.add_argument("--top-full", required=True)
    parser.add_argument("--top-idle", required=True)
    arguments = parser.parse_args()

    lane_full = standard_cell_power(arguments.lane_full, "acq_lane", FULL_RUN)
    lane_idle = standard_cell_power(arguments.lane_idle, "acq_lane", IDLE_RUN)
    top_full = standard_cell_power(arguments.top_full, "acq_top", FULL_RUN)
    top_idle = standard_cell_power(arguments.top_idle, "acq_top", IDLE_RUN)

    if None not in (lane_full, lane_idle, top_full, top_idle):
        idle, full, ratio = idle_ratio_pct(lane_full, lane_idle, top_full, top_idle)
        print(f"idle {idle:.3f} mW against full load {full:.3f} mW, the top's own cells and {LANE_COPIES} lanes")
        print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
        if ratio > LIMIT_PCT:
            miss("idle_power_ratio", f"{ratio:.2f}", f"percent idle to full standard-cell power, above {LIMIT_PCT}")

    if misses:
        print(f"power ratio: {misses} misses")
        return 1
    print(f"power ratio: passed, {ratio:.2f}% against at most {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
