#!/usr/bin/env python3
# ============================================================================
# eco_instances.py : instance names of a routed DEF
# ============================================================================

import sys

inside = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            out.write(line.split()[1].replace("\\", "") + "\n")
