#!/usr/bin/env python3
# =============================================================================
# rewire_mask_bit.py : netlist copy with one coefficient mask pin miswired
# =============================================================================

import re
import sys

INSTANCE = "u_coef1.u_ram"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Instance block
start = text.find(f"\\{INSTANCE} ")
if start < 0:
    sys.exit(f"instance {INSTANCE} not found in {source}")
end = text.find(");", start)

# Mask bus, most significant bit first
bus = re.compile(r"\.A_BM\(\{([^}]*)\}\)")
match = bus.search(text, start, end)
if not match:
    sys.exit(f"no A_BM bus on {INSTANCE}")
nets = [net.strip() for net in match.group(1).split(",")]
if len(nets) != 64:
    sys.exit(f"A_BM of {INSTANCE} has {len(nets)} nets, expected 64")

# A_BM[63] takes the net of A_BM[0]. The two halves of a host write mask
# are complementary, so every host write to the store shows the fault.
if nets[0] == nets[63]:
    sys.exit(f"A_BM[63] and A_BM[0] of {INSTANCE} share a net")
nets[0] = nets[63]
wired = ".A_BM({" + ",\n    ".join(nets) + "})"
open(target, "w").write(text[:match.start()] + wired + text[match.end():])
print(f"{INSTANCE}/A_BM[63]")
