#!/usr/bin/env python3
"""Static drop of the top's grid with each slice's current spread along its supply straps.

Usage: ir_top.py CONFIG SLICE_REPORT SLICE_DEF TOP_REPORT TOP_JUDGED TOP_DEF SLICE_LEF OUT

TOP_JUDGED is the file of the top's layout that its sign-off run read: its DEF, or a database
written from that DEF.
"""
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

from ir_total import sha256

LIMIT_PERCENT = 2.0
SUPPLY_VOLTS = 0.7
RAILS = ("VDD", "VSS")
SEGMENT_UM = 10.8
FEED_SIZE_UM = 0.8


def checked_report(path, layout):
    """A level's whole-run report, which must be of the layout at hand."""
    with open(path) as stream:
        report = json.load(stream)
    if report.get("inputs", {}).get(layout) != sha256(layout):
        raise ValueError(f"{path} was not run on the {layout} at hand")
    return report


# SEGMENTED ABSTRACT
# The slice's own grid draws its current all along each M5 strap. The abstract gives a strap as
# one rectangle, so it is written again as pieces one M6 pitch long, and the analysis then feeds
# the slice's current into every piece.
def segmented_lef(source, target):
    with open(source) as stream:
        text = stream.read()

    def split(match):
        indent, left, bottom, right, top = match.group(1), *map(float, match.groups()[1:])
        if top - bottom <= SEGMENT_UM:
            return match.group(0)
        count = round((top - bottom) / SEGMENT_UM)
        step = (top - bottom) / count
        return "\n".join(f"{indent}RECT  {left:.3f} {bottom + i * step:.3f} {right:.3f} {bottom + (i + 1) * step:.3f} ;"
                         for i in range(count))

    pieces = 0
    for rail in RAILS:
        pin = re.search(rf"^  PIN {rail}\n.*?^  END {rail}\n", text, re.M | re.S)
        if not pin:
            raise ValueError(f"{source} has no pin {rail}")
        body = re.sub(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", split, pin.group(0), flags=re.M)
        pieces += body.count("RECT")
        text = text.replace(pin.group(0), body)
    with open(target, "w") as stream:
        stream.write(text)
    return pieces


def main(config, slice_report, slice_def, top_report, top_judged, top_def, slice_lef, out):
    os.makedirs(out, exist_ok=True)
    try:
        with open(config, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
        slice_mw = checked_report(slice_report, slice_def)["figures"]["power_mw"]
        checked_report(top_report, top_judged)
        powers = {}
        with open(os.path.join(os.path.dirname(top_report), "power", "instances.tsv")) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                watts = slice_mw / 1000 if row["cell"] == "evr_slice" else float(row["total_w"])
                if watts > 0:
                    powers[row["instance"]] = watts
        if not any(name.startswith("u_slice_") for name in powers):
            raise ValueError("no slice instance in the top's power listing")
        pieces = segmented_lef(slice_lef, os.path.join(out, "evr_slice_segmented.lef"))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_top: {error}")
        return 1

    # INPUTS OF THE ANALYSIS
    with open(os.path.join(out, "inputs.tcl"), "w") as stream:
        stream.write(f"set supply_volts {SUPPLY_VOLTS}\nset feed_size_um {FEED_SIZE_UM}\n")
        stream.write("set powers {\n" + "".join(f"  {{{name}}} {watts:.6e}\n" for name, watts in powers.items()) + "}\n")
        for rail in RAILS:
            stream.write(f"set feed_points({rail}) {{" + " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[rail]) + "}\n")
    print(f"ir_top: {len(powers)} instances draw current, slices at {slice_mw:.2f} mW, {pieces} strap pieces")

    # ONE RUN A RAIL
    failures = 0
    results = {"def_sha256": sha256(top_def)}
    for rail in RAILS:
        log = os.path.join(out, f"{rail}.log")
        environment = dict(os.environ, NET=rail, OUT=out, DEF=top_def, SLICE_LEF=os.path.join(out, "evr_slice_segmented.lef"))
        with open(log, "w") as stream:
            done = subprocess.run([os.environ.get("PNR", "openroad"), "-exit", "-no_init", "-threads",
                                   os.environ.get("CHECK_THREADS", "4"), "scripts/ir_top.tcl"],
                                  stdout=stream, stderr=subprocess.STDOUT, env=environment)
        voltages = os.path.join(out, f"{rail}.voltage.csv")
        if done.returncode != 0 or not os.path.exists(voltages):
            print(f"FAIL ir_{rail}: the analysis did not finish, see {log}")
            failures += 1
            continue
        worst = None
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                name = row["Instance"].replace("\\", "")
                if name not in powers:
                    continue
                volts = float(row["Voltage"])
                drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, name, row["X location"], row["Y location"])
        if worst is None:
            print(f"FAIL ir_{rail}: no voltage at any instance that draws current in {voltages}")
            failures += 1
            continue
        percent = 100 * worst[0] / SUPPLY_VOLTS
        results[rail] = percent
        verdict = "PASS" if percent <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_{rail}: {percent:.2f} % (at most {LIMIT_PERCENT}), {1000 * worst[0]:.1f} mV at {worst[1]} "
              f"({worst[2]}, {worst[3]})")
    with open(os.path.join(out, "ir_top.json"), "w") as stream:
        json.dump(results, stream, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
