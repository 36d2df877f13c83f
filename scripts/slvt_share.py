#!/usr/bin/env python3
"""Share of SLVT cells in a placed layout, against the specification's bar."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--most", type=float, default=0.25, help="largest share allowed")
    parser.add_argument("--report")
    args = parser.parse_args()

    counts = collections.Counter()
    inside = False
    try:
        with open(args.def_file) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside and line.lstrip().startswith("- "):
                    master = line.split()[2]
                    flavour = CELL.search(master)
                    if PHYSICAL.match(master) or not flavour:
                        continue
                    counts[flavour.group(1)] += 1
    except OSError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1
    total = sum(counts.values())
    if not inside or total == 0:
        print(f"SLVT SHARE FAIL: {args.def_file} has no placed standard cells")
        return 1

    share = counts["SL"] / total
    lines = [f"cells {total}"]
    lines += [f"cells_{flavour} {count}" for flavour, count in sorted(counts.items())]
    lines.append(f"slvt_share {share:.4f}")
    lines.append(f"slvt_share_limit {args.most:.4f}")
    verdict = "PASS" if share <= args.most else "FAIL"
    lines.append(f"SLVT SHARE {verdict}: {100 * share:.1f}% of {total} cells, at most {100 * args.most:.0f}%")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
