#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
HOLD = re.compile(r"^\\?u_core\.g_scan_out\[\d\]\.u_hold\.u_cell$")  # passes the chain in test mode
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.strip()] = (master, pins)
    return instances


# Scan data may pass buffers and inverters that repair added; a flop's output
# also feeds functional logic through them, so every branch is followed and
# exactly one scan input or scan output pad must be found.
def successors(instances, readers, net, pad_out):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, flipped = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in readers.get(net, []):
            master, pins = instances[name]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append((name, "flop", flipped))
            elif pin == "c2p" and name == pad_out:
                found.append((name, "pad", flipped))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master) or HOLD.match(name)):
                output = pins.get("Y") or pins.get("X")
                if output:
                    pending.append((output, flipped ^ bool(INVERTER.match(master))))
    return found


def trace(instances, chains):
    readers = {}
    for name, (master, pins) in instances.items():
        for pin in ("SCD", "A", "c2p"):
            net = pins.get(pin)
            if net:
                readers.setdefault(net, []).append((name, pin))

    results = []
    problems = []
    for chain in range(chains):
        pad_in = instances.get(f"u_pad_scan_in_{chain}")
        pad_out = f"u_pad_scan_out_{chain}"
        if pad_in is None or pad_out not in instances:
            problems.append(f"chain {chain}: no scan pads")
            continue
        net = pad_in[1].get("p2c")
        flops = []
        inverted = False
        visited = set()
        while True:
            hops = successors(instances, readers, net, pad_out)
            if len(hops) != 1:
                where = flops[-1] if flops else f"u_pad_scan_in_{chain}"
                problems.append(f"chain {chain}: {len(hops)} scan successors after {where} (net {net})")
                break
            name, kind, flipped = hops[0]
            if name in visited:
                problems.append(f"chain {chain}: loop at {name}")
                break
            visited.add(name)
            inverted ^= flipped
            if kind == "pad":
                results.append((chain, flops, inverted))
                break
            flops.append(name)
            net = instances[name][1].get("Q")
            if not net:
                problems.append(f"chain {chain}: {name} drives nothing")
                break
    return results, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--order", help="chain order, one flop a line")
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.match(master))
    results, problems = trace(instances, arguments.chains)

    lengths = [len(flops) for _, flops, _ in results]
    chained = sum(lengths)
    for chain, flops, inverted in results:
        polarity = ", inverted" if inverted else ""
        print(f"chain {chain}: {len(flops)} flops{polarity}, {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")
    if len(results) == arguments.chains and chained != scan_flops:
        problems.append(f"{chained} flops in the chains, {scan_flops} scan flops in the netlist")
    if len(results) < arguments.chains:
        problems.append(f"{len(results)} of {arguments.chains} chains traced")
    elif max(lengths) - min(lengths) > 1:
        problems.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    if not problems:
        print(f"chains balanced: {min(lengths)} to {max(lengths)} flops, {chained} in all")

    if arguments.order:
        with open(arguments.order, "w") as order:
            for chain, flops, _ in results:
                for position, name in enumerate(flops):
                    order.write(f"{chain} {position} {name}\n")
    if arguments.include:
        with open(arguments.include, "w") as include:
            count = len(results)
            lengths_text = ", ".join(str(length) for length in lengths) or "0"
            inverted_text = ", ".join("1'b1" if inverted else "1'b0" for _, _, inverted in results) or "1'b0"
            include.write(f"localparam int TRACED_CHAINS = {count};\n")
            include.write(f"localparam int CHAIN_LENGTH [{max(count, 1)}] = '{{{lengths_text}}};\n")
            include.write(f"localparam bit CHAIN_INVERTED [{max(count, 1)}] = '{{{inverted_text}}};\n")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
