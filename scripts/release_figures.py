#!/usr/bin/env python3
"""Hold a release's sign-off report to its recorded verdict and figures.

Usage: release_figures.py REPORT.json VERDICT NAME=VALUE...

The report's verdict must be VERDICT and each named figure must equal
VALUE exactly. A missing report, verdict or figure fails.
"""

import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, verdict = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"release figures: cannot read {path}: {error}")
        return 1

    failed = 0
    found = report.get("verdict")
    state = "ok" if found == verdict else "DIFFERS"
    print(f"release figures: verdict {found}, recorded {verdict}: {state}")
    failed += found != verdict

    figures = report.get("figures", {})
    for item in sys.argv[3:]:
        name, value = item.split("=", 1)
        if name not in figures:
            print(f"release figures: {name} missing from the report")
            failed += 1
            continue
        same = float(figures[name]) == float(value)
        print(f"release figures: {name} {figures[name]:g}, recorded {value}: {'ok' if same else 'DIFFERS'}")
        failed += not same

    print("RELEASE FIGURES " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
