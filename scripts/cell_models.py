#!/usr/bin/env python3
# Usage: scripts/cell_models.py KIT_MODELS_DIR OUTPUT.v OWN_MODELS_DIR
# The kit's cell models for every threshold flavour, without the cells the
# project models itself. The kit ships the RVT models only, and the other
# flavours have the same function.
import glob
import os
import re
import sys

source, target, own = sys.argv[1:]
skip = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob(own + "/*.v")}
files = sorted(glob.glob(source + "/asap7sc7p5t_*_RVT_TT_*.v"))
if len(files) != 5:
    sys.exit(f"expected five model files in {source}, found {len(files)}")
text = "".join(open(path).read() for path in files)
primitives = {}
for body in re.findall(r"(?ms)^primitive .*?^endprimitive", text):
    primitives.setdefault(re.match(r"primitive (\w+)", body).group(1), body)
with open(target, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    output.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        for body in re.findall(r"(?ms)^module \w+_ASAP7_75t_R\b.*?^endmodule", text):
            name = re.match(r"module (\w+)_ASAP7_75t_R", body).group(1) + "_ASAP7_75t_" + flavour
            if name in skip:
                continue
            output.write(re.sub(r"^module \w+_ASAP7_75t_R\b", "module " + name, body) + "\n")
