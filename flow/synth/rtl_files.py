#!/usr/bin/env python3
"""The RTL that synthesis reads for a level: the design JSON's files, else
rtl/*.sv with the package first. Macro models stay out, since the macros
are black boxes from their Liberty."""

import glob
import json
import os
import sys

level = sys.argv[1]
design = os.path.join("designs", level + ".json")
if os.path.exists(design):
    files = json.load(open(design))["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda path: (not path.endswith("_pkg.sv"), path))
files = [path for path in files if not path.startswith("rtl/macros/")]
missing = [path for path in files if not os.path.exists(path)]
if missing or not files:
    sys.exit("rtl_files: %s: missing %s" % (level, " ".join(missing) or "every file"))
print(" ".join(files))
