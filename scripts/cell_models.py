#!/usr/bin/env python3
# Cell models in all three threshold flavours

import glob
import re
import sys

# The kit ships RVT models only, and its LVT and SLVT cells behave alike under their own names.
source, target = sys.argv[1], sys.argv[2]
blocks = {}
for path in sorted(glob.glob(source + "/*.v")):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", text, re.S | re.M):
        blocks.setdefault(name, f"{kind} {name}{body}end{kind}\n")
if not blocks:
    print(f"cells: no models found in {source}")
    sys.exit(1)

# write each cell once a flavour
out = []
for name, block in blocks.items():
    out.append(block)
    if name.endswith("_ASAP7_75t_R"):
        for flavour in ("L", "SL"):
            out.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, block))
with open(target, "w", encoding="utf-8") as handle:
    handle.write("`timescale 1ns/10ps\n" + "".join(out))
print(f"cells: {len(blocks)} models, {len(out)} with the flavours, in {target}")
