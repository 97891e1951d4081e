#!/usr/bin/env python3
"""Judge the equivalence checker's reports of the release RTL against the
patched RTL, both synthesized without clock gates, and list the points
that differ.

Usage: rtl_points.py paired POINTS.json STATUS
       rtl_points.py cut POINTS.json STATUS LIST.txt

paired: the check of the two netlists as they are. It is usable where it
ended equivalent (status 0) or inconclusive (status 2) for unmatched
registers alone, with every unmatched register without partner: the
patch's new and removed registers, which eco/cut_registers.py then cuts
out.

cut: the check of the two netlists with those registers cut to ports. It
is usable where it ended equivalent, or inconclusive with points left as
its only cause, every point decided and every differing point listed.
LIST.txt then gets one point a line.

Any other status, cause or undecided point stops the flow.
"""

import json
import re
import sys


def main():
    kind, path, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
    report = json.load(open(path))
    diagnosis = report.get("diagnosis") or {}
    reasons = report.get("reasons") or []
    causes = sorted({reason.get("code", "") for reason in reasons})
    faults = []
    if status not in (0, 2) or report.get("exit_code") != status:
        faults.append("the check ended with status %d (report: %s)" % (status, report.get("exit_code")))
    points = []
    if kind == "paired":
        if status == 2 and causes != ["unmatched-registers"]:
            faults.append("causes other than unmatched registers: %s" % ", ".join(causes))
        others = sorted({item.get("cause", "") for item in diagnosis.get("unmatched") or []} - {"no partner"})
        if others:
            faults.append("registers unmatched for other causes: %s" % ", ".join(others))
        unmatched = [item.get("design", "") for item in diagnosis.get("unmatched") or []]
        print("rtl_points: paired check %s, registers without partner: %d release, %d patched" % (
            report.get("verdict"), unmatched.count("golden"), unmatched.count("candidate")))
    else:
        if status == 2:
            if causes != ["points-left"]:
                faults.append("causes other than points left: %s" % ", ".join(causes))
            for reason in reasons:
                found = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
                if not found:
                    faults.append("no count of the points left in: %s" % reason.get("detail", ""))
                    continue
                if int(found.group(2)):
                    faults.append("%s points not decided" % found.group(2))
                objects = reason.get("objects") or []
                if len(objects) != reason.get("objects_count") or len(objects) != int(found.group(1)):
                    faults.append("%d points listed of %s" % (len(objects), found.group(1)))
                for item in objects:
                    word, _, point = item.partition(" ")
                    if word != "differs":
                        faults.append("point %s is %s" % (point, word))
                    points.append(point)
        print("rtl_points: cut check %s, %d points differ" % (report.get("verdict"), len(points)))
        with open(sys.argv[4], "w") as handle:
            handle.write("".join(point + "\n" for point in points))
    for fault in faults:
        print("rtl_points: ERROR %s" % fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
