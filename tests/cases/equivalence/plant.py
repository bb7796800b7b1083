"""Copy a netlist with one planted fault: the first two-input exclusive OR
(of the cells whose names start with the optional prefix) becomes an
exclusive NOR, which the equivalence proof must reject."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
prefix = re.escape(sys.argv[3]) if len(sys.argv) > 3 else ""
text = open(source).read()
match = re.search(r"sg13g2_xor2_1(\s+\\?" + prefix + r"\S*\s*\()([^;]*?)\.X\(", text)
if not match:
    sys.exit("no exclusive OR cell to plant a fault in")
planted = match.group(0).replace("sg13g2_xor2_1", "sg13g2_xnor2_1").replace(".X(", ".Y(")
open(target, "w").write(text[:match.start()] + planted + text[match.end():])
print(f"planted an exclusive NOR at offset {match.start()}")
