#!/usr/bin/env python3
"""Correlation of a layout stage's hold estimate with the sign-off's, by endpoint class and mode."""

import argparse
import csv
import pathlib
import sys


def stage_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[row["endpoint"]] = (row["class"], float(row["slack_ps"]))
    if not slacks:
        sys.exit(f"hold correlation: {path} holds no endpoint")
    return slacks


# The sign-off's timing facts give one line a checked path: slack, min or max, kind, flag, slack in ns,
# endpoint and startpoint. An endpoint keeps its least hold slack.
def signoff_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 7:
                sys.exit(f"hold correlation: unparsed line in {path}: {line.strip()}")
            value = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        sys.exit(f"hold correlation: {path} holds no hold slack")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, help="NAME=TSV of scripts/hold_correlation.tcl")
    parser.add_argument("--signoff", action="append", required=True, help="MODE=timing facts of the sign-off at FF")
    parser.add_argument("--window-ps", type=float, default=40.0,
                        help="endpoints whose stage estimate is at most this, where repair acts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = {mode: signoff_slacks(path) for mode, path in (item.split("=", 1) for item in args.signoff)}
    lines = [f"Sign-off less stage hold slack at FF, ps, for endpoints with a stage estimate of at most "
             f"{args.window_ps:g} ps",
             "",
             f"{'stage':14s} {'mode':6s} {'class':12s} {'count':>6s} {'least':>7s} {'0.5%':>7s} {'1%':>7s} "
             f"{'5%':>7s} {'median':>7s} {'95%':>7s} {'most':>7s} {'sign-off least':>14s}"]
    for item in args.stage:
        name, path = item.split("=", 1)
        stage = stage_slacks(path)
        for mode, slacks in signoff.items():
            by_class = {}
            unmatched = 0
            for endpoint, (kind, slack) in stage.items():
                if endpoint not in slacks:
                    unmatched += 1
                    continue
                if slack <= args.window_ps:
                    by_class.setdefault(kind, []).append((slacks[endpoint] - slack, slacks[endpoint]))
            for kind in sorted(by_class):
                pairs = sorted(by_class[kind])
                differences = [pair[0] for pair in pairs]
                lines.append(
                    f"{name:14s} {mode:6s} {kind:12s} {len(pairs):6d} {differences[0]:7.2f} "
                    f"{quantile(differences, 0.005):7.2f} {quantile(differences, 0.01):7.2f} "
                    f"{quantile(differences, 0.05):7.2f} {quantile(differences, 0.5):7.2f} "
                    f"{quantile(differences, 0.95):7.2f} {differences[-1]:7.2f} {min(pair[1] for pair in pairs):14.2f}")
            lines.append(f"{name:14s} {mode:6s} endpoints of the stage without a sign-off hold figure: {unmatched}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
