"""Copy of a netlist in which the receiver's tag valid flop is cleared by the
flush request instead of the core reset, the asynchronous clear that a soft
tag reset must not reach."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance_block(name):
    match = re.search(r"\n\s*\S+\s+\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"plant: no instance {name} in {source}")
    return match


request = instance_block("u_core.u_tag_rx.u_read_reset.u_test_mux")
request_net = re.search(r"\.X\(([^)]*)\)", request.group(1))
if not request_net:
    sys.exit("plant: the flush request mux has no X connection")

valid = re.search(r"\n\s*\S+\s+\\u_core\.u_tag_rx\.tag_valid\S*\s*\((.*?)\);", text, re.S)
if not valid:
    sys.exit(f"plant: no tag valid flop in {source}")
block = valid.group(0)
planted = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(" + request_net.group(1).strip() + ")", block, count=1)
if planted == block:
    sys.exit("plant: the tag valid flop has no RESET_B connection")
open(target, "w").write(text.replace(block, planted, 1))
print(f"planted: tag valid flop cleared from {request_net.group(1).strip()}")
