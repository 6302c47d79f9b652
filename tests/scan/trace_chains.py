#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|dlybuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()])*?)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bus(expr):
    # Bits of a concatenation, most significant first, or the one net
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expr[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(expr)] if expr else []


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
        self.cells = {}
        self.loads = {}
        self.driver = {}
        self.ports = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declaration:
                kind, _, high, low, name = declaration.groups()
                name = net_name(name)
                if kind in ("input", "output"):
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"trace: assignments are not supported: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"trace: unparsed statement: {statement[:120]}")
            master, name, connections = match.groups()
            name = net_name(name)
            pins = {}
            for pin, expr in PIN.findall(connections):
                bits = split_bus(expr)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_scan_flop(self, name):
        return "SCD" in self.cells[name][1]

    def scan_flops(self):
        return [name for name in self.cells if self.is_scan_flop(name)]

    def forward(self, net):
        # Scan inputs and scan_out ports reached from a net through buffers and inverters, with the inversion
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for cell, pin in self.loads.get(net, []):
                master, pins = self.cells[cell]
                if pin == "SCD":
                    found.append(("flop", cell, inverted))
                elif pin == "A" and BUFFER.search(master) and "X" in pins:
                    pending.append((pins["X"], inverted))
                elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                    pending.append((pins["Y"], inverted ^ 1))
        return found

    def clock_root(self, cell):
        # Walk back from a clock pin through the tree to its port
        net = self.cells[cell][1].get("CLK")
        for _ in range(64):
            if net is None:
                return "none"
            if self.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return "undriven"
            driver, _ = self.driver[net]
            master, pins = self.cells[driver]
            if CLOCK_GATE.search(master):
                net = pins.get("CLK")
            elif BUFFER.search(master) or INVERTER.search(master):
                net = pins.get("A")
            else:
                return f"logic ({driver})"
        return "too deep"

    def trace(self, index):
        # One chain from scan_in[index]: its flops in order, its inversion, and what stopped it
        flops = []
        on_chain = set()
        net = f"scan_in[{index}]"
        inverted = 0
        while True:
            found = self.forward(net)
            if not found:
                return flops, inverted, f"broken after {flops[-1] if flops else net}: no scan input or scan_out follows"
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                return flops, inverted, f"forks after {flops[-1] if flops else net} into {names}"
            kind, name, step = found[0]
            inverted ^= step
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, inverted, f"ends on {name}"
                return flops, inverted, None
            if name in on_chain:
                return flops, inverted, f"loops back to {name}"
            flops.append(name)
            on_chain.add(name)
            net = self.cells[name][1].get("Q")
            if net is None:
                return flops, inverted, f"broken at {name}: Q unconnected"


def chain_count(netlist):
    count = 0
    while f"scan_in[{count}]" in netlist.ports:
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", help="stitched netlist whose chain order the netlist must keep")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    print(f"trace: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    count = chain_count(netlist)
    if count == 0:
        raise SystemExit("trace: no scan_in ports")
    reference = None
    if args.reference:
        print(f"trace: reading reference {args.reference}", flush=True)
        reference = Netlist(args.reference)
        if chain_count(reference) != count:
            raise SystemExit("trace: the reference has another number of chains")

    # Trace every chain and hold it to one domain and to the reference order. The simulation gets the length of
    # every chain that reaches its scan_out, so that it judges the shift on its own.
    failures = {}
    lines = []
    plusargs = []
    orders = []
    chained = set()
    for index in range(count):
        flops, inverted, problem = netlist.trace(index)
        reached = problem is None
        chained.update(flops)
        domains = sorted({netlist.clock_root(flop) for flop in flops})
        if problem is None and len(domains) != 1:
            problem = f"spans clock domains {', '.join(domains)}"
        if problem is None and reference is not None:
            expected, _, reference_problem = reference.trace(index)
            if reference_problem:
                problem = f"reference chain {reference_problem}"
            elif expected != flops:
                position = next((k for k, (a, b) in enumerate(zip(expected, flops)) if a != b), min(len(expected), len(flops)))
                seen = flops[position] if position < len(flops) else "the end"
                wanted = expected[position] if position < len(expected) else "the end"
                problem = f"order differs from the reference at flop {position}: {seen} in place of {wanted}"
        length = len(flops) if reached else -1
        if problem:
            failures[index] = problem
        status = "ok" if problem is None else problem
        line = f"chain {index}: {len(flops)} flops, {'/'.join(domains) or 'no domain'}, inversion {inverted}, {status}"
        print(f"trace: {line}", flush=True)
        lines.append(line)
        orders.append(f"chain {index}: " + " ".join(flops))
        plusargs.append(f"+length{index}={length}")
        plusargs.append(f"+inverted{index}={inverted}")

    # Every scan flop must be on exactly one chain, but for the spare flops, which join one only when a
    # metal change puts them to use
    spares = {name for name in netlist.scan_flops() if name.startswith("spare_")}
    unchained = sorted(set(netlist.scan_flops()) - chained - spares)
    summary = f"scan flops: {len(spares)} spare, {len(chained)} on chains, {len(unchained)} on none"
    print(f"trace: {summary}", flush=True)
    lines.append(summary)
    if unchained:
        lines.append("first flops on no chain: " + ", ".join(unchained[:5]))
        print(f"trace: {lines[-1]}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report.rsplit(".", 1)[0] + ".order", "w") as handle:
        handle.write("\n".join(orders) + "\n")
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={count}\n" + "\n".join(plusargs) + "\n")
    return 1 if failures or unchained else 0


if __name__ == "__main__":
    sys.exit(main())
