#!/usr/bin/env python3
"""Equivalence verdict summary"""

import json
import sys

OUTCOMES = {0: "equal", 1: "different", 2: "undecided"}


def main():
    report_path, status = sys.argv[1], int(sys.argv[2])
    outcome = OUTCOMES.get(status, "not run")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"outcome {outcome}")
        print(f"exit {status}")
        print(f"report unreadable: {error}")
        return 1

    # A pass needs the report's verdict as well, so that a stale or lost
    # report can't stand behind an exit code of 0.
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    print(f"outcome {outcome}")
    print(f"exit {status}")
    print(f"verdict {report.get('verdict', 'missing')}")
    print(f"differences {comparison.get('differences_found', 0)}")
    for difference in differences[:4]:
        print(f"difference {difference.get('golden')} / {difference.get('candidate')}")
    for reason in report.get("reasons", []):
        print(f"reason {reason.get('code')}: {reason.get('detail')}")
    for assumption in report.get("assumes", []):
        print(f"assumes {assumption}")
    resources = report.get("resources", {})
    print(f"wall_s {resources.get('wall_s', 0):.0f}")
    print(f"peak_rss_mb {resources.get('peak_rss_mb', 0)}")
    if status == 0 and report.get("verdict") != "EQUIVALENT":
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
