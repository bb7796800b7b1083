#!/usr/bin/env python3
"""Finds the registers whose input cones differ between two synthesized
netlists of the chip, and writes the new netlist's cones of those registers
as a list of cells and connections for the ECO stage."""
import argparse
import fnmatch
import hashlib
import random
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Cells whose outputs bound a cone: registers, clock gates, latches, macros,
# pads and ties. Buffers are looked through, since repair adds and removes
# them freely.
BOUNDARY = re.compile(r"^(sg13g2_(s?dfr|dll|dlh|s?lgcp|tie|IOPad|Corner|Filler)|RM_IHPSG13|bondpad)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT", "pad"}


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin.startswith("A_DOUT") or pin.startswith("B_DOUT")
    if master.startswith("sg13g2_IOPad"):
        return pin == "p2c"
    return pin in OUTPUT_PINS


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: name_of(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[name_of(name)] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
    return cells, drivers


# Inputs that a cell's function treats alike are compared as a set, since
# synthesis swaps them freely: the plain inputs of AND, OR and XOR gates, the
# inputs of one AND or OR term of a compound gate, and terms of equal form.
def canonical(master, inputs):
    if "mux" in master:
        return ",".join(f"{pin}={signature}" for pin, signature in inputs)
    fixed = []
    groups = {}
    for pin, signature in inputs:
        if re.fullmatch(r"[A-D]\d", pin):
            groups.setdefault(pin[0], []).append(signature)
        elif re.fullmatch(r"[A-D]", pin):
            groups.setdefault("plain", []).append(signature)
        else:
            fixed.append(f"{pin}={signature}")
    terms = sorted("(" + ",".join(sorted(group)) + ")" for group in groups.values())
    return ",".join(fixed + terms)


class Cones:
    def __init__(self, cells, drivers):
        self.cells = cells
        self.drivers = drivers
        self.memo = {}

    def source(self, net):
        """The net's driver with buffers looked through."""
        while net in self.drivers:
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if not BUFFER.match(master):
                return name, pin
            net = pins["A"]
        return None

    def leaves(self, net):
        """Names of the boundary cells that the net's cone reads."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.source(current)
            if driver is None:
                continue
            name, pin = driver
            master, pins = self.cells[name]
            if BOUNDARY.match(master):
                found.add(name)
                continue
            pending.extend(n for p, n in pins.items() if not is_output(master, p))
        return found

    def leaf_pins(self, net):
        """The cone's leaves as (cell, pin) of boundary cells, or port names."""
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.source(current)
            if driver is None:
                found.add(("port", current))
                continue
            name, pin = driver
            master, pins = self.cells[name]
            if BOUNDARY.match(master):
                found.add((name, pin))
                continue
            pending.extend(n for p, n in pins.items() if not is_output(master, p))
        return found

    def evaluate(self, net, leaf_values, functions, mask):
        """The net's value for the given leaf values, one pattern a bit."""
        values = {}
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            driver = self.source(current)
            if driver is None:
                values[current] = leaf_values[("port", current)]
                pending.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            if master == "sg13g2_tiehi":
                values[current] = mask
            elif master == "sg13g2_tielo":
                values[current] = 0
            elif BOUNDARY.match(master):
                values[current] = leaf_values[(name, pin)]
            else:
                inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    pending.extend(missing)
                    continue
                known = {p: values[n] for p, n in inputs.items()}
                values[current] = eval(functions[(master, pin)], {"v": known, "mask": mask}) & mask
            pending.pop()
        return values[net]

    def signature(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            driver = self.source(current)
            if driver is None:
                self.memo[current] = "port:" + current
                pending.pop()
                continue
            name, pin = driver
            master, pins = self.cells[name]
            if BOUNDARY.match(master):
                tag = master if master.startswith("sg13g2_tie") else name
                self.memo[current] = f"boundary:{tag}:{pin}"
                pending.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if not is_output(master, p)]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                pending.extend(missing)
                continue
            text = master + ":" + pin + "(" + canonical(master, [(p, self.memo[n]) for p, n in inputs]) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            pending.pop()
        return self.memo[net]


def read_functions(path):
    """Output functions of the library's cells, as Python expressions on
    integers that hold one pattern a bit."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1)
            text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
            text = text.replace("*", "&").replace("+", "|").replace("!", "~")
            FUNCTION_TEXT[(cell, pin)] = match.group(1)
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


FUNCTION_TEXT = {}


def smt_expression(text, inputs):
    """A Liberty function as an SMT-LIB term, with the inputs' terms given."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()|&]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            return f"(not {operand()})"
        if token == "(":
            term = either()
            take()
            return term
        return inputs[token]

    def exclusive():
        term = operand()
        while peek() == "^":
            take()
            term = f"(xor {term} {operand()})"
        return term

    def both():
        term = exclusive()
        while peek() in ("*", "&"):
            take()
            term = f"(and {term} {exclusive()})"
        return term

    def either():
        term = both()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {both()})"
        return term

    return either()


WIDTH = 4096
DENSITIES = [(1, 2), (1, 16), (15, 16), (1, 64), (63, 64)]


def leaf_value(key, batch):
    """The same random pattern for the same leaf in both netlists."""
    generator = random.Random(f"{key}/{batch}")
    ones, total = DENSITIES[batch]
    if (ones, total) == (1, 2):
        return generator.getrandbits(WIDTH)
    steps = total.bit_length() - 1
    value = (1 << WIDTH) - 1
    for _ in range(steps):
        value &= generator.getrandbits(WIDTH)
    return value if ones == 1 else value ^ ((1 << WIDTH) - 1)


def simulate(cells, drivers, functions):
    """Values of every net, one dictionary for each density."""
    order = []
    state = {}
    for name in cells:
        if state.get(name):
            continue
        pending = [(name, False)]
        while pending:
            current, done = pending.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current):
                continue
            master, pins = cells[current]
            if BOUNDARY.match(master):
                state[current] = 2
                continue
            state[current] = 1
            pending.append((current, True))
            for pin, net in pins.items():
                if is_output(master, pin) or net not in drivers:
                    continue
                source = drivers[net][0]
                if not state.get(source):
                    pending.append((source, False))
    mask = (1 << WIDTH) - 1
    results = []
    for batch in range(len(DENSITIES)):
        values = {}
        for net, (name, pin) in drivers.items():
            master = cells[name][0]
            if master == "sg13g2_tiehi":
                values[net] = mask
            elif master == "sg13g2_tielo":
                values[net] = 0
            elif BOUNDARY.match(master):
                values[net] = leaf_value(f"{name}:{pin}", batch)
        for name in order:
            master, pins = cells[name]
            inputs = {}
            for pin, net in pins.items():
                if not is_output(master, pin):
                    if net not in values:
                        values[net] = leaf_value(f"port:{net}", batch)
                    inputs[pin] = values[net]
            for pin, net in pins.items():
                if is_output(master, pin):
                    values[net] = eval(functions[(master, pin)], {"v": inputs, "mask": mask}) & mask
        results.append(values)
    return results


# A net of the database is taken for a net of the revised netlist only where
# both read the same few leaves and agree on every combination of them, since
# two syntheses may fill the RTL's don't-care cases differently.
EXHAUSTIVE_LEAVES = 14


def smt_cone(cones, net, prefix, leaf_symbols, lines):
    """Definitions of the cone's nets; returns the net's term."""
    names = {}
    pending = [net]
    while pending:
        current = pending[-1]
        if current in names:
            pending.pop()
            continue
        driver = cones.source(current)
        if driver is None:
            names[current] = leaf_symbols[("port", current)]
            pending.pop()
            continue
        name, pin = driver
        master, pins = cones.cells[name]
        if master == "sg13g2_tiehi":
            names[current] = "true"
        elif master == "sg13g2_tielo":
            names[current] = "false"
        elif BOUNDARY.match(master):
            names[current] = leaf_symbols[(name, pin)]
        else:
            inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
            missing = [n for n in inputs.values() if n not in names]
            if missing:
                pending.extend(missing)
                continue
            symbol = f"{prefix}{len(names)}"
            term = smt_expression(FUNCTION_TEXT[(master, pin)], {p: names[n] for p, n in inputs.items()})
            lines.append(f"(define-fun {symbol} () Bool {term})")
            names[current] = symbol
        pending.pop()
    return names[net]


def same_function(new, new_net, old, old_net, functions):
    leaves = new.leaf_pins(new_net)
    if leaves != old.leaf_pins(old_net):
        return False
    if len(leaves) > EXHAUSTIVE_LEAVES:
        # Wider cones go to the SMT solver as a miter.
        leaf_symbols = {leaf: f"leaf{index}" for index, leaf in enumerate(sorted(leaves))}
        lines = [f"(declare-const {symbol} Bool)" for symbol in leaf_symbols.values()]
        new_term = smt_cone(new, new_net, "new", leaf_symbols, lines)
        old_term = smt_cone(old, old_net, "old", leaf_symbols, lines)
        lines.append(f"(assert (distinct {new_term} {old_term}))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(lines), capture_output=True, text=True)
        return result.stdout.strip() == "unsat"
    count = 1 << len(leaves)
    mask = (1 << count) - 1
    leaf_values = {}
    for index, leaf in enumerate(sorted(leaves)):
        value = 0
        for pattern in range(count):
            if pattern >> index & 1:
                value |= 1 << pattern
        leaf_values[leaf] = value
    return new.evaluate(new_net, leaf_values, functions, mask) == old.evaluate(old_net, leaf_values, functions, mask)


def endpoints(cells):
    for name, (master, pins) in cells.items():
        if not BOUNDARY.match(master) or master.startswith("sg13g2_tie"):
            continue
        for pin, net in sorted(pins.items()):
            if not is_output(master, pin):
                yield name, master, pin, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="netlist of the routed database")
    parser.add_argument("revised", help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="cell/pin patterns that layout rewired (scan), left out of the comparison")
    parser.add_argument("--out", required=True, help="cone list for the ECO stage")
    args = parser.parse_args()

    old_cells, old_drivers = read_netlist(args.routed)
    new_cells, new_drivers = read_netlist(args.revised)
    new = Cones(new_cells, new_drivers)
    old = Cones(old_cells, old_drivers)

    # CHANGED ENDPOINTS
    # The revised netlist is compared with the routed database itself, whose
    # repair buffers, inverter pairs and scan flops differ from any
    # synthesized netlist. An endpoint has changed where its cone reads a
    # register that the database lacks, or where the two give it different
    # values under the same leaf values. Structure alone can't tell, since
    # synthesis restructures logic far from the change. The leaf values are
    # drawn at several densities, so that wide decodes (a register address)
    # are reached too; equivalence of the patched layout is proved after.
    functions = read_functions(args.liberty)
    old_pins = {}
    for name, master, pin, net in endpoints(old_cells):
        old_pins[(name, pin)] = net
    new_leaves = {name for name, (master, _) in new_cells.items()
                  if name not in old_cells and BOUNDARY.match(master) and not master.startswith("sg13g2_tie")}
    old_values = simulate(old_cells, old_drivers, functions)
    new_values = simulate(new_cells, new_drivers, functions)
    changed = []
    for name, master, pin, net in endpoints(new_cells):
        key = (name, pin)
        if pin == "pad" or any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in args.inserted):
            continue
        if key in old_pins and not (new.leaves(net) & new_leaves):
            if all(o.get(old_pins[key], old_pins[key]) == n.get(net, net) for o, n in zip(old_values, new_values)):
                continue
        changed.append((name, master, pin, net))
    removed = sorted({name for name, _ in old_pins} - set(new_cells))
    added = sorted({name for name, master, _, _ in changed if name not in old_cells})

    # CONES
    # Copying starts at each changed endpoint and stops at the boundary, or
    # at a net of the database that carries the same values: that net is
    # taken as it is. Only nets that take both values often are matched,
    # since two nearly constant nets (a wide decode) can agree on every
    # pattern drawn and still differ.
    def informative(key):
        counts = [bin(value).count("1") for value in key]
        return sum(min(count, WIDTH - count) >= 64 for count in counts) >= 3

    old_by_values = {}
    for net, (name, pin) in old_drivers.items():
        if BOUNDARY.match(old_cells[name][0]):
            continue
        key = tuple(values[net] for values in old_values)
        if informative(key):
            old_by_values.setdefault(key, net)
    reused = {}
    copied = {}
    pending = [net for _, _, _, net in changed]
    while pending:
        net = pending.pop()
        driver = new.source(net)
        if driver is None:
            continue
        name, pin = driver
        master, pins = new_cells[name]
        if BOUNDARY.match(master) or name in copied or net in reused:
            continue
        key = tuple(values[net] for values in new_values)
        if key in old_by_values and same_function(new, net, old, old_by_values[key], functions):
            reused[net] = old_by_values[key]
            continue
        copied[name] = master
        pending.extend(n for p, n in pins.items() if not is_output(master, p))

    def reference(net):
        driver = new.source(net)
        if driver is None:
            return "port " + net
        name, pin = driver
        master = new_cells[name][0]
        if net in reused:
            return "net " + reused[net] + " frozen"
        if name in copied:
            return "net " + net_of(name, pin)
        if master.startswith("sg13g2_tie"):
            return "tie " + master
        return "pin {" + name + "} " + pin

    def net_of(name, pin):
        return new_cells[name][1][pin]

    with open(args.out, "w") as out:
        for name in added:
            master, pins = new_cells[name]
            sibling = ""
            for other, (other_master, other_pins) in new_cells.items():
                if other in old_cells and other_master == master and other_pins.get("CLK") == pins.get("CLK") \
                        and other_pins.get("RESET_B") == pins.get("RESET_B"):
                    sibling = other
                    break
            out.write(f"register {{{name}}} {master} {{{sibling}}} {{{pins['Q']}}}\n")
        for name, master in sorted(copied.items()):
            pins = new_cells[name][1]
            connections = []
            for pin, net in sorted(pins.items()):
                if is_output(master, pin):
                    connections.append(f"{pin} {{net {net}}}")
                else:
                    connections.append(f"{pin} {{{reference(net)}}}")
            out.write(f"cell {{{name}}} {master} {{{' '.join(connections)}}}\n")
        for name, master, pin, net in changed:
            if pin in ("CLK", "RESET_B") and name in added:
                continue
            out.write(f"endpoint {{{name}}} {pin} {{{reference(net)}}}\n")
        for name in removed:
            out.write(f"removed {{{name}}}\n")

    print(f"Endpoints with a changed cone: {len(changed)} ({len(added)} on new registers)")
    for name, master, pin, net in changed:
        print(f"  {name}/{pin}")
    for net, old_net in sorted(reused.items()):
        print(f"  reused {old_net} for {net}")
    print(f"Gates copied: {len(copied)}; nets of the routed database reused: {len(set(reused.values()))}; "
          f"registers removed: {len(removed)}")
    if removed:
        print("FAIL eco-cones: registers of the frozen netlist are gone: " + " ".join(removed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
