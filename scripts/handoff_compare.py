#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["check", "endpoint", "slack_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            slacks[(fields[0], fields[1])] = float(fields[2])
    for check in ("worst_setup", "worst_hold"):
        if (check, "-") not in slacks:
            raise ValueError(f"{path}: no {check} line")
    return slacks


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="hand-off timing against sign-off's figures")
    parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--input", action="append", default=[],
                        help="a file that sign-off must have read as it is now (layout, constraints)")
    parser.add_argument("--limit", type=float, default=1.0, help="ps")
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "SOURCE_TSV", "HANDOFF_TSV"),
                        help="endpoint slacks with the source SDC and with the hand-off SDC")
    arguments = parser.parse_args()
    failures = []

    # SIGN-OFF RUN
    try:
        with open(arguments.signoff) as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read sign-off figures: {error}")
        return 1
    print(f"sign-off: {arguments.signoff}, verdict {report.get('verdict', '?')}")
    for path in arguments.input:
        if path not in inputs:
            failures.append(f"{path} is not among the inputs of {arguments.signoff}")
        elif inputs[path] != sha256(path):
            failures.append(f"{path} has changed since the sign-off run of {arguments.signoff}")
        else:
            print(f"sign-off read {path} as it is now")

    # WORST SLACK AND ENDPOINTS
    print()
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'signoff_ps':>11} {'handoff_ps':>11} {'diff_ps':>8} "
          f"{'endpoints':>9} {'worst_endpoint_diff_ps':>22}")
    for mode, corner, source_path, handoff_path in arguments.run:
        try:
            source = read_slacks(source_path)
            handoff = read_slacks(handoff_path)
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if not isinstance(figures.get(key), (int, float)):
                failures.append(f"{key} is not a figure of {arguments.signoff}")
                continue
            signoff_ps = figures[key] * 1000.0
            handoff_ps = handoff[(f"worst_{check}", "-")]
            difference = handoff_ps - signoff_ps
            source_ends = {end for (kind, end) in source if kind == check}
            handoff_ends = {end for (kind, end) in handoff if kind == check}
            for end in sorted(source_ends ^ handoff_ends)[:5]:
                side = "source" if end in source_ends else "hand-off"
                failures.append(f"{mode} {corner} {check}: {end} is timed with the {side} SDC alone")
            shared = source_ends & handoff_ends
            worst_end, worst_gap = "-", 0.0
            for end in shared:
                gap = abs(handoff[(check, end)] - source[(check, end)])
                if gap > worst_gap:
                    worst_end, worst_gap = end, gap
            print(f"{mode:<6} {corner:<6} {check:<6} {signoff_ps:>11.3f} {handoff_ps:>11.3f} {difference:>8.3f} "
                  f"{len(shared):>9} {worst_gap:>22.3f}")
            if abs(difference) > arguments.limit:
                failures.append(f"{mode} {corner} {check}: worst slack {handoff_ps:.3f} ps against sign-off's "
                                f"{signoff_ps:.3f} ps, {difference:+.3f} ps")
            if worst_gap > arguments.limit:
                failures.append(f"{mode} {corner} {check}: {worst_end} has {handoff[(check, worst_end)]:.3f} ps "
                                f"with the hand-off SDC and {source[(check, worst_end)]:.3f} ps with the source SDC")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"hand-off timing check: {'failed' if failures else 'passed'} (limit {arguments.limit:g} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
