#!/usr/bin/env python3
"""Design description of the patched copy"""

import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))

# Point the design and bench files into the copy
# The sign-off command runs from the repository root, and the cases stay where they are committed.
design["files"] = [prefix + path for path in design["files"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco: {target} lists {len(design['files'])} design files and {len(design['bench']['files'])} bench files under {prefix}")
