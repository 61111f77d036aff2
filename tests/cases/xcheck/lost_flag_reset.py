#!/usr/bin/env python3
# =============================================================================
# lost_flag_reset.py : design copy whose event counters' high-half full flags
#                      are not reset
# =============================================================================

# Usage: lost_flag_reset.py DESIGN.json OUT_DIR
#
# Writes OUT_DIR/ec_counters.sv, a copy of the counters without the reset of
# event_high_full_q, and OUT_DIR/design.json, the design file with that copy
# in place of rtl/ec_counters.sv. The flags then stay unknown after rst_n, so
# scripts/xcheck.sh --bench count_wrap must fail on this design: STRAY_COUNT
# stops at 0xFFFF or reads unknown bits once its low half is full.

import json
import os
import sys

SOURCE = "rtl/ec_counters.sv"
RESET_LINE = "event_high_full_q <= '0;"

design_file, out_dir = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
if SOURCE not in design.get("files", []):
    sys.exit(f"{SOURCE} is not a file of {design_file}")

lines = open(SOURCE).read().split("\n")
hits = [index for index, line in enumerate(lines) if line.strip() == RESET_LINE]
if len(hits) != 1:
    sys.exit(f"{SOURCE} holds {len(hits)} lines '{RESET_LINE}', expected 1")
del lines[hits[0]]

os.makedirs(out_dir, exist_ok=True)
copy = os.path.join(out_dir, "ec_counters.sv")
with open(copy, "w") as handle:
    handle.write("\n".join(lines))
design["files"] = [copy if path == SOURCE else path for path in design["files"]]
with open(os.path.join(out_dir, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
print(f"lost_flag_reset: removed line {hits[0] + 1} of {SOURCE}, wrote {out_dir}")
