#!/usr/bin/env python3
"""Copy of a flat netlist in which some output ports become internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"drop_port: no module {args.top} in {args.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(names) - len(kept) != len(args.port):
        print(f"drop_port: {', '.join(args.port)} not all among the ports of {args.top}")
        return 1
    body_start = header.end()
    body = text[body_start:]
    for port in args.port:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"drop_port: no output declaration of {port}")
            return 1
    header_text = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + header_text + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
