#!/usr/bin/env python3
# Stale-value deposits for the gated registers

import argparse
import json
import os
import re
import subprocess
import sys

GATE_MODULE = "ratid_clock_gate"
BENCH_TOP = "ratid_tb"
DUT = "dut"
STUB = "module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n"
COMPONENT = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
TOKEN = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\$index|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])*(?:\.[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])*)*")
KEYWORDS = {"closed", "never"}


class GenError(Exception):
    pass


def strip_indices(path):
    return re.sub(r"\[\d+\]", "", path)


def split_row(line):
    fields = []
    current = ""
    quoted = False
    for char in line:
        if char == "`":
            quoted = not quoted
            current += char
        elif char == "|" and not quoted:
            fields.append(current.strip())
            current = ""
        else:
            current += char
    if quoted:
        raise GenError("unclosed backquote")
    fields.append(current.strip())
    return fields


def read_groups(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                fields = split_row(text)
            except GenError as error:
                raise GenError(f"{path}:{number}: {error}")
            if len(fields) != 5 or not all(fields):
                raise GenError(f"{path}:{number}: expected module | gate | registers | dead when | reason")
            module, gate, registers, dead, reason = fields
            if dead.startswith("`") and dead.endswith("`") and len(dead) > 2:
                dead = dead[1:-1].strip()
            elif dead not in KEYWORDS:
                raise GenError(f"{path}:{number}: dead condition must be closed, never or a `quoted` expression")
            names = None if registers == "*" else [name.strip() for name in registers.split(",")]
            rows.append({"line": number, "module": module, "gate": gate, "registers": names,
                         "dead": dead, "reason": reason, "matched": False})
    return rows


def run_yosys(files, out, hierarchy):
    name = "hierarchy" if hierarchy else "flat"
    json_path = os.path.join(out, f"{name}.json")
    log_path = os.path.join(out, f"{name}.log")
    options = "--keep-hierarchy " if hierarchy else ""
    script = (f"read_slang -j 1 {options}--top ratid --blackboxed-module {GATE_MODULE} "
              + " ".join(files) + f"; write_json {json_path}")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(json_path):
        raise GenError(f"yosys failed on the RTL ({name}, exit {status}), log in {log_path}")
    with open(json_path) as handle:
        return json.load(handle)


def instance_modules(design):
    instances = {}
    for name in design["modules"]:
        if "$" not in name:
            continue
        module, path = name.split("$", 1)
        if path == "ratid":
            instances[""] = module
        elif path.startswith("ratid."):
            instances[path[len("ratid."):]] = module
    instances.setdefault("", "ratid")
    return instances


def owner(path, instances):
    best = ""
    for instance in instances:
        if instance and path.startswith(instance + ".") and len(instance) > len(best):
            best = instance
    return best


def relative(path, base):
    return path[len(base) + 1:] if base else path


def sim_name(path):
    for component in path.split("."):
        if not COMPONENT.match(component):
            raise GenError(f"cannot name {path} in the simulator")
    return f"{BENCH_TOP}.{DUT}.{path}"


def bit_index(wire, position):
    width = len(wire["bits"])
    offset = wire.get("offset", 0)
    return offset + width - 1 - position if wire.get("upto") else offset + position


def find_registers(flat):
    top = flat["modules"]["ratid"]
    cells = top["cells"]
    nets = top["netnames"]

    # Name the gate of every gated clock bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_MODULE:
            gates[cell["connections"]["gated_clk"][0]] = name

    # Collect bits that something reads
    read = set()
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        if port["direction"] == "output":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Name every public bit
    names = {}
    for name, wire in nets.items():
        if wire.get("hide_name"):
            continue
        for position, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))

    # Sort the flops by gate
    registers = {gate: {} for gate in gates.values()}
    unread = {gate: set() for gate in gates.values()}
    for name, cell in cells.items():
        connections = cell["connections"]
        if cell["type"].startswith("$mem"):
            clocks = [bit for bit in connections.get("CLK", []) if bit in gates]
            if clocks:
                raise GenError(f"memory {cell['parameters'].get('MEMID')} is written on gated clock {gates[clocks[0]]}")
            continue
        if "CLK" not in connections or "Q" not in connections:
            continue
        gate = gates.get(connections["CLK"][0])
        if gate is None:
            continue
        for bit in connections["Q"]:
            public = sorted(names.get(bit, []), key=lambda item: (item[0].count("."), item[0]))
            if not public:
                raise GenError(f"flop {name} on {gate} drives an unnamed bit")
            wire_name, position = public[0]
            if bit not in read:
                unread[gate].add(wire_name)
                continue
            registers[gate].setdefault(wire_name, set()).add(bit_index(nets[wire_name], position))

    # Drop names whose bits are all unread
    for gate in unread:
        unread[gate] -= set(registers[gate])
    return gates, registers, unread, nets


def source_clock(flat, gate_cell):
    top = flat["modules"]["ratid"]
    names = {}
    for name, wire in top["netnames"].items():
        if not wire.get("hide_name"):
            for bit in wire["bits"]:
                names.setdefault(bit, []).append(name)
    buffers = {}
    for cell in top["cells"].values():
        if cell["type"] == "$buf":
            buffers.update(zip(cell["connections"]["Y"], cell["connections"]["A"]))

    # Follow the port buffers up to the clock mux and take the shortest name on the way
    bit = gate_cell["connections"]["clk"][0]
    seen = list(names.get(bit, []))
    while bit in buffers:
        bit = buffers[bit]
        seen += names.get(bit, [])
    if not seen:
        raise GenError("gate clock without a name")
    return min(seen, key=lambda name: (name.count("."), len(name)))


def slices(indices):
    ordered = sorted(indices)
    start = previous = ordered[0]
    for index in ordered[1:]:
        if index != previous + 1:
            yield start, previous
            start = index
        previous = index
    yield start, previous


def resolve(expression, scopes, nets, index, where):
    def replace(match):
        token = match.group(0)
        if token[0].isdigit() or token[0] == "'":
            return token
        if token == "$index":
            if index is None:
                raise GenError(f"{where}: $index outside a generate loop")
            return str(index)
        base = re.sub(r"\[\d+\]$", "", token)
        if token.startswith(DUT + "."):
            path = base[len(DUT) + 1:]
            if path not in nets:
                raise GenError(f"{where}: no signal {base}")
            return f"{BENCH_TOP}.{token}"
        for scope in scopes:
            path = f"{scope}.{base}" if scope else base
            if path in nets:
                return sim_name(f"{scope}.{token}" if scope else token)
        raise GenError(f"{where}: no signal {base} in {scopes[-1] or 'the top'}")
    return TOKEN.sub(replace, expression)


def random_value(width):
    words = (width + 31) // 32
    draws = ", ".join(["$urandom"] * words)
    return f"{{{draws}}}" if words > 1 else "$urandom"


def build(args):
    os.makedirs(args.out, exist_ok=True)
    stub = os.path.join(args.out, "icg_stub.v")
    with open(stub, "w") as handle:
        handle.write(STUB)
    files = [stub] + args.files

    # Elaborate the RTL twice, flat for the flops and with hierarchy for the module names
    print(f"stale-gen: elaborating {len(args.files)} files")
    flat = run_yosys(files, args.out, hierarchy=False)
    instances = instance_modules(run_yosys(files, args.out, hierarchy=True))
    gates, registers, unread, nets = find_registers(flat)
    cells = flat["modules"]["ratid"]["cells"]
    total = sum(len(group) for group in registers.values())
    print(f"stale-gen: {len(gates)} gates, {total} gated registers")
    if not gates or total == 0:
        raise GenError("no gated register found")

    # Match each gate and register with its row
    rows = read_groups(args.groups)
    errors = []
    groups = []
    for gate_path in sorted(gates.values()):
        instance = owner(gate_path, instances)
        module = instances[instance]
        scoped = strip_indices(relative(gate_path, instance))
        short = scoped.split(".")[-1]
        scope_path = gate_path.rsplit(".", 1)[0] if "." in gate_path else ""
        gate_rows = [row for row in rows if row["module"] == module and row["gate"] in (scoped, short)]
        if not gate_rows:
            errors.append(f"gate {gate_path} ({module} {scoped}) has no row in {args.groups}")
            continue

        # Resolve names from the gate's generate scope up to its module
        indices = re.findall(r"\[(\d+)\]", relative(scope_path, instance)) if scope_path != instance else []
        index = int(indices[-1]) if indices else None
        scopes = []
        scope = scope_path
        while True:
            scopes.append(scope)
            if scope == instance or not scope:
                break
            scope = scope.rsplit(".", 1)[0] if "." in scope else ""

        # Give each register the row that names it, or else the row of the rest
        assigned = {}
        for register in sorted(registers[gate_path]):
            local = strip_indices(relative(register, instance))
            named = [row for row in gate_rows if row["registers"] and
                     any(name in (local, local.split(".")[-1]) for name in row["registers"])]
            rest = [row for row in gate_rows if row["registers"] is None]
            chosen = named or rest
            if len(chosen) != 1:
                errors.append(f"register {register} of {gate_path} matches {len(chosen)} rows")
                continue
            assigned.setdefault(id(chosen[0]), (chosen[0], []))[1].append(register)
        for row in gate_rows:
            row["matched"] = True
            for name in row["registers"] or []:
                if not any(name in (strip_indices(relative(register, instance)),
                                    strip_indices(relative(register, instance)).split(".")[-1])
                           for register in registers[gate_path]):
                    errors.append(f"row at line {row['line']} names {name}, which is no register of {gate_path}")
        parts = []
        for row, names in assigned.values():
            condition = None
            if row["dead"] not in KEYWORDS:
                try:
                    condition = resolve(row["dead"], scopes, nets, index, f"line {row['line']}")
                except GenError as error:
                    errors.append(str(error))
            parts.append({"row": row, "registers": names, "condition": condition})
        groups.append({"gate": gate_path, "module": module, "scoped": scoped,
                       "clock": source_clock(flat, cells[gate_path]), "parts": parts})
    for row in rows:
        if not row["matched"]:
            errors.append(f"row at line {row['line']} ({row['module']} {row['gate']}) matches no gate")
    if errors:
        raise GenError("\n".join(errors))

    # Write the list, the summary for the run and the module
    write_list(args.out, groups, registers, unread)
    write_summary(args.out, groups, registers)
    write_module(args.out, groups, registers, nets, args.only)
    held = sum(len(part["registers"]) for group in groups for part in group["parts"] if part["row"]["dead"] == "never")
    print(f"stale-gen: {held} registers never dead, list in {args.out}/registers.txt")


def write_summary(out, groups, registers):
    summary = []
    for number, group in enumerate(groups):
        for part in group["parts"]:
            summary.append({"group": number, "row": part["row"]["line"], "gate": group["gate"],
                             "module": group["module"], "clock": group["clock"], "dead": part["row"]["dead"],
                             "registers": len(part["registers"]),
                             "bits": sum(len(registers[group["gate"]][name]) for name in part["registers"])})
    with open(os.path.join(out, "groups.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


def write_list(out, groups, registers, unread):
    rows = [("group", "gate", "module", "clock", "register", "width", "dead when")]
    for number, group in enumerate(groups):
        gate = sim_name(group["gate"])
        for part in group["parts"]:
            dead = part["row"]["dead"]
            for register in part["registers"]:
                width = str(len(registers[group["gate"]][register]))
                rows.append((str(number), gate, group["module"], group["clock"], sim_name(register), width, dead))
        for name in sorted(unread[group["gate"]]):
            rows.append((str(number), gate, group["module"], group["clock"], sim_name(name), "-", "unread"))
    widths = [max(len(row[column]) for row in rows) for column in range(6)]
    with open(os.path.join(out, "registers.txt"), "w") as handle:
        for row in rows:
            handle.write("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[6] + "\n")


def write_module(out, groups, registers, nets, only):
    lines = ["// Stale-value deposits", "", "`timescale 1ns / 1ps", "", "module ratid_stale;", ""]
    parts = [(number, part) for number, group in enumerate(groups) for part in group["parts"]]
    lines.append(f"  longint unsigned deposits [{len(parts)}];")
    lines.append("")
    lines.append("  initial foreach (deposits[i]) deposits[i] = 0;")
    lines.append("")
    for number, group in enumerate(groups):
        gate = sim_name(group["gate"])
        active = [(index, part) for index, part in enumerate(parts)
                  if part[0] == number and part[1]["row"]["dead"] != "never"
                  and (only is None or part[1]["row"]["line"] in only)]
        lines.append(f"  // {group['module']} {group['scoped']}")
        if not active:
            lines.append("")
            continue
        lines.append(f"  always @(posedge {gate}.clk) begin")
        lines.append("    #0.001;")
        lines.append(f"    if ({gate}.gated_clk === 1'b0) begin")
        for index, (_, part) in active:
            condition = part["condition"] or "1'b1"
            lines.append(f"      if (({condition}) === 1'b1) begin")
            for register in part["registers"]:
                bits = registers[group["gate"]][register]
                width = len(nets[register]["bits"])
                target = sim_name(register)
                if len(bits) == width:
                    lines.append(f"        {target} = {random_value(width)};")
                else:
                    for low, high in slices(bits):
                        lines.append(f"        {target}[{high}:{low}] = {random_value(high - low + 1)};")
            lines.append(f"        deposits[{index}] += {len(part['registers'])};")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")
    lines.append("  final begin")
    for index, (number, part) in enumerate(parts):
        group = groups[number]
        bits = sum(len(registers[group["gate"]][register]) for register in part["registers"])
        lines.append(f"    $display(\"stale: group {number} row {part['row']['line']} {sim_name(group['gate'])} "
                     f"registers {len(part['registers'])} bits {bits} deposits %0d\", deposits[{index}]);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(out, "ratid_stale.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the gated registers and write the deposit module")
    parser.add_argument("--groups", required=True, help="table of dead conditions")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--only", type=lambda text: {int(line) for line in text.split(",")},
                        help="deposit only for the rows at these lines of the table")
    parser.add_argument("files", nargs="+", help="RTL and memory models")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    try:
        build(args)
    except GenError as error:
        for line in str(error).splitlines():
            print(f"stale-gen: FAIL {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
