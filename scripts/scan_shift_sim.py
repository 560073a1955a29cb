#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan shift testbench and its result check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["cfg_clk"]
PATTERN = "0011" * 8
TESTER_PERIOD_NS = 40.0

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [s.strip() for s in text.split(";") if s.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = Path(path).read_text()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"module {top} not found in {path}")
        for statement in statements(match.group(1)):
            self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split()
        head = words[0]
        if head in ("input", "output", "inout"):
            width = 1
            range_match = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(.*)", statement, re.S)
            if range_match:
                width = abs(int(range_match.group(2)) - int(range_match.group(3))) + 1
                names = range_match.group(4)
            else:
                names = statement.split(None, 1)[1]
            for name in names.split(","):
                self.ports[name.strip()] = (head, width)
            return
        if head in ("wire", "reg", "supply0", "supply1") or statement.startswith("("):
            return
        if head == "assign":
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not assign:
                raise ValueError(f"unparsed assignment: {statement[:120]}")
            self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            return
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            if net:
                pins[pin] = net_name(net)
        self.instances[net_name(name)] = (master, pins)

    def drivers(self):
        table = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    table[net] = (name, master, pin)
        return table


def trace_chains(netlist):
    """Walk back from each scan output through buffers and scan flops."""
    drivers = netlist.drivers()
    results = []
    for chain in range(CHAINS):
        net = netlist.aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        flops = 0
        inversions = 0
        seen = set()
        problem = None
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net in seen:
                problem = f"loop at {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"no driver on {net}"
                break
            name, master, pin = driver
            pins = netlist.instances[name][1]
            if SCAN_FLOP.match(master) and pin == "Q":
                flops += 1
                net = pins.get("SCD", "")
            elif BUFFER.match(master):
                net = pins.get("A", "")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A", "")
            else:
                problem = f"{name} ({master}) breaks the chain"
                break
        results.append({"chain": chain, "flops": flops, "inversions": inversions, "problem": problem})
    return results


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def bench_text(netlist, top, flush):
    lines = [
        "// " + "=" * 76,
        "// scan_shift_tb.sv : written by scan_shift_sim.py, do not edit",
        "// " + "=" * 76,
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  logic tester_clk = 1'b0;",
        f"  always #{TESTER_PERIOD_NS / 2:.1f} tester_clk = ~tester_clk;",
        "",
    ]
    for name, (direction, width) in sorted(netlist.ports.items()):
        if name in ("clk", "cfg_clk"):
            continue
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {range_text}{name};")
    lines.append("")

    # Every input known, resets released, both clocks from the tester
    lines.append(f"  {top} dut (")
    connections = []
    for name in sorted(netlist.ports):
        signal = "tester_clk" if name in ("clk", "cfg_clk") else name
        connections.append(f"    .{name} ({signal})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction != "input" or name in ("clk", "cfg_clk", "scan_in"):
            continue
        value = "'1" if name in ("rst_n", "cfg_rst_n", "scan_en", "scan_mode") else "'0"
        lines.append(f"  assign {name} = {value};")
    lines.append("")

    pattern = "1" + PATTERN
    lines += [
        f"  localparam int FLUSH = {flush};",
        f"  localparam int MARKED = {len(pattern)};",
        f"  localparam logic [MARKED-1:0] STREAM = {len(pattern)}'b{pattern[::-1]};",
        "",
        "  int cycle = 0;",
        f"  int first_seen [{CHAINS}];",
        f"  int faults [{CHAINS}];",
        "",
        "  // Sample the outputs, then drive the next input bit",
        "  always @(negedge tester_clk) begin",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      if (cycle >= FLUSH) begin",
        "        if ($isunknown(scan_out[chain])) begin",
        "          faults[chain]++;",
        "        end else if (first_seen[chain] < 0 && scan_out[chain] === 1'b1) begin",
        "          first_seen[chain] = cycle;",
        "        end else if (first_seen[chain] >= 0 && cycle - first_seen[chain] < MARKED) begin",
        "          if (scan_out[chain] !== STREAM[cycle - first_seen[chain]]) begin",
        "            faults[chain]++;",
        "          end",
        "        end else if (first_seen[chain] >= 0 && scan_out[chain] !== 1'b0) begin",
        "          faults[chain]++;",
        "        end",
        "      end",
        "    end",
        "    scan_in <= (cycle >= FLUSH && cycle - FLUSH < MARKED) ? {8{STREAM[cycle - FLUSH]}} : 8'h00;",
        "    cycle++;",
        "  end",
        "",
        "  initial begin",
        "    scan_in = 8'h00;",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      first_seen[chain] = -1;",
        "      faults[chain] = 0;",
        "    end",
        "    wait (cycle == 2 * FLUSH + MARKED + 4);",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      if (first_seen[chain] < 0) begin",
        "        $display(\"chain %0d: no marker, %0d unknown samples\", chain, faults[chain]);",
        "      end else begin",
        "        $display(\"chain %0d: length %0d, %0d faults\", chain, first_seen[chain] - FLUSH, faults[chain]);",
        "      end",
        "    end",
        "    $display(\"scan shift: done after %0d cycles\", cycle);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def write_bench(args):
    netlist = Netlist(args.netlist, args.top)
    for port in ("clk", "cfg_clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in netlist.ports:
            sys.exit(f"scan shift: port {port} missing from {args.netlist}")
    flops = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    if flops == 0:
        sys.exit(f"scan shift: no scan flip-flops in {args.netlist}")
    chains = trace_chains(netlist)
    Path(args.bench).write_text(bench_text(netlist, args.top, flops + 8))
    with open(args.expected, "w") as file:
        for item in chains:
            problem = item["problem"] or "-"
            file.write(f"{item['chain']} {item['flops']} {item['inversions']} {problem}\n")
    print(f"scan shift: {flops} scan flip-flops, bench {args.bench}, flush {flops + 8} cycles")


# ----------------------------------------------------------------------------
# Result check
# ----------------------------------------------------------------------------

def check_log(args):
    expected = {}
    for line in Path(args.expected).read_text().splitlines():
        chain, flops, inversions, problem = line.split(None, 3)
        expected[int(chain)] = (int(flops), int(inversions), problem)

    measured = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"chain (\d+): length (\d+), (\d+) faults", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.match(r"chain (\d+): no marker, (\d+) unknown samples", line)
        if match:
            measured[int(match.group(1))] = (None, int(match.group(2)))
            continue
        if line.startswith("scan shift: done"):
            done = True

    failures = []
    if not done:
        failures.append("the simulation did not finish")
    print(f"{'chain':>5} {'clock':<8} {'traced':>7} {'measured':>9} {'faults':>7}")
    for chain in range(CHAINS):
        traced, inversions, problem = expected.get(chain, (None, 0, "not traced"))
        length, faults = measured.get(chain, (None, None))
        print(f"{chain:>5} {CHAIN_CLOCKS[chain]:<8} {str(traced):>7} {str(length):>9} {str(faults):>7}")
        if chain not in measured:
            failures.append(f"chain {chain}: no result in the log")
            continue
        if length is None:
            failures.append(f"chain {chain}: the marker never reached scan_out[{chain}]")
        elif faults:
            failures.append(f"chain {chain}: {faults} samples unknown or off the pattern")
        elif length != traced:
            failures.append(f"chain {chain}: shifts through {length} flops, the netlist links {traced}")
        if problem != "-":
            failures.append(f"chain {chain}: traced chain ends early, {problem}")
        if inversions % 2:
            failures.append(f"chain {chain}: odd number of inverters")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"scan shift: FAIL, {len(failures)} findings")
        return 1
    print(f"scan shift: PASS, {CHAINS} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", default="vaa")
    bench.add_argument("--bench", required=True)
    bench.add_argument("--expected", required=True)
    check = commands.add_parser("check")
    check.add_argument("--log", required=True)
    check.add_argument("--expected", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            write_bench(args)
            return 0
        return check_log(args)
    except (OSError, ValueError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
