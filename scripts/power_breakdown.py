#!/usr/bin/env python3
# Power breakdown of the standard cells

import argparse
import collections
import glob
import gzip
import re
import sys

FUNCTIONAL_CLOCKS = ["core_clk", "cap_clk", "ring_clk"]
KINDS = ["clock tree", "clock gates", "registers", "hold buffers", "spares",
         "port buffers", "other logic"]
VT_SUFFIXES = [("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"),
               ("_ASAP7_75t_R", "RVT")]
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def fail(message):
    print(f"power-breakdown: FAIL {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read cell sizes and output pins from the LEF files
def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


# Average the leakage states of each cell in the Liberty files
def read_leakage(paths):
    leakage = {}
    for path in paths:
        text = open_text(path).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
        if scale is None:
            fail(f"no leakage unit in {path}")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            values = [float(value) for value in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-0-9.eE+]+)", block)]
            if values:
                leakage[name] = scale * sum(values) / len(values)
    return leakage


# Read each cell instance of the netlist with its pin connections
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            # Expand a bus of a memory pin, most significant bit first
            if nets.startswith("{"):
                parts = [part.strip() for part in nets[1:-1].split(",")]
                for index, net in enumerate(reversed(parts)):
                    if net and not re.match(r"^\d+'", net):
                        connections[f"{pin}[{index}]"] = net.lstrip("\\")
                continue
            net = nets.strip()
            if net:
                connections[pin] = net.lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    return cells


def vt_of(master):
    for suffix, vt in VT_SUFFIXES:
        if master.endswith(suffix):
            return vt
    return "macro"


def is_register(master):
    return master.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC"))


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--hold-lists", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv")
    arguments = parser.parse_args()

    lefs = [path for pattern in arguments.lef for path in glob.glob(pattern)]
    sizes, outputs = read_lefs(lefs)
    print(f"power-breakdown: {len(sizes)} cells in {len(lefs)} LEF files")
    slow_leakage = read_leakage([p for pattern in arguments.slow_libs for p in glob.glob(pattern)])
    typical_leakage = read_leakage([p for pattern in arguments.typical_libs for p in glob.glob(pattern)])
    print(f"power-breakdown: leakage of {len(slow_leakage)} slow and {len(typical_leakage)} typical cells")
    cells = read_netlist(arguments.netlist)
    print(f"power-breakdown: {len(cells)} instances in {arguments.netlist}")
    if not cells:
        fail("no instance in the netlist")

    hold_names = set()
    for path in arguments.hold_lists:
        hold_names.update(open(path).read().split())

    # Read the sign-off power of each instance
    power = {}
    header = None
    for line in open(arguments.instances):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"unexpected columns in {arguments.instances}: {header}")
            continue
        if len(fields) != 6:
            fail(f"unparsed line in {arguments.instances}: {line.strip()}")
        power[fields[0].replace("\\", "")] = (fields[1], [float(value) for value in fields[2:]])
    print(f"power-breakdown: {len(power)} instances in {arguments.instances}")

    # Index the drivers and loads of each net
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Label clock nets from the functional clock ports through buffers, inverters, clock selects and gates
    clock_of_net = {}
    clock_cells = {}
    for clock in FUNCTIONAL_CLOCKS:
        pending = [clock]
        clock_of_net[clock] = clock
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                master, connections = cells[name]
                if is_register(master) or master.startswith("fake") or name.startswith("spare_"):
                    continue
                if master.startswith("ICG") and pin != "CLK":
                    continue
                clock_cells.setdefault(name, clock)
                for out_pin in outputs.get(master, ()):
                    out_net = connections.get(out_pin)
                    if out_net and out_net not in clock_of_net:
                        clock_of_net[out_net] = clock
                        pending.append(out_net)

    # Domain and unit of registers, gates and macros from their clock pins and names
    domain = {}
    unit = {}
    for name, (master, connections) in cells.items():
        clock_pins = [net for pin, net in connections.items() if pin in ("CLK", "clk", "CLKN", "rd_clk", "wr_clk")]
        clocks = sorted({clock_of_net[net] for net in clock_pins if net in clock_of_net})
        if is_register(master) or master.startswith(("ICG", "fake")):
            domain[name] = clocks[0] if len(clocks) == 1 else ("/".join(clocks) if clocks else "none")
            unit[name] = unit_of(name)
        elif name in clock_cells:
            domain[name] = clock_cells[name]
            unit[name] = "clock tree"

    # Give other cells the domain and unit of the first registers that they feed
    def first_sinks(start):
        seen = {start}
        frontier = [start]
        for _ in range(200):
            found = []
            following = []
            for name in frontier:
                master, connections = cells[name]
                for out_pin in outputs.get(master, ()):
                    for load, pin in loads.get(connections.get(out_pin, ""), []):
                        if load in domain and load not in clock_cells:
                            found.append(load)
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if found:
                return found
            if not following:
                return []
            frontier = following
        return []

    for name in cells:
        if name in domain or PHYSICAL.match(cells[name][0]):
            continue
        sinks = first_sinks(name)
        if sinks:
            domain[name] = collections.Counter(domain[s] for s in sinks).most_common(1)[0][0]
            unit[name] = collections.Counter(unit[s] for s in sinks).most_common(1)[0][0]
        else:
            domain[name] = "none"
            unit[name] = "top"

    # Sort each instance into its kind
    def kind_of(name, master):
        if name.startswith("spare_"):
            return "spares"
        if name.startswith("port_buffer_"):
            return "port buffers"
        if name in hold_names or re.match(r"^(hold[0-9]+|eco[0-9]+_hold_[0-9]+)$", name):
            return "hold buffers"
        if master.startswith("ICG"):
            return "clock gates"
        if name in clock_cells:
            return "clock tree"
        if is_register(master):
            return "registers"
        return "other logic"

    groups = {"unit": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0]),
              "domain": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0]),
              "kind": collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])}
    vt_leakage = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    macro = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    missing = []
    rows = []
    for name, (master, values) in power.items():
        if PHYSICAL.match(master):
            continue
        if master.startswith("fake"):
            macro[0] += 1
            for index in range(4):
                macro[2 + index] += values[index]
            continue
        if name not in cells:
            missing.append(name)
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        kind = kind_of(name, master)
        area = sizes[master]
        entry = [1, area] + values
        for key, group in (("unit", unit.get(name, "top")), ("domain", domain.get(name, "none")), ("kind", kind)):
            for index in range(6):
                groups[key][group][index] += entry[index]
        for index in range(6):
            totals[index] += entry[index]
        vt = vt_of(master)
        if master not in slow_leakage or master not in typical_leakage:
            fail(f"no leakage of {master} in the Liberty files")
        vt_leakage[vt][0] += 1
        vt_leakage[vt][1] += values[2]
        vt_leakage[vt][2] += typical_leakage[master]
        vt_leakage[vt][3] += slow_leakage[master]
        rows.append((name, master, kind, unit.get(name, "top"), domain.get(name, "none"), area, *values))
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, such as {missing[0]}")

    # Write the tables
    def table(title, key, order=None):
        lines = [title, "",
                 f"{'group':<34} {'cells':>7} {'area um2':>10} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}"]
        names = order or sorted(groups[key], key=lambda group: -groups[key][group][5])
        for group in names:
            count, area, internal, switching, leakage, total = groups[key].get(group, [0, 0, 0, 0, 0, 0])
            lines.append(f"{group:<34} {count:>7} {area:>10.1f} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
                         f"{leakage * 1e3:>9.3f} {total * 1e3:>9.3f} {100 * total / totals[5]:>5.1f}%")
        lines.append(f"{'standard cells':<34} {totals[0]:>7} {totals[1]:>10.1f} {totals[2] * 1e3:>9.3f} "
                     f"{totals[3] * 1e3:>9.3f} {totals[4] * 1e3:>9.3f} {totals[5] * 1e3:>9.3f}")
        return lines + [""]

    report = []
    report += table("By kind", "kind", KINDS)
    report += table("By clock domain", "domain")
    report += table("By unit", "unit")
    report += ["Leakage by threshold voltage", "",
               f"{'flavour':<8} {'cells':>7} {'sign-off TT mW':>15} {'Liberty TT mW':>14} {'Liberty SS mW':>14}"]
    for vt in ("RVT", "LVT", "SLVT"):
        count, signoff, typical, slow = vt_leakage[vt]
        report.append(f"{vt:<8} {count:>7} {signoff * 1e3:>15.4f} {typical * 1e3:>14.4f} {slow * 1e3:>14.4f}")
    all_vt = [sum(vt_leakage[vt][index] for vt in vt_leakage) for index in range(4)]
    report.append(f"{'all':<8} {all_vt[0]:>7} {all_vt[1] * 1e3:>15.4f} {all_vt[2] * 1e3:>14.4f} {all_vt[3] * 1e3:>14.4f}")
    report += ["", f"macros: {macro[0]} instances, internal {macro[2] * 1e3:.3f} mW, switching "
               f"{macro[3] * 1e3:.3f} mW, leakage {macro[4] * 1e3:.3f} mW, total {macro[5] * 1e3:.3f} mW "
               "(their views alone, without the limits' top-up)",
               f"standard cells: {totals[0]} instances, {totals[1]:.1f} um2, {totals[5] * 1e3:.3f} mW"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("instance\tcell\tkind\tunit\tdomain\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")
    print("\n".join(report))
    print(f"power-breakdown: PASS {totals[0]} standard cells, {totals[5] * 1e3:.3f} mW, report in {arguments.out}")


if __name__ == "__main__":
    main()
