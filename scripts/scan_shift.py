#!/usr/bin/env python3
"""Scan shift test of a netlist: traces every chain and writes a shift-mode testbench that flushes it."""

import argparse
import collections
import pathlib
import random
import re
import subprocess
import sys

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class Broken(Exception):
    pass


def plain(name):
    """A name as the layout database and the netlist both give it, without escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Broken(f"{path} holds no module {top}")
    body = match.group(1)
    header_end = body.index(";")
    ports = {}
    instances = {}
    assigns = []
    for statement in split_statements(body[header_end + 1:]):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                ports[plain(name)] = (declaration.group(1), width)
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((plain(left), plain(right)))
        else:
            instance = re.match(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise Broken(f"unread statement in {path}: {statement[:80]}")
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3))}
            instances[plain(instance.group(2))] = (instance.group(1), pins)
    return ports, instances, assigns


def split_statements(text):
    """Statements up to each semicolon that is outside an escaped name."""
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1
    if "".join(statement).strip():
        yield "".join(statement).strip()


def trace_chains(instances, assigns, scan_inputs, scan_outputs):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "rd_out"):
                loads[net].append((name, pin))
    aliases = collections.defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)
    outputs = set(scan_outputs)

    def next_stages(net, polarity):
        found = []
        seen = set()
        pending = [(net, polarity)]
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, polarity))
            for alias in aliases.get(net, []):
                pending.append((alias, polarity))
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if pin == "SI" and FLOP.match(cell):
                    found.append(("flop", name, polarity))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = instances[name][1].get("Y")
                    if output:
                        pending.append((output, polarity ^ bool(INVERTER.match(cell))))
        return found

    chains = []
    for index, port in enumerate(scan_inputs):
        order = []
        stages = next_stages(port, False)
        while True:
            if len(stages) != 1:
                where = order[-1][0] if order else port
                raise Broken(f"chain {index}: after {where} the chain reaches {len(stages)} scan inputs or ports "
                             f"({', '.join(stage[1] for stage in stages[:4])})")
            kind, name, polarity = stages[0]
            if kind == "port":
                if name != scan_outputs[index]:
                    raise Broken(f"chain {index} ends at {name}, not {scan_outputs[index]}")
                chains.append((order, polarity))
                break
            if any(name == flop for flop, _ in order):
                raise Broken(f"chain {index} runs in a loop at {name}")
            cell, pins = instances[name]
            if not cell.startswith("SDFH"):
                raise Broken(f"chain {index}: {name} is a {cell}, and only rising-edge scan flops are simulated here")
            # The flop takes SI at the edge and shows its complement on QN.
            order.append((name, not polarity))
            stages = next_stages(pins["QN"], not polarity)
    return chains


def expected_chains(report):
    found = {}
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    if not found:
        raise Broken(f"{report} lists no chain")
    return found


def bus_bits(ports, prefix):
    direction, width = ports[prefix]
    return [f"{prefix}[{bit}]" for bit in range(width)] if width else [prefix]


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def write_testbench(path, top, ports, chains, seed, period_ns):
    longest = max(len(order) for order, _ in chains)
    cycles = 2 * longest + 4
    rng = random.Random(seed)
    lines = ["// generated by scripts/scan_shift.py: shift of every chain at the shift clock, flushing a random pattern",
             "`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int Cycles = {cycles};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  int edges = 0;")
    lines.append("  int errors = 0;")
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if name == "clk":
            connections.append(".clk(clk)")
            continue
        if direction == "input":
            value = "'1" if name in ("scan_en", "test_mode", "rst_n", "s_axil_aresetn") else "'0"
            if name == "scan_in":
                lines.append(f"  logic {vector}{name};")
            else:
                lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append("  always #" + f"{period_ns / 2:g}" + " clk = ~clk;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // patterns, one bit a cycle for each chain")
    for index in range(len(chains)):
        bits = "".join(rng.choice("01") for _ in range(cycles))
        lines.append(f"  localparam logic [{cycles - 1}:0] Pattern{index} = {cycles}'b{bits[::-1]};")
    lines.append("")
    for index, (order, out_polarity) in enumerate(chains):
        length = len(order)
        polarity = "".join("1" if flipped else "0" for _, flipped in order)
        lines.append(f"  // chain {index}, {length} flops")
        lines.append(f"  localparam logic [{length - 1}:0] Polarity{index} = {length}'b{polarity[::-1]};")
        lines.append(f"  wire [{length - 1}:0] state{index};")
        for position, (name, _) in enumerate(order):
            lines.append(f"  assign state{index}[{position}] = dut.{escaped(name)}.QN;")
        lines.append("")
    lines.append("  // Each flop holds the bit shifted in position + 1 edges ago, and scan_out shows the last flop.")
    lines.append("  task automatic check_chain(input int chain, input int length, input logic [Cycles-1:0] pattern,")
    lines.append("                             input logic [1023:0] polarity, input logic [1023:0] state, input logic out_polarity);")
    lines.append("    for (int position = 0; position < length; position++) begin")
    lines.append("      if (edges - 1 - position >= 0) begin")
    lines.append("        if (state[position] !== (pattern[edges - 1 - position] ^ polarity[position])) begin")
    lines.append("          errors++;")
    lines.append("          if (errors <= 10) $display(\"SCAN SHIFT MISMATCH chain %0d position %0d edge %0d: got %b\", chain, position, edges, state[position]);")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("    if (edges >= length && scan_out[chain] !== (pattern[edges - length] ^ out_polarity)) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 10) $display(\"SCAN SHIFT MISMATCH chain %0d scan_out edge %0d: got %b\", chain, edges, scan_out[chain]);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  always @(negedge clk) begin")
    for index, (order, out_polarity) in enumerate(chains):
        lines.append(f"    check_chain({index}, {len(order)}, Pattern{index}, 1024'(Polarity{index}), 1024'(state{index}), 1'b{int(out_polarity)});")
    for index in range(len(chains)):
        lines.append(f"    if (edges < Cycles) scan_in[{index}] <= Pattern{index}[edges];")
    lines.append("  end")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    edges <= edges + 1;")
    lines.append("    if (edges == Cycles - 1) begin")
    lines.append("      if (errors == 0) begin")
    lines.append(f"        $display(\"SCAN SHIFT PASS: {len(chains)} chains, longest {longest}, %0d edges at {period_ns:g} ns\", edges);")
    lines.append("        $finish;")
    lines.append("      end")
    lines.append("      else begin")
    lines.append("        $display(\"SCAN SHIFT FAIL: %0d mismatches\", errors);")
    lines.append("        $fatal(1);")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for index in range(len(chains)):
        lines.append(f"    scan_in[{index}] = Pattern{index}[0];")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return longest


def write_cell_models(folder, libraries, cells):
    """Cell models from Liberty, and the clock gates that Liberty leaves without a function."""
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(libraries) + "; write_verilog -noattr " + str(folder / "cells_liberty.v")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    models = (folder / "cells_liberty.v").read_text()
    defined = set(re.findall(r"^module\s+(\w+)", models, re.M))
    gates = []
    for cell, connected in sorted(cells.items()):
        if not connected and cell not in defined:
            gates.append(f"module {cell} ();\nendmodule\n")
            defined.add(cell)
            continue
        if cell.startswith("ICG") and cell not in defined:
            gates.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
            defined.add(cell)
    (folder / "cells_gates.v").write_text("// generated by scripts/scan_shift.py: clock gates with the latch open while CLK is low, and cells without signal pins\n" + "\n".join(gates))
    return defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bshe")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains the design must have")
    parser.add_argument("--longest", type=int, required=True, help="most flops a chain may hold")
    parser.add_argument("--report", help="the stitching's chain report, to compare lengths and ends with")
    parser.add_argument("--used-spares", help="spare cells that an ECO uses, one a line, name first")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise Broken("the netlist has no scan_in or scan_out port")
        scan_inputs = bus_bits(ports, "scan_in")
        scan_outputs = bus_bits(ports, "scan_out")
        if len(scan_inputs) != args.chains:
            raise Broken(f"{len(scan_inputs)} scan inputs, {args.chains} chains expected")
        chains = trace_chains(instances, assigns, scan_inputs, scan_outputs)

        problems = []
        # Spare flip-flops stand off the chains, with their inputs tied (specification, Spare cells), except
        # those that an ECO has put to use, which must be on a chain.
        flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
        used = set()
        if args.used_spares:
            for line in pathlib.Path(args.used_spares).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    used.add(plain(line.split()[0]))
            if not used:
                raise Broken(f"{args.used_spares} lists no spare")
        spares = {name for name in flops if name.startswith("spare_")} - used
        chained = [name for order, _ in chains for name, _ in order]
        outside = sorted(flops - spares - set(chained))
        if spares & set(chained):
            problems.append(f"{len(spares & set(chained))} spare flops on a chain")
        unknown = sorted(name for name in used if name not in instances)
        if unknown:
            problems.append(f"{len(unknown)} used spares not in the netlist ({', '.join(unknown[:5])})")
        if outside:
            problems.append(f"{len(outside)} flops in no chain ({', '.join(outside[:5])})")
        for index, (order, _) in enumerate(chains):
            if len(order) > args.longest:
                problems.append(f"chain {index} holds {len(order)} flops, over {args.longest}")
            if not order:
                problems.append(f"chain {index} is empty")
            if len(order) > 1024:
                problems.append(f"chain {index} is longer than the testbench's 1,024 positions")
        if args.report:
            stitched = expected_chains(args.report)
            for index, (order, _) in enumerate(chains):
                if index not in stitched:
                    problems.append(f"chain {index} is not in {args.report}")
                    continue
                length, first, last = stitched[index]
                traced = (len(order), order[0][0] if order else "", order[-1][0] if order else "")
                if traced != (length, first, last):
                    problems.append(f"chain {index} traced as {traced}, stitched as {(length, first, last)}")
        with open(out / "chains.txt", "w") as listing:
            for index, (order, out_polarity) in enumerate(chains):
                listing.write(f"chain {index} length {len(order)} scan_out_inverted {int(out_polarity)}\n")
                for position, (name, flipped) in enumerate(order):
                    listing.write(f"  {position} {name} {int(flipped)}\n")
        if problems:
            raise Broken("; ".join(problems))

        cells = collections.defaultdict(bool)
        for cell, pins in instances.values():
            cells[cell] |= bool(pins)
        defined = write_cell_models(out, args.liberty, cells)
        missing = sorted(cell for cell in cells if cell not in defined and not any(
            re.search(rf"^\s*module\s+{cell}\b", pathlib.Path(model).read_text(), re.M) for model in args.models))
        if missing:
            raise Broken(f"no model for {', '.join(missing[:8])}")
        longest = write_testbench(out / "scan_shift_tb.sv", args.top, ports, chains, args.seed, args.period_ns)
        files = [str(out / "cells_liberty.v"), str(out / "cells_gates.v"), *args.models, args.netlist, str(out / "scan_shift_tb.sv")]
        (out / "files.f").write_text("\n".join(files) + "\n")
    except (Broken, OSError, subprocess.CalledProcessError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    print(f"scan shift: {len(chains)} chains traced, {len(chained)} flops, longest {longest}; testbench in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
