#!/usr/bin/env python3
"""Power by group from the table of scripts/power_breakdown.tcl.

usage: power_breakdown.py INSTANCES_TSV SIGNOFF_RUN LIMITS_TOML [NETLIST]
"""
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.05

# registers that synthesis keeps on hold multiplexers (the synthesis
# script's clock gating exceptions) and the output buffers' payload
HOLD_MUX_REGISTERS = [
    "u_axi_master/r_data_q*",
    "u_axi_master/u_ar_buffer/out_data*",
    "u_axi_master/u_aw_buffer/out_data*",
    "u_axi_master/u_w_buffer/out_data*",
    "u_cmd/rsp_front_data*",
    "u_compressor/skid_data_q*",
    "u_compressor/in_data_q*",
    "u_decompressor/u_pgo_buffer/out_data*",
]
BACK_DATA_REGISTERS = ["*/back_data_q*"]

SRAMS = {
    "u_store_engine/u_stage/u_even_ram/u_mem": "store staging even",
    "u_store_engine/u_stage/u_odd_ram/u_mem": "store staging odd",
    "u_free_stack/u_stack_ram/u_mem": "free stack",
    "u_tec/u_tag_ram/u_mem": "tag",
    "u_tec/u_data_ram/u_mem": "data",
    "u_link_cache/u_link_ram/u_mem": "link cache",
    "u_load_engine/u_stage/u_even_ram/u_mem": "load staging even",
    "u_load_engine/u_stage/u_odd_ram/u_mem": "load staging odd",
}

GROUPS = [
    ("macro_estimate", "macro estimates"),
    ("macro_clock", "macro clock pins"),
    ("macro_data", "macro data pins"),
    ("clock_gate", "clock gates"),
    ("clock_buffer", "clock buffers"),
    ("register_clock", "register clock pins"),
    ("register_data", "register data"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("leakage", "leakage"),
]


def read_groups(run):
    clock, sequential = set(), set()
    for line in open(run / "power" / "clocks.log"):
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] == "GROUP":
            (clock if fields[1] == "clock" else sequential).add(fields[2].strip())
    return clock, sequential


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_netlist(path):
    """instance -> (cell, {pin: net}) of a flat structural netlist"""
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return cells


def hold_muxes(cells, registers):
    """the cell that selects between a register's own output and new data"""
    driver = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "CON", "SN", "GCLK"):
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)
    found = {}
    for register in registers:
        cell, pins = cells[register]
        own = {pins.get("QN")}
        for _ in range(3):
            for net in list(own):
                for load in loads.get(net, []):
                    load_cell, load_pins = cells[load]
                    if re.match(r"(INV|BUF|HB)", load_cell) and "Y" in load_pins:
                        own.add(load_pins["Y"])
        net = pins.get("D")
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                break
            source_cell, source_pins = cells[source]
            inputs = {n for p, n in source_pins.items() if p != "Y"}
            if re.match(r"(BUF|HB)", source_cell) and not inputs & own:
                net = source_pins.get("A")
                continue
            if inputs & own:
                found[source] = register
            break
    return found


def main():
    table, run, limits = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    netlist = Path(sys.argv[4]) if len(sys.argv) > 4 else None
    report = json.load(open(run / "report.json"))["figures"]
    estimates = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
    clock_cells, sequential_cells = read_groups(run)

    rows = list(csv.DictReader(open(table), delimiter="\t"))
    dynamic = {key: 0.0 for key, _ in GROUPS}
    leakage = {key: 0.0 for key, _ in GROUPS}
    count = {key: 0 for key, _ in GROUPS}
    clock_net_switching = 0.0
    sram_rows = []
    special = {"hold_mux": [0, 0.0, 0.0], "back_data": [0, 0.0, 0.0]}
    registers_by_name = {}
    for row in rows:
        name, cell = row["instance"], row["cell"]
        internal = float(row["internal_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        leak = float(row["leakage_w"]) * 1e3
        clock_internal = float(row["clock_internal_w"]) * 1e3
        if cell.startswith("fakeram"):
            dynamic["macro_clock"] += clock_internal
            dynamic["macro_data"] += internal - clock_internal + switching
            dynamic["macro_estimate"] += estimates[cell]
            leakage["macro_clock"] += leak
            count["macro_clock"] += 1
            sram_rows.append((name, cell, clock_internal, internal - clock_internal + switching, leak, estimates[cell]))
            continue
        if name in clock_cells:
            group = "clock_gate" if cell.startswith("ICG") else "clock_buffer"
            dynamic[group] += internal + switching
            clock_net_switching += switching
        elif name in sequential_cells:
            group = "register_data"
            dynamic["register_clock"] += clock_internal
            dynamic["register_data"] += internal - clock_internal + switching
            count["register_clock"] += 1
            registers_by_name[name] = (internal + switching + leak, clock_internal)
            for key, patterns in (("hold_mux", HOLD_MUX_REGISTERS), ("back_data", BACK_DATA_REGISTERS)):
                if matches(name, patterns):
                    special[key][0] += 1
                    special[key][1] += internal + switching + leak
                    special[key][2] += clock_internal
        elif re.fullmatch(r"hold\d+", name):
            group = "hold"
            dynamic[group] += internal + switching
        else:
            group = "logic"
            dynamic[group] += internal + switching
        leakage[group] += leak
        count[group] += 1
    dynamic["leakage"] = sum(leakage.values())
    total = sum(dynamic.values())
    signed = report["power_mw"]

    print(f"run {run}")
    print(f"{'group':22s} {'cells':>7s} {'mW':>8s} {'%':>6s} {'leakage mW':>11s}")
    for key, label in GROUPS:
        cells = count[key] if key not in ("macro_estimate", "macro_data", "leakage") else ""
        leak = f"{leakage[key]:11.3f}" if key not in ("macro_estimate", "macro_data", "leakage") else ""
        print(f"{label:22s} {cells!s:>7s} {dynamic[key]:8.3f} {100 * dynamic[key] / total:6.2f} {leak}")
    print(f"{'total':22s} {'':>7s} {total:8.3f} {100.0:6.2f}")
    print(f"clock nets' switching, within the clock groups: {clock_net_switching:.3f} mW")
    print(f"register clock pins: {count['register_clock']} registers, "
          f"{dynamic['register_clock'] / max(count['register_clock'], 1) * 1e3:.2f} uW a register")

    print("SRAM                  cell               clock mW  data mW  leakage mW  estimate mW")
    for name, cell, clock, data, leak, estimate in sorted(sram_rows, key=lambda r: list(SRAMS).index(r[0])):
        print(f"{SRAMS[name]:21s} {cell:18s} {clock:8.3f} {data:8.4f} {leak:11.3f} {estimate:12.2f}")

    for key, label in (("hold_mux", "hold-multiplexer registers"), ("back_data", "output buffers' back_data_q")):
        number, power, clock = special[key]
        print(f"{label}: {number} registers, {power:.3f} mW of which clock pins {clock:.3f} mW")
    if netlist:
        cells = read_netlist(netlist)
        registers = [n for n in registers_by_name if matches(n, HOLD_MUX_REGISTERS) and n in cells]
        muxes = hold_muxes(cells, registers)
        power = {row["instance"]: (float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])) * 1e3
                 for row in rows}
        mux_power = sum(power.get(m, 0.0) for m in muxes)
        print(f"hold multiplexers found: {len(muxes)} cells for {len(set(muxes.values()))} of "
              f"{len(registers)} registers, {mux_power:.3f} mW")

    signed_parts = {key: report[f"{key}_power_mw"] for key in ("internal", "switching", "leakage", "macro")}
    print(f"sign-off power_mw {signed:.3f} (internal {signed_parts['internal']:.3f}, switching "
          f"{signed_parts['switching']:.3f}, leakage {signed_parts['leakage']:.3f}, macro {signed_parts['macro']:.3f})")
    difference = total - signed
    verdict = "PASS" if abs(difference) <= TOLERANCE_MW else "FAIL"
    print(f"POWER BREAKDOWN {verdict} groups {total:.3f} mW against sign-off {signed:.3f} mW, "
          f"{difference:+.3f} mW (tolerance {TOLERANCE_MW} mW)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
