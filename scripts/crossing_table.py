#!/usr/bin/env python3
import argparse
import csv
import sys

CLOCKS = ["clk_word", "clk_acc", "clk_sol"]
DIRECTIONS = [(launch, capture) for launch in CLOCKS for capture in CLOCKS if launch != capture]
SKEW_LIMIT_PS = 80.0
LISTED_FAILURES = 20
VALUES = ["launch_ps", "capture_ps", "skew_ps", "setup_ps", "hold_ps"]


def read_table(path):
    """Header notes, pair rows and the session's own status from one corner's table."""
    notes = {"multicycle": [], "FAIL": []}
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("# FAIL "):
            notes["FAIL"].append(line[len("# FAIL "):])
        elif line.startswith("# ") and ": " in line:
            key, value = line[2:].split(": ", 1)
            if key == "multicycle":
                notes["multicycle"].append(value)
            else:
                notes[key] = value
    body = [line for line in lines if not line.startswith("#")]
    for row in csv.DictReader(body, delimiter="\t"):
        for key in VALUES:
            row[key] = None if row[key] == "-" else float(row[key])
        rows.append(row)
    if "corner" not in notes:
        raise RuntimeError(f"{path} names no corner: {'; '.join(notes['FAIL']) or 'no failure recorded'}")
    if "status" not in notes:
        raise RuntimeError(f"{path} has no status line, so its session stopped early")
    return notes, rows


def worst(values, key=lambda value: value):
    values = [value for value in values if value is not None]
    return min(values, key=key) if values else None


def text(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Join the crossing pair tables of several corners into one report.")
    parser.add_argument("--report", required=True)
    parser.add_argument("tables", nargs="+", help="one table of scripts/crossing_report.tcl per corner")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)

    # READ THE CORNERS
    corners = []
    pairs = {}
    header = {}
    for path in args.tables:
        try:
            notes, rows = read_table(path)
        except (OSError, ValueError, KeyError, TypeError, RuntimeError) as error:
            fail(f"the corner table {path} cannot be read: {error}")
            continue
        corner = notes["corner"]
        corners.append(corner)
        header.setdefault("layout", notes.get("crossing pairs", "?"))
        header.setdefault("multicycle", notes["multicycle"])
        header[corner] = notes.get("parasitics", "?")
        for message in notes["FAIL"]:
            fail(f"{corner}: {message}")
        if notes["status"] != "passed":
            fail(f"{corner}: the timing session failed")
        for row in rows:
            key = (row["launch_clock"], row["capture_clock"], row["launch_pin"], row["capture_pin"])
            pairs.setdefault(key, {})[corner] = row
    if not corners:
        fail("no corner table was read")

    # PAIRS AND LIMITS
    for key, seen in sorted(pairs.items()):
        launch, capture, launch_pin, capture_pin = key
        name = f"{launch} -> {capture} {launch_pin} -> {capture_pin}"
        for corner in corners:
            row = seen.get(corner)
            if row is None:
                fail(f"{corner}: {name} is missing, although another corner has it")
                continue
            if row["skew_ps"] is None:
                fail(f"{corner}: {name} has no skew")
            elif abs(row["skew_ps"]) > SKEW_LIMIT_PS:
                fail(f"{corner}: {name}: skew {row['skew_ps']:.1f} ps over the {SKEW_LIMIT_PS:.0f} ps limit")
            for check in ("setup", "hold"):
                slack = row[f"{check}_ps"]
                if slack is None:
                    fail(f"{corner}: {name} has no {check} path")
                elif slack < 0:
                    fail(f"{corner}: {name}: {check} slack {slack:.1f} ps")

    # SUMMARY BY DIRECTION
    summary = [f"crossing report: {header.get('layout', '?')}"]
    for corner in corners:
        summary.append(f"corner {corner}: parasitics {header[corner]}")
    summary.append(f"skew is the late capture clock arrival minus the late launch clock arrival, limit {SKEW_LIMIT_PS:.0f} ps")
    summary.append("")
    columns = [f"{value}_{corner}" for value in ("skew", "setup", "hold") for corner in corners]
    summary.append(f"{'launch':<9} {'capture':<9} {'pairs':>6} {'launch_pins':>12} {'capture_pins':>13}"
                   + "".join(f" {column:>9}" for column in columns))
    for launch, capture in DIRECTIONS:
        keys = [key for key in pairs if key[:2] == (launch, capture)]
        if not keys:
            fail(f"no register pair from {launch} to {capture}")
        figures = []
        for value in ("skew", "setup", "hold"):
            for corner in corners:
                found = [pairs[key][corner][f"{value}_ps"] for key in keys if corner in pairs[key]]
                figures.append(worst(found, key=lambda skew: -abs(skew)) if value == "skew" else worst(found))
        summary.append(f"{launch:<9} {capture:<9} {len(keys):>6} {len({key[2] for key in keys}):>12} {len({key[3] for key in keys}):>13}"
                       + "".join(f" {text(figure):>9}" for figure in figures))
    summary.append("")
    summary.append("Pins are distinct clock pins. Skew is the largest magnitude and slacks the worst, in ps.")
    multicycles = header.get("multicycle", [])
    if multicycles == ["none"]:
        summary.append("multicycle paths between the clocks: none")
    else:
        summary += [f"multicycle {multicycle}" for multicycle in multicycles]

    # PAIR ROWS
    table = ["", f"{len(pairs)} register pairs, one row each, with clock arrivals, skew and slack in ps"]
    values = [f"{value}_{corner}" for corner in corners for value in ("launch", "capture", "skew", "setup", "hold")]
    table.append(f"{'launch':<9} {'capture':<9}" + "".join(f" {value:>10}" for value in values) + "  launch_pin -> capture_pin")
    order = {direction: index for index, direction in enumerate(DIRECTIONS)}
    for key in sorted(pairs, key=lambda key: (order.get(key[:2], len(order)), key[2:])):
        launch, capture, launch_pin, capture_pin = key
        figures = []
        notes = set()
        for corner in corners:
            row = pairs[key].get(corner)
            figures += [row[value] if row else None for value in VALUES]
            if row and row["multicycle"]:
                notes.add(row["multicycle"])
        note = f"  multicycle {'; '.join(sorted(notes))}" if notes else ""
        table.append(f"{launch:<9} {capture:<9}" + "".join(f" {text(figure):>10}" for figure in figures)
                     + f"  {launch_pin} -> {capture_pin}{note}")

    # VERDICT
    verdict = [f"FAIL {message}" for message in failures]
    verdict.append(f"crossing report: {len(failures)} failures" if failures else "crossing report: passed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + table + [""] + verdict) + "\n")
    print("\n".join(summary))
    print("\n".join(verdict[:LISTED_FAILURES]))
    if len(failures) > LISTED_FAILURES:
        print(f"... {len(failures) - LISTED_FAILURES} more failures in {args.report}")
        print(verdict[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
