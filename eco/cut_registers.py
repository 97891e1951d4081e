#!/usr/bin/env python3
"""Cut the registers that have no partner out of two netlists, so that the
equivalence checker pairs the rest and decides every point.

Usage: cut_registers.py REPORT.json RELEASE.v PATCHED.v OUT_RELEASE.v OUT_PATCHED.v

REPORT.json is the checker's report of RELEASE.v against PATCHED.v whose
diagnosis lists the registers without partner (the patch's new and removed
ones). Each such register is taken out of its netlist and its output
becomes a new input port, eco_cut_N, which both netlists get, so that the
two share their ports. Points that read a cut register then see a free
value in one netlist and an unused port in the other; they differ, and
eco/netlist_diff.py flags them by structure as well.
"""

import json
import re
import sys


def cut(text, registers, ports):
    """The netlist without the registers, their outputs driven by ports."""
    assigns = []
    for name, port in registers:
        pattern = re.compile(r"^  \w+ \\%s  \((.*?)\);\n" % re.escape(name), re.M | re.S)
        found = pattern.search(text)
        if not found:
            sys.exit("cut_registers: no register %s" % name)
        outputs = re.findall(r"\.(?:QN|Q)\(([^()]*)\)", found.group(1))
        text = text[:found.start()] + text[found.end():]
        for net in outputs:
            net = net.strip()
            net = net if re.match(r"^[A-Za-z_][\w]*$", net) else net + " "
            assigns.append("  assign %s= %s;\n" % (net if net.endswith(" ") else net + " ", port))
    header = text.index("module cps(") + len("module cps(")
    text = text[:header] + "".join("%s, " % p for p in ports) + text[header:]
    end = text.index(";", header) + 1
    declarations = "".join("\n  input %s;" % p for p in ports)
    text = text[:end] + declarations + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + "".join(assigns) + text[last:]


def main():
    report, release, patched, out_release, out_patched = sys.argv[1:6]
    unmatched = (json.load(open(report)).get("diagnosis") or {}).get("unmatched") or []
    by_design = {"golden": [], "candidate": []}
    ports = []
    for index, item in enumerate(unmatched):
        port = "eco_cut_%d" % index
        ports.append(port)
        by_design[item["design"]].append((item["register"], port))
    for path, out, design in ((release, out_release, "golden"), (patched, out_patched, "candidate")):
        with open(out, "w") as handle:
            handle.write(cut(open(path).read(), by_design[design], ports))
    print("cut_registers: %d release and %d patched registers cut to ports" % (
        len(by_design["golden"]), len(by_design["candidate"])))


if __name__ == "__main__":
    main()
