#!/usr/bin/env python3
import argparse
import bisect
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

KINDS = ["clock tree", "clock gates", "registers", "logic"]

# Named cells take the unit of their hierarchy. The count bank's BIST collar
# sits inside it, so collars count with their bank.
UNITS = [
    (r"u_core\.u_tag_rx\.", "tag receiver"),
    (r"u_core\.u_dpll\.", "DPLL"),
    (r"u_core\.u_resampler\.", "resampler"),
    (r"u_core\.u_occupancy\.", "occupancy"),
    (r"u_core\.u_pattern_hist\.", "pattern bank"),
    (r"u_core\.u_g2_history\.", "g2 history"),
    (r"u_core\.g_bank\[(\d+)\]\.u_g2_scanner\.", "scanner {}"),
    (r"u_core\.g_bank\[(\d+)\]\.u_count_bank\.", "bank {}"),
    (r"u_core\.u_regs\.", "registers"),
    (r"u_core\.u_spi_slave\.", "SPI"),
    (r"u_core\.u_mbist_ctrl\.", "BIST"),
    (r"u_core\.u_clock_reset\.", "clock and reset"),
    (r"u_pad_", "pads"),
]
UNIT_PATTERNS = [(re.compile(pattern), unit) for pattern, unit in UNITS]
NAMED = re.compile(r"u_")
TRUNK = "clock trunk"
UNATTRIBUTED = "unattributed"

# Cells with no function: placed in the layout but left out of the netlist.
PHYSICAL = re.compile(r"sg13g2_(fill_|decap_|antenna|Filler|Corner)|bondpad_|tap")

# A clock mux passes its clock on the data inputs; the select is static.
SELECT_PINS = {"S", "S0", "S1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.])
""", re.S | re.X)


class Fault(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    cells = {}
    group = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";{}]*?)\"?\s*;")
    item = re.compile(r"\}|" + group.pattern + "|" + attribute.pattern, re.S)
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        for match in item.finditer(text):
            if match.group(0) == "}":
                if not stack:
                    raise Fault(f"{path}: unbalanced braces near offset {match.start()}")
                stack.pop()
                continue
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                path_kinds = [entry[0] for entry in stack]
                if kind == "cell" and path_kinds == ["library", "cell"]:
                    cells[name] = {"pins": {}, "clocks": set(), "sequential": False,
                                   "gate": False, "memory": False, "pad": False}
                elif len(stack) >= 2 and stack[1][0] == "cell" and path_kinds[0] == "library":
                    cell = cells[stack[1][1]]
                    if len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell["sequential"] = True
                    elif len(stack) == 3 and kind == "memory":
                        cell["memory"] = True
                    elif len(stack) == 3 and kind in ("pin", "bus"):
                        cell["pins"].setdefault(name, None)
                continue
            key, value = match.group(3), match.group(4).strip()
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            if len(stack) == 2:
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif key == "pad_cell" and value == "true":
                    cell["pad"] = True
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
    return cells


def kind_of(cell_name, cells):
    if PHYSICAL.match(cell_name):
        return "physical"
    cell = cells.get(cell_name)
    if cell is None:
        raise Fault(f"unknown cell kind {cell_name}: not in the Liberty files and not a filler, antenna or tap cell")
    if cell["memory"]:
        return "macro"
    if cell["pad"]:
        return "pad"
    if cell["gate"]:
        return "clock gates"
    if cell["sequential"]:
        return "registers"
    if any(direction == "output" for direction in cell["pins"].values()):
        return "logic"
    raise Fault(f"unknown cell kind {cell_name}: no output, no state and not a filler")


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.lines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if match is None:
                self.fail(position, f"can't read '{self.text[position:position + 20].splitlines()[0]}'")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(0)
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.tokens.append((kind, value, position))
            position = match.end()
        self.index = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.parse()

    def fail(self, position, text):
        line = bisect.bisect_left(self.lines, position) + 1
        raise Fault(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value) or token[0] == "end":
            wanted = value or kind or "more"
            self.fail(token[2], f"can't parse netlist statement: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            token = self.take("name", "module")
            modules += 1
            if modules > 1:
                self.fail(token[2], "a second module: only a flat netlist can be read")
            self.take("name")
            self.take("symbol", "(")
            while self.peek()[1] != ")":
                self.take("name")
                if self.peek()[1] == ",":
                    self.take()
            self.take("symbol", ")")
            self.take("symbol", ";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("name", "endmodule")

    def statement(self):
        kind, word, position = self.take("name")
        if word in ("input", "output", "inout", "wire"):
            width = None
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take("number")[1])
                self.take("symbol", ":")
                low = int(self.take("number")[1])
                self.take("symbol", "]")
                width = (high, low)
            while True:
                name = self.take("name")[1]
                if width:
                    self.vectors[name] = width
                if word != "wire":
                    self.ports[name] = word
                if self.peek()[1] != ",":
                    break
                self.take()
            self.take("symbol", ";")
            return
        if word in ("assign", "module", "endmodule", "reg", "supply0", "supply1", "tri"):
            self.fail(position, f"can't parse netlist statement '{word}'")
        name_token = self.take("name")
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameters on an instance")
        instance = name_token[1]
        if instance in self.instances:
            self.fail(name_token[2], f"instance {instance} appears twice")
        self.take("symbol", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            pins[pin] = self.expression()
            self.take("symbol", ")")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(self.peek()[2], f"can't parse the pins of {instance}")
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.instances[instance] = (word, pins)

    def expression(self):
        token = self.peek()
        if token[1] == ")":
            return []
        if token[1] == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take()
            self.take("symbol", "}")
            return nets
        if token[0] == "constant":
            self.take()
            return [None]
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take("number")[1]
            self.take("symbol", "]")
            return [f"{name}[{bit}]"]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


# POWER TABLE
def read_instances(path):
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise Fault(f"{path}: header {header}, expected {wanted}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(wanted):
                raise Fault(f"{path}:{number}: {len(row)} fields, expected {len(wanted)}")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: can't read the power figures {row[2:]}")
            if not all(math.isfinite(value) for value in values):
                raise Fault(f"{path}:{number}: power figure not finite {row[2:]}")
            if row[0] in rows:
                raise Fault(f"{path}:{number}: instance {row[0]} listed twice")
            rows[row[0]] = (row[1], values)
    if not rows:
        raise Fault(f"{path} lists no instances")
    return rows


# CONNECTIVITY
class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = netlist.instances
        self.ports = netlist.ports
        self.kinds = {}
        self.drivers = collections.defaultdict(list)
        self.readers = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.output_pins = collections.defaultdict(list)
        for name, (cell_name, pins) in self.instances.items():
            self.kinds[name] = kind_of(cell_name, cells)
            if self.kinds[name] == "physical":
                continue
            directions = cells[cell_name]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise Fault(f"pin {pin} of {name} is not a pin of {cell_name}")
                direction = directions[pin]
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                        self.outputs[name].append(net)
                        self.output_pins[name].append(pin)
                    elif direction == "input":
                        self.readers[net].append((name, pin))
                        self.inputs[name].append((pin, net))
                    elif direction != "inout":
                        raise Fault(f"pin {pin} of {cell_name} has direction {direction}")

    def unit_by_name(self, name):
        if not NAMED.match(name):
            return None
        for pattern, unit in UNIT_PATTERNS:
            match = pattern.match(name)
            if match:
                return unit.format(*match.groups())
        return UNATTRIBUTED

    def clock_pins(self, name):
        return self.cells[self.instances[name][0]]["clocks"]

    # Clock nets are found from the clock pins of registers, gates and macros
    # back through buffers, inverters and mux data inputs. The walk stops at
    # a gate's output, a pad or a register.
    def find_clock_tree(self):
        tree = set()
        pending = [net for name, pairs in self.inputs.items() for pin, net in pairs
                   if pin in self.clock_pins(name)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in self.drivers.get(net, []):
                if self.kinds[driver] != "logic":
                    continue
                tree.add(driver)
                pending.extend(net for pin, net in self.inputs[driver] if pin not in SELECT_PINS)
        return tree

    def clock_sink_units(self, net, tree, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        units = set()
        for reader, pin in self.readers.get(net, []):
            kind = self.kinds[reader]
            if reader in tree:
                for output in self.outputs[reader]:
                    units |= self.clock_sink_units(output, tree, memo)
            elif kind == "clock gates" and pin in self.clock_pins(reader):
                for output in self.outputs[reader]:
                    units |= self.clock_sink_units(output, tree, memo)
            elif kind in ("registers", "macro") and pin in self.clock_pins(reader):
                units.add(self.unit_by_name(reader) or UNATTRIBUTED)
        memo[net] = frozenset(units)
        return memo[net]

    # The clock source of a net is the gate, mux or pad that drives it
    # through unnamed tree buffers and inverters.
    def clock_source(self, net, tree, memo):
        if net in memo:
            return memo[net]
        memo[net] = "loop"
        if not self.drivers.get(net):
            memo[net] = f"port {net}" if net.split("[")[0] in self.ports else f"undriven net {net}"
            return memo[net]
        sources = set()
        for driver, _ in self.drivers[net]:
            if driver in tree and not NAMED.match(driver):
                sources |= {self.clock_source(input_net, tree, memo)
                            for pin, input_net in self.inputs[driver] if pin not in SELECT_PINS}
            else:
                sources.add(driver)
        memo[net] = sources.pop() if len(sources) == 1 else "several sources"
        return memo[net]

    # Nearest storage reached forward through logic, as (depth, sinks).
    def sinks_ahead(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = (math.inf, frozenset())
        depth, sinks = math.inf, set()
        for reader, _ in self.readers.get(net, []):
            kind = self.kinds[reader]
            if kind in ("registers", "clock gates", "macro"):
                found = (1, {reader})
            elif kind == "logic":
                found = (math.inf, set())
                for output in self.outputs[reader]:
                    ahead = self.sinks_ahead(output, memo)
                    if ahead[0] + 1 < found[0]:
                        found = (ahead[0] + 1, set(ahead[1]))
                    elif ahead[0] + 1 == found[0]:
                        found[1].update(ahead[1])
            else:
                continue
            if found[0] < depth:
                depth, sinks = found[0], set(found[1])
            elif found[0] == depth:
                sinks |= found[1]
        memo[net] = (depth, frozenset(sinks))
        return memo[net]

    def sources_behind(self, name, memo):
        if name in memo:
            return memo[name]
        memo[name] = (math.inf, frozenset())
        depth, sources = math.inf, set()
        for _, net in self.inputs[name]:
            for driver, _ in self.drivers.get(net, []):
                kind = self.kinds[driver]
                if kind in ("registers", "clock gates", "macro"):
                    found = (1, {driver})
                elif kind == "logic":
                    behind = self.sources_behind(driver, memo)
                    found = (behind[0] + 1, behind[1])
                else:
                    continue
                if found[0] < depth:
                    depth, sources = found[0], set(found[1])
                elif found[0] == depth:
                    sources |= found[1]
        memo[name] = (depth, frozenset(sources))
        return memo[name]

    def vote(self, storage):
        counts = collections.Counter(self.unit_by_name(name) or UNATTRIBUTED for name in storage)
        ranked = counts.most_common(2)
        if not ranked:
            return None, "none"
        if len(ranked) == 1:
            return ranked[0][0], "one unit"
        if ranked[0][1] > ranked[1][1]:
            return ranked[0][0], "majority"
        return UNATTRIBUTED, "tie"

    def attribute(self):
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 50000))
        tree = self.find_clock_tree()
        clock_memo, source_memo, ahead_memo, behind_memo = {}, {}, {}, {}
        units, kinds, how, sources = {}, {}, {}, {}
        for name, kind in self.kinds.items():
            if kind == "logic" and name in tree:
                kind = "clock tree"
            kinds[name] = kind
            if kind == "clock tree" and NAMED.match(name):
                sources[name] = name
            elif kind == "clock tree":
                sources[name] = self.clock_source(self.outputs[name][0], tree, source_memo)
            elif kind in ("registers", "clock gates", "macro"):
                clock_nets = [net for pin, net in self.inputs[name] if pin in self.clock_pins(name)]
                if clock_nets:
                    sources[name] = self.clock_source(clock_nets[0], tree, source_memo)
            unit = self.unit_by_name(name)
            if unit is not None:
                units[name], how[name] = unit, "name"
                continue
            if kind == "clock tree":
                reached = set()
                for output in self.outputs[name]:
                    reached |= self.clock_sink_units(output, tree, clock_memo)
                if len(reached) == 1:
                    units[name], how[name] = reached.pop(), "clock sinks"
                elif reached:
                    units[name], how[name] = TRUNK, "clock sinks"
                else:
                    units[name], how[name] = UNATTRIBUTED, "clock tree without sinks"
                continue
            depth, storage = math.inf, set()
            for output in self.outputs[name]:
                ahead = self.sinks_ahead(output, ahead_memo)
                if ahead[0] < depth:
                    depth, storage = ahead[0], set(ahead[1])
                elif ahead[0] == depth:
                    storage |= ahead[1]
            unit, decision = self.vote(storage)
            if unit is not None:
                units[name], how[name] = unit, f"registers ahead, {decision}"
                continue
            unit, decision = self.vote(self.sources_behind(name, behind_memo)[1])
            if unit is not None:
                units[name], how[name] = unit, f"registers behind, {decision}"
            else:
                units[name], how[name] = UNATTRIBUTED, "no register ahead or behind"
        return units, kinds, how, sources


# ACTIVITY
class Activity:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.rates = {}
        pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
        path = self.folder / "activity.tcl"
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                if not line.startswith('set "::so::activity('):
                    continue
                match = pattern.match(line.rstrip("\n"))
                if not match:
                    raise Fault(f"{path}:{number}: can't read '{line.strip()[:60]}'")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                self.rates[name] = (float(match.group(2)), float(match.group(3)))
        window = {}
        log = self.folder / "run.log"
        for line in log.read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in ("load_start_ns", "load_end_ns"):
                window[fields[1]] = float(fields[2])
        if len(window) != 2:
            raise Fault(f"{log} gives no load_start_ns and load_end_ns")
        self.start_ns, self.end_ns = window["load_start_ns"], window["load_end_ns"]
        self.seconds = (self.end_ns - self.start_ns) * 1e-9
        self.cycles = self.toggles("core_clk") / 2

    def get(self, name):
        if name not in self.rates:
            raise Fault(f"{self.folder}/activity.tcl has no activity for {name}")
        return self.rates[name]

    def toggles(self, name):
        return self.get(name)[0] * self.seconds

    # The pin changes only at clock edges, so its time high counts cycles.
    def cycles_high(self, name):
        return self.get(name)[1] * self.cycles


def macro_enables(design, activity, power):
    lines = [f"Macro enables from {activity.folder}/activity.tcl over {activity.start_ns:.0f} to "
             f"{activity.end_ns:.0f} ns, {activity.cycles:.0f} core_clk cycles",
             f"  {'macro':<14}{'A_MEN cycles':>14}{'B_MEN cycles':>14}{'A_MEN':>8}{'B_MEN':>8}"
             f"{'A_CLK pulses':>14}{'B_CLK pulses':>14}{'macro mW':>10}"]
    macros = sorted((name for name, kind in design.kinds.items() if kind == "macro"), key=design.unit_by_name)
    for name in macros:
        enabled = [activity.cycles_high(f"{name}.{pin}") for pin in ("A_MEN", "B_MEN")]
        pulses = [activity.toggles(f"{name}.{pin}") / 2 for pin in ("A_CLK", "B_CLK")]
        lines.append(f"  {design.unit_by_name(name):<14}{enabled[0]:>14.0f}{enabled[1]:>14.0f}"
                     f"{100 * enabled[0] / activity.cycles:>7.1f}%{100 * enabled[1] / activity.cycles:>7.1f}%"
                     f"{pulses[0]:>14.0f}{pulses[1]:>14.0f}{1e3 * sum(power[name][1][:3]):>10.3f}")
    lines.append("  Enable cycles are the pin's time high over one core_clk period, and clock pulses are")
    lines.append("  half its transitions.")
    return lines


# REPORT
def unit_order(units):
    fixed = ["tag receiver", "DPLL", "resampler", "occupancy", "pattern bank", "g2 history"]
    scanners = sorted((unit for unit in units if unit.startswith("scanner ")), key=lambda unit: int(unit.split()[1]))
    banks = sorted((unit for unit in units if unit.startswith("bank ")), key=lambda unit: int(unit.split()[1]))
    tail = ["registers", "SPI", "BIST", "clock and reset", TRUNK, "pads", UNATTRIBUTED]
    known = set(fixed) | set(scanners) | set(banks) | set(tail)
    extra = sorted(unit for unit in units if unit not in known)
    return fixed, scanners, banks, tail + extra


def print_grid(grid, counts, cells_total):
    present = {unit for (unit, kind), number in counts.items() if number}
    fixed, scanners, banks, tail = [[unit for unit in group if unit in present]
                                    for group in unit_order(present)]
    groups = [(unit, [unit]) for unit in fixed + scanners]
    if scanners:
        groups.append(("scanners, all", scanners))
    groups += [(unit, [unit]) for unit in banks]
    if banks:
        groups.append(("banks, all", banks))
    groups += [(unit, [unit]) for unit in tail]
    groups.append(("standard cells", sorted(present)))
    width = 16
    heading = f"{'unit':<{width}}" + "".join(f"{kind:>12}" for kind in KINDS) + f"{'total':>10}"

    print("Standard cells (mW)")
    print(heading + f"{'share':>8}{'cells':>7}")
    for label, members in groups:
        values = [sum(grid[unit, kind] for unit in members) for kind in KINDS]
        number = sum(counts[unit, kind] for unit in members for kind in KINDS)
        print(f"{label:<{width}}" + "".join(f"{1e3 * value:>12.3f}" for value in values)
              + f"{1e3 * sum(values):>10.3f}{100 * sum(values) / cells_total:>7.1f}%{number:>7}")
    print()
    print("Standard cells (% of the standard-cell total)")
    print(heading)
    for label, members in groups:
        values = [sum(grid[unit, kind] for unit in members) for kind in KINDS]
        print(f"{label:<{width}}" + "".join(f"{100 * value / cells_total:>11.1f}%" for value in values)
              + f"{100 * sum(values) / cells_total:>9.1f}%")
    print()


def short(name):
    return name.removeprefix("u_core.").removesuffix(".u_cell")


def print_clock_sources(design, power, kinds, units, sources, activity, cells_total):
    rows = collections.defaultdict(lambda: {"tree": [0, 0.0], "gates": 0, "registers": [0, 0.0],
                                            "macros": 0.0, "units": collections.Counter()})
    for name, source in sources.items():
        watts = sum(power[name][1][:3])
        if kinds[name] == "clock tree" and name != source:
            rows[source]["tree"][0] += 1
            rows[source]["tree"][1] += watts
        elif kinds[name] == "clock gates":
            rows[source]["gates"] += 1
        elif kinds[name] == "registers":
            rows[source]["registers"][0] += 1
            rows[source]["registers"][1] += watts
            rows[source]["units"][units[name]] += 1
        elif kinds[name] == "macro":
            rows[source]["macros"] += watts
    for source in rows:
        rows[source]["own"] = sum(power[source][1][:3]) if source in power else 0.0
        row = rows[source]
        row["total"] = row["own"] + row["tree"][1] + row["registers"][1]

    print("Clock sources: each gate, mux or pad with the tree buffers, gates, registers and macros")
    print("that it clocks directly (mW; pulses per core_clk cycle from the activity)")
    print(f"  {'source':<44}{'pulses':>8}{'own':>7}{'tree':>6}{'mW':>7}{'gates':>6}"
          f"{'regs':>6}{'mW':>7}{'macros':>8}{'cells mW':>9}  registers of")
    shown = sorted(rows, key=lambda source: -rows[source]["total"])
    floor = 0.001 * cells_total
    rest = [source for source in shown if rows[source]["total"] < floor]
    for source in shown:
        row = rows[source]
        if row["total"] < floor:
            continue
        pulses = ""
        if activity and source in design.output_pins:
            pulses = f"{100 * activity.toggles(f'{source}.{design.output_pins[source][0]}') / 2 / activity.cycles:>7.1f}%"
        owners = ", ".join(unit for unit, _ in row["units"].most_common(3))
        print(f"  {short(source):<44}{pulses:>8}{1e3 * row['own']:>7.3f}{row['tree'][0]:>6}{1e3 * row['tree'][1]:>7.3f}"
              f"{row['gates']:>6}{row['registers'][0]:>6}{1e3 * row['registers'][1]:>7.3f}{1e3 * row['macros']:>8.3f}"
              f"{1e3 * row['total']:>9.3f}  {owners}")
    print(f"  {len(rest)} more sources under {1e3 * floor:.3f} mW each, "
          f"{1e3 * sum(rows[source]['total'] for source in rest):.3f} mW in all")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--report", help="the power run's report.json, to hold the table to its total")
    parser.add_argument("--activity", help="the power run's activity folder, for clock pulses and macro enables")
    parser.add_argument("--tolerance", type=float, default=0.001)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist)
        power = read_instances(arguments.instances)
        design = Design(netlist, cells)
        for name, (cell_name, _) in power.items():
            if name in design.instances:
                if design.instances[name][0] != cell_name:
                    raise Fault(f"{name} is {cell_name} in {arguments.instances} "
                                f"and {design.instances[name][0]} in the netlist")
            elif kind_of(cell_name, cells) != "physical":
                raise Fault(f"instance {name} ({cell_name}) of {arguments.instances} is not in the netlist")
        missing = [name for name in design.instances if name not in power]
        if missing:
            raise Fault(f"{len(missing)} netlist instances have no power figure, for example {missing[0]}")
        units, kinds, how, sources = design.attribute()
        activity = Activity(arguments.activity) if arguments.activity else None
        enables = macro_enables(design, activity, power) if activity else []
    except (Fault, OSError) as error:
        print(f"FAIL power-breakdown {arguments.workload}: {error}")
        return 1

    # SUMS
    grid = collections.defaultdict(float)
    apart = collections.defaultdict(float)
    counts = collections.Counter()
    methods = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell_name, values) in power.items():
        watts = sum(values[:3])
        kind = kinds.get(name) or kind_of(cell_name, cells)
        if kind in ("macro", "pad", "physical"):
            apart[kind] += watts
            if kind == "macro":
                apart[units[name]] += watts
            continue
        grid[units[name], kind] += watts
        counts[units[name], kind] += 1
        methods[how[name]][0] += 1
        methods[how[name]][1] += watts
    cells_total = sum(grid.values())
    table_total = cells_total + apart["macro"] + apart["pad"] + apart["physical"]
    listed_total = sum(values[3] for _, values in power.values())
    if cells_total <= 0:
        print(f"FAIL power-breakdown {arguments.workload}: no standard-cell power in {arguments.instances}")
        return 1

    # TABLES
    print(f"Standard-cell power of {arguments.workload} by unit and kind, from {arguments.instances}")
    print(f"on the netlist {arguments.netlist}")
    print()
    print_grid(grid, counts, cells_total)

    print("Kept out of the standard-cell total (mW)")
    for unit in unit_order(apart)[0] + unit_order(apart)[2]:
        if unit in apart:
            print(f"  {'macro of ' + unit:<31}{1e3 * apart[unit]:>10.3f}")
    print(f"  {'macros':<31}{1e3 * apart['macro']:>10.3f}")
    print(f"  {'pads':<31}{1e3 * apart['pad']:>10.3f}")
    print(f"  {'fillers, antenna, corners':<31}{1e3 * apart['physical']:>10.6f}")
    print()

    print_clock_sources(design, power, kinds, units, sources, activity, cells_total)

    print("How each standard cell got its unit")
    for method, (number, watts) in sorted(methods.items(), key=lambda item: -item[1][1]):
        print(f"  {method:<36}{number:>7} cells{1e3 * watts:>10.3f} mW")
    print("Register internal power is mostly the power of their clock pins, drawn at every clock")
    print("edge whether or not the data changes. A register with its clock stopped still draws")
    print("internal power when its D input toggles.")
    print()

    if enables:
        print("\n".join(enables))
        print()

    # CHECK
    difference = abs(table_total - listed_total) / listed_total if listed_total else math.inf
    print(f"Table sum {1e3 * table_total:.4f} mW (standard cells {1e3 * cells_total:.4f}, macros "
          f"{1e3 * apart['macro']:.4f}, pads {1e3 * apart['pad']:.4f}, other {1e3 * apart['physical']:.6f})")
    print(f"Total of {arguments.instances}: {1e3 * listed_total:.4f} mW, difference {100 * difference:.4f}%")
    failures = []
    if difference > arguments.tolerance:
        failures.append(f"table sum {1e3 * table_total:.4f} mW and instance total {1e3 * listed_total:.4f} mW "
                        f"differ by {100 * difference:.3f}%, over {100 * arguments.tolerance:.1f}%")
    if arguments.report:
        try:
            reported = float(json.loads(Path(arguments.report).read_text())["figures"]["power_mw"]) / 1e3
        except (OSError, KeyError, TypeError, ValueError) as error:
            failures.append(f"can't read power_mw from {arguments.report}: {error}")
        else:
            gap = abs(reported - listed_total) / reported
            print(f"Total in {arguments.report}: {1e3 * reported:.4f} mW, difference {100 * gap:.4f}%")
            if gap > arguments.tolerance:
                failures.append(f"instance total {1e3 * listed_total:.4f} mW and reported "
                                f"{1e3 * reported:.4f} mW differ by {100 * gap:.3f}%")
    for failure in failures:
        print(f"FAIL power-breakdown {arguments.workload}: {failure}")
    if failures:
        return 1
    print(f"PASS power-breakdown {arguments.workload}: standard cells {1e3 * cells_total:.3f} mW "
          f"of {1e3 * listed_total:.3f} mW, table within {100 * arguments.tolerance:.1f}% of the instance total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
