#!/usr/bin/env python3
import hashlib
import json
import re
import sys

LIMIT_PERCENT = 2.5
RAILS = ("VDD", "VSS")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Static drop of each rail from a level's sign-off report, which must be of the layout at hand.
def level_drops(report_path, layout_path):
    with open(report_path) as stream:
        report = json.load(stream)
    inputs = report.get("inputs", {})
    if layout_path not in inputs:
        raise ValueError(f"{report_path} was not run on {layout_path}")
    if inputs[layout_path] != sha256(layout_path):
        raise ValueError(f"{report_path} was run on an older {layout_path}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        state = check.get("status") if check else "absent"
        raise ValueError(f"{report_path} has no static drop result (ir check {state})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"([0-9.]+) %", item.get("text", ""))
        if not figure:
            raise ValueError(f"{report_path}: unread drop of {match.group(1)}: {item.get('text')}")
        drops[match.group(1)] = float(figure.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{report_path} gives no drop for {', '.join(missing)}")
    return drops


# The top's drop from the own analysis that spreads each slice's current along its straps.
def spread_drops(result_path, layout_path):
    with open(result_path) as stream:
        result = json.load(stream)
    if result.get("def_sha256") != sha256(layout_path):
        raise ValueError(f"{result_path} was not run on the {layout_path} at hand")
    missing = [rail for rail in RAILS if not isinstance(result.get(rail), (int, float))]
    if missing:
        raise ValueError(f"{result_path} gives no drop for {', '.join(missing)}")
    return {rail: float(result[rail]) for rail in RAILS}


def main(slice_report, slice_layout, top_result, top_layout):
    try:
        slice_drops = level_drops(slice_report, slice_layout)
        top_drops = spread_drops(top_result, top_layout)
    except (OSError, ValueError) as error:
        print(f"FAIL ir_total: {error}")
        return 1

    # SUM BY RAIL
    # A slice sits below the top's grid, so its own drop adds to the top's at its pins.
    failures = 0
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        verdict = "PASS" if total <= LIMIT_PERCENT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir_{rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% "
              f"= {total:.3f}%, limit {LIMIT_PERCENT}% (slice from its sign-off report, top from the spread analysis)")
    if failures:
        print(f"FAIL: {failures} rails over the static drop limit")
        return 1
    print("PASS: static drop within its limit on every rail")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("FAIL ir_total: give the slice's report and layout, then the top's spread result and layout")
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
