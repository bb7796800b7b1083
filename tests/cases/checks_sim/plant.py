#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    match = re.search(rf"^ \w+ {re.escape(name)}\s+\(", text, re.M)
    if not match:
        sys.exit(f"plant: no instance {name}")
    return match.start(), text.index(");", match.start()) + 2


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    block, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"plant: no pin {pin} on {name}")
    return text[:start] + block + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\((\\\S+ |[^()]*)\)", text[start:end])
    return match.group(1)


def chain_members(order, chain):
    return [line.split(None, 2)[2].strip() for line in open(order) if line.split()[0] == str(chain)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["link_cut", "scan_enable_low", "unbalanced", "chain_missing", "reset_missing",
                                           "macro_clock_in_shift"])
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    chain1 = chain_members(arguments.order, 1)
    if arguments.fault == "link_cut":
        text = set_pin(text, chain1[100], "SCD", "1'b0")
    elif arguments.fault == "scan_enable_low":
        text = set_pin(text, chain_members(arguments.order, 3)[100], "SCE", "1'b0")
    elif arguments.fault == "unbalanced":
        # The last flop of chain 3 moves to the end of chain 0.
        chain0 = chain_members(arguments.order, 0)
        chain3 = chain_members(arguments.order, 3)
        moved = chain3[-1]
        text = set_pin(text, moved, "SCD", get_pin(text, chain0[-1], "Q"))
        text = set_pin(text, "u_pad_scan_out_0", "c2p", get_pin(text, moved, "Q"))
        text = set_pin(text, "u_pad_scan_out_3", "c2p", get_pin(text, chain3[-2], "Q"))
    elif arguments.fault == "chain_missing":
        text = set_pin(text, "u_pad_scan_out_2", "c2p", "1'b0")
    elif arguments.fault == "reset_missing":
        flops = re.findall(r" (\\u_core\.u_mbist_ctrl\.state\[0\]\$\w+) ", text)
        if len(flops) != 1:
            sys.exit("plant: no state flop in the BIST sequencer")
        text = set_pin(text, flops[0], "RESET_B", "1'b1")
    elif arguments.fault == "macro_clock_in_shift":
        # Bank 2's port B clock gate is held open by its test enable.
        text = set_pin(text, "\\u_core.g_bank[2].u_count_bank.u_gate_port_b.u_cell", "SCE", "1'b1")
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
