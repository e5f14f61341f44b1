#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

DRIVER_CLASSES = ["register QN", "register other output", "inverter", "logic", "port", "SRAM pin", "constant",
                  "clock", "undriven"]
LOAD_CLASSES = ["register D", "register SI", "register SE", "register other pin", "clock gate", "logic", "port",
                "SRAM pin", "mixed", "unloaded"]
CONSTANT = re.compile(r"\d*'[bh][01]")


class Failure(Exception):
    pass


# liberty: pin directions and the few attributes that decide a cell's kind
GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;")
MARKER = re.compile(r"^\s*(ff|latch|statetable|memory|clock_gating_integrated_cell)\b")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                lines = source.readlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        for line in lines:
            if '"' not in line or "{" in line:
                group = GROUP.match(line)
                if group and "{" in line:
                    if group[1] == "cell":
                        cell = cells.setdefault(group[2], {"pins": {}, "clocks": set(), "functions": {},
                                                           "markers": set()})
                        cell_depth = depth
                    elif cell is not None:
                        pin = group[2]
                        pin_depth = depth
                marker = MARKER.match(line)
                if marker and cell is not None:
                    cell["markers"].add(marker[1])
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and pin is not None and depth == pin_depth + 1:
                key, value = attribute[1], attribute[2].strip()
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
                elif key == "function":
                    cell["functions"][pin] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = pin = None
    if not cells:
        raise Failure("no cells in the Liberty files")
    return cells


def cell_kind(name, cell):
    markers = cell["markers"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if "memory" in markers:
        return "sram"
    if "clock_gating_integrated_cell" in markers:
        return "clock gate"
    if markers & {"ff", "latch", "statetable"}:
        return "register"
    if not inputs and not outputs:
        return "physical"
    if not inputs and len(outputs) == 1:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function == "!" + inputs[0]:
            return "inverter"
    if outputs:
        return "logic"
    raise Failure(f"cell {name} has no output pin in its Liberty view")


# netlist: ports, and the pins of every instance with the nets on them
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
HEAD = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, not one flat module")
    if not re.search(r"^\s*endmodule\b", text, re.M):
        raise Failure(f"{path} has no endmodule, so it is cut off")
    if re.search(r"^\s*assign\b", text, re.M):
        raise Failure(f"{path} has assign statements, which the census does not follow")
    body = text[text.index(";", text.index("module ")) + 1:]

    ports = {}
    for direction, _, high, low, names in PORT.findall(body):
        for name in names.split(","):
            name = plain(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Failure(f"{path} declares no ports")

    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                nets = [plain(bit) for bit in net[1:-1].split(",") if bit.strip()]
            else:
                nets = [plain(net)] if net.strip() else []
            connections[pin] = nets
        instances[plain(name)] = (cell, connections)
    if not instances:
        raise Failure(f"{path} has no instances")
    heads = sum(1 for cell, _ in HEAD.findall(body) if cell not in KEYWORDS)
    if heads != len(instances):
        raise Failure(f"{path} has {heads} instance statements, of which {len(instances)} could be read")
    return ports, instances


class Design:
    def __init__(self, ports, instances, cells):
        self.instances = instances
        self.kinds = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
        if unknown:
            raise Failure(f"cannot classify {' '.join(unknown[:10])}: no Liberty file describes "
                          f"{'it' if len(unknown) == 1 else f'these {len(unknown)} cells'}")
        for name, (cell, connections) in instances.items():
            kind = cell_kind(cell, cells[cell])
            self.kinds[name] = kind
            if kind == "physical":
                continue
            for pin, nets in connections.items():
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{name} ({cell}) has pin {pin}, which its Liberty view lacks")
                for net in nets:
                    if CONSTANT.fullmatch(net):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                        self.drivers[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                    else:
                        raise Failure(f"{name} ({cell}) pin {pin} is {direction}, which the census does not follow")
        self.cells = cells
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
            else:
                raise Failure(f"port {port} is inout")
        self.clock_nets = self.find_clock_nets()

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def single(self, name, direction):
        cell = self.cell(name)
        pins = [pin for pin, way in cell["pins"].items() if way == direction]
        return self.pin_net(name, pins[0])

    # Every net from a clock pin back to its source, through buffers, inverters and clock gates.
    def find_clock_nets(self):
        pending = []
        for name, kind in self.kinds.items():
            if kind in ("register", "clock gate", "sram"):
                for pin in self.cell(name)["clocks"]:
                    net = self.pin_net(name, pin)
                    if net:
                        pending.append(net)
        found = set()
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                continue
            kind = self.kinds[name]
            if kind in ("buffer", "inverter"):
                source = self.single(name, "input")
                if source:
                    pending.append(source)
            elif kind == "clock gate":
                for clock in self.cell(name)["clocks"]:
                    source = self.pin_net(name, clock)
                    if source:
                        pending.append(source)
        return found

    # driver of a net, looking back through data buffers
    def source(self, net):
        buffers = 0
        while True:
            if net is not None and CONSTANT.fullmatch(net):
                return "constant", None, buffers
            if net is None or net not in self.drivers:
                return "undriven", None, buffers
            if net in self.clock_nets:
                return "clock", self.drivers[net], buffers
            name, pin = self.drivers[net]
            if name is None:
                return "port", (None, pin), buffers
            kind = self.kinds[name]
            if kind == "buffer":
                buffers += 1
                net = self.single(name, "input")
                continue
            if kind == "register":
                which = "register QN" if pin == "QN" else "register other output"
                return which, (name, pin), buffers
            if kind == "sram":
                return "SRAM pin", (name, pin), buffers
            if kind == "tie":
                return "constant", (name, pin), buffers
            if kind == "inverter":
                return "inverter", (name, pin), buffers
            return "logic", (name, pin), buffers

    # loads of a net, looking forward through data buffers
    def sinks(self, net):
        found = []
        buffers = 0
        pending = [net]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name is None:
                    found.append(("port", None, pin))
                    continue
                kind = self.kinds[name]
                if kind == "buffer" and net not in self.clock_nets:
                    buffers += 1
                    pending.append(self.single(name, "output"))
                elif kind == "register":
                    if pin in self.cell(name)["clocks"]:
                        found.append(("register other pin", name, pin))
                    elif pin == "D":
                        found.append(("register D", name, pin))
                    elif pin in ("SI", "SE"):
                        found.append((f"register {pin}", name, pin))
                    else:
                        found.append(("register other pin", name, pin))
                elif kind == "clock gate":
                    found.append(("clock gate", name, pin))
                elif kind == "sram":
                    found.append(("SRAM pin", name, pin))
                else:
                    found.append(("logic", name, pin))
        return found, buffers


# one logic cell between the inverter and the D pin of its own register, as in an enable's hold multiplexer
def feeds_own_register(design, sinks, register):
    for kind, name, _ in sinks:
        if kind != "logic":
            continue
        for pin, nets in design.instances[name][1].items():
            if design.cell(name)["pins"].get(pin) != "output":
                continue
            for net in nets:
                if any(sink[1] == register and sink[2] == "D" for sink in design.sinks(net)[0]):
                    return True
    return False


def load_class(sinks):
    classes = sorted({sink[0] for sink in sinks})
    if not classes:
        return "unloaded"
    return classes[0] if len(classes) == 1 else "mixed"


def unit_of(name, depth):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                       for index, (value, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def census(design, label, depth):
    inverters = []
    for name, kind in design.kinds.items():
        if kind != "inverter":
            continue
        source_net = design.single(name, "input")
        driver, origin, back = design.source(source_net)
        output = design.single(name, "output")
        if output in design.clock_nets or source_net in design.clock_nets:
            sinks, forward = [("clock", None, None)], 0
            loads = "clock"
        else:
            sinks, forward = design.sinks(output) if output else ([], 0)
            loads = load_class(sinks)
        owners = [origin[0]] if driver in ("register QN", "register other output", "SRAM pin") else []
        owners += [sink[1] for sink in sinks if sink[1] and design.kinds[sink[1]] in ("register", "sram")]
        unit = unit_of(owners[0], depth) if owners else "-"
        own = driver == "register QN" and feeds_own_register(design, sinks, origin[0])
        inverters.append({"name": name, "cell": design.instances[name][0], "driver": driver, "load": loads,
                          "own": int(own),
                          "unit": unit, "from": f"{origin[0]}/{origin[1]}" if origin and origin[0] else
                          (origin[1] if origin else "-"),
                          "buffers": back + forward, "mix": "+".join(sorted({sink[0] for sink in sinks}))})

    # registers and how their QN is read
    registers = [name for name, kind in design.kinds.items() if kind == "register"]
    qn_use = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name in registers:
        unit = unit_of(name, depth)
        units[unit]["registers"] += 1
        net = design.pin_net(name, "QN")
        if net is None:
            qn_use["no QN connected"] += 1
            continue
        sinks, _ = design.sinks(net)
        functional = [sink for sink in sinks if sink[0] != "register SI"]
        inverting = [sink for sink in functional if sink[1] and design.kinds.get(sink[1]) == "inverter"]
        if not functional:
            key = "read only by a scan input" if sinks else "unread"
        elif len(functional) == 1 and inverting:
            key = "read only through one inverter"
            units[unit]["one inverter"] += 1
        elif inverting:
            key = "read through an inverter and other loads"
        else:
            key = "read without an inverter"
        qn_use[key] += 1

    lines = [f"Inverters of {label}", ""]
    kinds = collections.Counter(design.kinds.values())
    lines.append(f"{len(design.instances)} instances: " + ", ".join(
        f"{kinds[kind]} {kind}" for kind in ["register", "clock gate", "sram", "inverter", "buffer", "tie", "logic",
                                             "physical"]))
    lines.append(f"{len(design.clock_nets)} clock nets, traced back from the clock pins")
    lines.append("")

    # driver x load
    used_loads = [load for load in LOAD_CLASSES + ["clock"] if any(row["load"] == load for row in inverters)]
    cross = collections.Counter((row["driver"], row["load"]) for row in inverters)
    synthesis = collections.Counter(row["driver"] for row in inverters if re.fullmatch(r"_\d+_", row["name"]))
    rows = []
    for driver in DRIVER_CLASSES:
        count = sum(cross[(driver, load)] for load in used_loads)
        rows.append([driver] + [cross[(driver, load)] for load in used_loads] + [count, synthesis[driver]])
    rows.append(["all"] + [sum(cross[(driver, load)] for driver in DRIVER_CLASSES) for load in used_loads]
                + [len(inverters), sum(synthesis.values())])
    lines.append("Inverters by driver (rows) and loads (columns), through data buffers")
    lines.append(table(rows, ["driver"] + used_loads + ["all", "named _N_"]))
    through = sum(1 for row in inverters if row["buffers"])
    lines.append(f"{through} inverters reach their driver or loads through buffers.")
    mixes = collections.Counter(row["mix"] for row in inverters if row["load"] == "mixed")
    if mixes:
        lines.append("Mixed loads: " + ", ".join(f"{mix} {count}" for mix, count in mixes.most_common()))
    lines.append("")

    # per unit, inverters behind a QN
    rows = []
    for unit in sorted(units):
        behind = [row for row in inverters if row["driver"] == "register QN" and row["unit"] == unit]
        loads = collections.Counter(row["load"] for row in behind)
        rows.append([unit, units[unit]["registers"], len(behind), loads["register D"], loads["logic"],
                     len(behind) - loads["register D"] - loads["logic"], sum(row["own"] for row in behind),
                     units[unit]["one inverter"]])
    rows.append(["all"] + [sum(row[index] for row in rows) for index in range(1, 8)])
    lines.append("Inverters behind a register QN, by the unit of the register")
    lines.append(table(rows, ["unit", "registers", "QN inverters", "to D only", "to logic only", "other loads",
                              "own hold mux", "QN only via one inverter"]))
    lines.append("'own hold mux' counts the inverters that feed, through one logic cell, the D pin of the register")
    lines.append("behind which they sit, as the hold multiplexer of an enabled register does.")
    lines.append("")

    lines.append(f"Registers by how their QN is read (scan inputs left out): {len(registers)} registers")
    lines.append(table([[key, count] for key, count in qn_use.most_common()], ["QN", "registers"]))
    lines.append("")

    families = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", row["cell"]) for row in inverters)
    lines.append("Inverter cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(families.items())))
    buffers = [name for name, kind in design.kinds.items() if kind == "buffer"]
    on_clock = sum(1 for name in buffers if design.single(name, "output") in design.clock_nets)
    named_hold = sum(1 for name in buffers if name.startswith("hold"))
    lines.append(f"Buffers: {len(buffers)}, {on_clock} of them on clock nets and {named_hold} named hold*.")
    return inverters, registers, qn_use, "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--label", default=None)
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--report")
    parser.add_argument("--table")
    options = parser.parse_args()
    label = options.label or os.path.basename(options.netlist)

    try:
        if not os.path.isfile(options.netlist):
            raise Failure(f"no such netlist '{options.netlist}'")
        cells = read_liberty(options.liberty)
        ports, instances = read_netlist(options.netlist)
        design = Design(ports, instances, cells)
        inverters, registers, qn_use, report = census(design, label, options.depth)
    except Failure as failure:
        print(f"census_inverters {label}: FAIL {failure}")
        sys.exit(1)

    print(report)
    if options.report:
        with open(options.report, "w") as output:
            output.write(report + "\n")
    if options.table:
        with open(options.table, "w") as output:
            output.write("instance\tcell\tdriver\tfrom\tload\tloads\tunit\tbuffers\town_hold_mux\n")
            for row in sorted(inverters, key=lambda row: row["name"]):
                output.write("\t".join(str(row[key]) for key in
                                       ["name", "cell", "driver", "from", "load", "mix", "unit", "buffers",
                                        "own"]) + "\n")
    polarity = sum(1 for row in inverters if row["driver"] == "register QN")
    pipeline = sum(1 for row in inverters if row["driver"] == "register QN" and row["load"] == "register D")
    print(f"census_inverters {label}: {len(inverters)} inverters, {polarity} behind a register QN "
          f"({pipeline} of them feed only register D pins); {qn_use['read only through one inverter']} "
          f"of {len(registers)} registers read their QN only through one inverter")


if __name__ == "__main__":
    main()
