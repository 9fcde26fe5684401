#!/usr/bin/env python3
import csv
import json
import sys


def main():
    output, reports = sys.argv[1], sys.argv[2:]
    if not reports:
        sys.exit("no reports given")
    rows = []
    for path in reports:
        with open(path) as file:
            report = json.load(file)
        for check, result in report["checks"].items():
            failed = [item["name"] for item in result["items"] if item["status"] not in ("pass", "n/a")]
            rows.append([report["name"], check, result["status"], len(result["items"]), len(failed),
                         " ".join(failed[:12]) + (" ..." if len(failed) > 12 else "")])
        for check in report.get("not_run", []):
            rows.append([report["name"], check, "not run", 0, 0, ""])
        rows.append([report["name"], "verdict", report["verdict"], "", "", ""])
    with open(output, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["level", "check", "status", "items", "failed", "failed items"])
        writer.writerows(rows)


if __name__ == "__main__":
    main()
