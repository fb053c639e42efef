#!/usr/bin/env python3
# Scan chain trace
# Seen to fail on a placed netlist with the SI pin of chain 5's last flop tied low ("chain 5: broken after 327 flops").

import argparse
import re
import sys

CHAIN_COUNT = 16
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def fail(message):
    print(f"trace-chains: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Read instances and assignments of the flat netlist

def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    body = text.split("endmodule")
    modules = [part for part in body if re.search(r"\bmodule\s+ratid\b", part)]
    if not modules:
        fail(f"{path}: no module ratid")
    statements = modules[0].split(";")
    instances = []
    aliases = {}
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, ports = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(ports)}
        instances.append((cell, net_name(name), pins))
    return instances, aliases


# Join assigned nets into one name each

def make_resolver(aliases):
    def resolve(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name
    return resolve


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    print(f"trace-chains: reading {args.netlist}")
    instances, aliases = read_netlist(args.netlist)
    resolve = make_resolver(aliases)

    # Index the loads that a chain can pass through
    loads = {}
    flop_count = 0
    for cell, name, pins in instances:
        if FLOP.match(cell):
            flop_count += 1
            entry = ("flop", "SI", "QN")
        elif LATCH.match(cell):
            entry = ("latch", "D", "Q")
        elif BUFFER.match(cell):
            entry = ("buffer", "A", "Y")
        elif INVERTER.match(cell):
            entry = ("inverter", "A", "Y")
        else:
            continue
        kind, input_pin, output_pin = entry
        if input_pin not in pins or output_pin not in pins:
            continue
        loads.setdefault(resolve(pins[input_pin]), []).append((kind, name, resolve(pins[output_pin])))
    print(f"trace-chains: {len(instances)} instances, {flop_count} scan flops")
    if flop_count == 0:
        fail("no scan flop in the netlist")

    # Find every scan element or port reached through buffers and inverters
    def reach(net, port):
        found = []
        stack = [(net, 0, 0)]
        visited = set()
        while stack:
            current, inversions, buffers = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == port:
                found.append(("port", port, None, inversions, buffers))
            for kind, name, output in loads.get(current, []):
                if kind in ("flop", "latch"):
                    found.append((kind, name, output, inversions, buffers))
                else:
                    stack.append((output, inversions + (kind == "inverter"), buffers + 1))
        return found

    # Walk each chain from its input port to its output port
    chains = []
    on_chains = set()
    for chain in range(CHAIN_COUNT):
        port_in = resolve(f"scan_in[{chain}]")
        port_out = resolve(f"scan_out[{chain}]")
        net = port_in
        flops = []
        latches = 0
        inverters = 0
        buffers = 0
        while True:
            found = reach(net, port_out)
            if len(found) != 1:
                where = f"after {len(flops)} flops" if flops else "at its input"
                what = "no scan element or output" if not found else ", ".join(item[1] for item in found[:4])
                fail(f"chain {chain}: broken {where}: {what}")
            kind, name, output, step_inversions, step_buffers = found[0]
            inverters += step_inversions
            buffers += step_buffers
            if kind == "port":
                break
            if name in on_chains:
                fail(f"chain {chain}: {name} is on a chain twice")
            on_chains.add(name)
            if kind == "flop":
                flops.append(name)
            else:
                latches += 1
            net = output
        parity = (len(flops) + inverters) % 2
        chains.append((chain, len(flops), parity, latches, inverters, buffers, flops[0], flops[-1]))
        print(f"trace-chains: chain {chain}: {len(flops)} flops, {latches} lockup latches, "
              f"{inverters} inverters, {buffers} buffers, {'inverting' if parity else 'true'}")

    # Every scan flop belongs to exactly one chain
    covered = sum(chain[1] for chain in chains)
    if covered != flop_count:
        fail(f"chains hold {covered} of {flop_count} scan flops")

    with open(args.output, "w") as stream:
        stream.write(f"# Generated by tests/scan/trace_chains.py from {args.netlist}\n")
        stream.write("# chain length parity latches inverters buffers first last\n")
        for chain in chains:
            stream.write(" ".join(str(field) for field in chain) + "\n")
    print(f"trace-chains: {CHAIN_COUNT} chains hold all {flop_count} scan flops, written to {args.output}")


if __name__ == "__main__":
    main()
