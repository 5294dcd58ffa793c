#!/usr/bin/env python3
"""Scan chain lengths of a flat netlist, traced from scan_in[i] to scan_out[i]."""

import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def net_name(tokens, position):
    # A net is a name, optionally followed by one bit select.
    name = tokens[position].rstrip()
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        fail(f"{path}: expected one flat module, found {tokens.count('module')}")

    instances = {}
    aliases = []
    position = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
    while position < len(tokens):
        token = tokens[position]
        if token == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                fail(f"{path}: cannot read an assign statement near '{left}'")
            right, position = net_name(tokens, position + 1)
            aliases.append((left, right))
            continue
        if token in keywords or not re.match(r"sg13g2_|RM_IHPSG13_", token):
            position += 1
            continue
        master = token
        name, position = net_name(tokens, position + 1)
        if tokens[position] != "(":
            fail(f"{path}: cannot read instance {name}")
        pins = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"{path}: cannot read pin {pin} of {name}")
            if tokens[position + 3] == ")":
                position += 4
                continue
            net, end = net_name(tokens, position + 3)
            if tokens[end] == ")":
                pins[pin] = net
                position = end + 1
                continue

            # Bus pins (macro addresses and data) hold no chain, so a
            # concatenation is skipped to its closing parenthesis.
            depth = 0
            position += 2
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        instances[name] = (master, pins)
        position += 1
    return instances, aliases


def main():
    if len(sys.argv) != 3:
        print("usage: scan_shift_chains.py NETLIST PLUSARGS_FILE")
        sys.exit(2)
    instances, aliases = parse(sys.argv[1])

    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    same = defaultdict(list)
    for left, right in aliases:
        same[left].append(right)
        same[right].append(left)

    # Output pins of the cells that a chain may pass through
    def outputs(name):
        master, pins = instances[name]
        return [pins[pin] for pin in ("X", "Q") if pin in pins]

    def next_stop(net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(same[net])
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                return "port", int(port.group(1))
            for name, pin in loads[net]:
                master = instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    return "flop", name
                if PASS_THROUGH.match(master) and pin == "A":
                    pending.extend(outputs(name))
        return "none", None

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        fail("no scan flip-flops in the netlist")

    lengths = []
    visited = set()
    problems = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        while True:
            kind, stop = next_stop(net)
            if kind != "flop":
                break
            if stop in visited:
                problems.append(f"chain {chain} reaches {stop} a second time")
                kind = "loop"
                break
            visited.add(stop)
            length += 1
            net = instances[stop][1].get("Q")
            if net is None:
                problems.append(f"chain {chain} stops at {stop}, which has no Q")
                kind = "dead"
                break
        if kind == "none":
            problems.append(f"chain {chain} ends after {length} flip-flops without reaching a scan output")
        elif kind == "port" and stop != chain:
            problems.append(f"chain {chain} ends at scan_out[{stop}] after {length} flip-flops")
        print(f"chain {chain}: {length} flip-flops")
        lengths.append(length)

    missed = len(scan_flops - visited)
    if missed:
        problems.append(f"{missed} of {len(scan_flops)} scan flip-flops are in no chain")
    if problems:
        fail("; ".join(problems))

    with open(sys.argv[2], "w") as handle:
        for chain, length in enumerate(lengths):
            handle.write(f"+length{chain}={length}\n")
    print(f"chains hold all {len(scan_flops)} scan flip-flops")


if __name__ == "__main__":
    main()
