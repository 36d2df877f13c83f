#!/usr/bin/env python3
"""Holds the routed database's figures to zero router violations and non-negative slack.

A figure that misses may stand only where signoff/pending has a row for it: route_drc for router
violations, route_setup for setup slack, route_hold for hold slack.
"""
import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"route check: {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"route check: {path}:{number}: '{words[1]}' is not a number")
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


parser = argparse.ArgumentParser()
parser.add_argument("--timing", required=True, help="figures of the routed database")
parser.add_argument("--route", required=True, help="router figures (router_violations)")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

figures = read_figures(arguments.timing)
figures.update(read_figures(arguments.route))
pending = read_pending(arguments.pending)

rules = [
    ("route_drc", "router_violations", lambda value: value == 0),
    ("route_setup", "setup_wns_ps", lambda value: value >= 0),
    ("route_hold", "hold_wns_slow_ps", lambda value: value >= 0),
    ("route_hold", "hold_wns_fast_ps", lambda value: value >= 0),
]
failed = 0
for key, figure, good in rules:
    if figure not in figures:
        print(f"FAIL {figure}: missing from the reports")
        failed += 1
    elif good(figures[figure]):
        print(f"pass {figure} {figures[figure]:g}")
    elif key in pending:
        print(f"open {figure} {figures[figure]:g} (listed in {arguments.pending} as {key})")
    else:
        print(f"FAIL {figure} {figures[figure]:g}")
        failed += 1
print("ROUTE CHECK " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
