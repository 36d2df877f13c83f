#!/usr/bin/env python3
"""Windows, markers by rule and verdict of sign-off DRC runs with different seeds, for a run record."""

import argparse
import collections
import json
import pathlib
import re
import sys

import klayout.db as db


def window_boxes(folder):
    """Box of every window that the deck ran on, from the clipped layouts in the check's folder.

    A clip keeps the die's outline and whole cells at the window's edge, so the window is taken as the
    box of the layer with the most shapes, a little larger than the window itself."""
    boxes = {}
    for path in sorted(folder.glob("window*.gds"), key=lambda item: int(re.sub(r"\D", "", item.stem))):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            raise ValueError(f"{path}: no top cell")
        regions = [db.Region(top.begin_shapes_rec(index)) for index in layout.layer_indexes()]
        busiest = max(regions, key=lambda region: region.count(), default=None)
        if busiest is None or busiest.is_empty():
            raise ValueError(f"{path}: no shapes")
        box = busiest.bbox().to_dtype(layout.dbu)
        boxes[path.stem] = (round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs="+", required=True, help="SEED=FOLDER of each sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    covered = set()
    failed = False
    for item in args.run:
        seed, folder = item.split("=", 1)
        folder = pathlib.Path(folder)
        try:
            report = json.loads((folder / "report.json").read_text())
            check = report["checks"]["drc"]
            boxes = window_boxes(folder / "drc")
            markers = collections.Counter(line.split()[0] for line in
                                          (folder / "drc" / "violations.txt").read_text().splitlines() if line.strip())
        except (OSError, KeyError, ValueError) as error:
            print(f"drc draws: seed {seed}: {error}")
            return 1
        if not boxes:
            print(f"drc draws: seed {seed}: no window in {folder / 'drc'}")
            return 1
        covered.update((round((box[0] + box[2]) / 2), round((box[1] + box[3]) / 2)) for box in boxes.values())
        judged = [entry for entry in check.get("items", []) if entry.get("status") != "pass"]
        failed |= check["status"] != "pass"
        lines.append(f"seed {seed}: {check['status']}, {len(boxes)} windows, "
                     f"{sum(markers.values())} markers in {len(markers)} rules, "
                     f"drc_violations {check['figures']['drc_violations']['value']}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
        for entry in judged:
            lines.append(f"  {entry['status']} {entry['name']}: {entry.get('text', '')}")
        lines.append("  markers: " + ", ".join(f"{rule} {count}" for rule, count in markers.most_common()))
        lines.append("  windows (x0 y0 x1 y1 um): " + "; ".join(" ".join(f"{value:g}" for value in box)
                                                          for box in boxes.values()))
    lines.append(f"windows checked over all draws: {len(covered)}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  windows")))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
