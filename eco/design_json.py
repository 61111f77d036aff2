#!/usr/bin/env python3
# =============================================================================
# design_json.py : design description of the patched copy
# =============================================================================

import json
import sys

design_path, source_dir = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)

design["files"] = [f"{source_dir}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{path}" for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
