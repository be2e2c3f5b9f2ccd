#!/usr/bin/env python3
"""Design file of the patched copy, as seen from the project's root"""

import json
import sys

design = json.load(open(sys.argv[1]))
prefix = sys.argv[2].rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [prefix + name for name in bench[key]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
