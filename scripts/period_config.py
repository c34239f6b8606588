#!/usr/bin/env python3
# =====================================================================
# period_config.py   sign-off configuration at another clk_core period
# =====================================================================

import json
import os
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: period_config.py LEVEL PERIOD_NS FOLDER")
level, period_text, folder = sys.argv[1:]
period = float(period_text)
if not period > 0.0:
    sys.exit("period_config: the period must be above 0 ns, not %s" % period_text)

# design description with the first clock moved
with open(os.path.join("designs", level + ".json")) as handle:
    design = json.load(handle)
clock = design["clocks"][0]
if clock["port"] != "clk_core":
    sys.exit("period_config: the first clock of %s is %s, not clk_core" % (level, clock["port"]))
clock["period_ns"] = period
clock["target_ns"] = period

os.makedirs(folder, exist_ok=True)
design_path = os.path.join(folder, level + ".json")
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# configuration naming it, with the same limits
with open(os.path.join("signoff", level + ".toml")) as handle:
    text = handle.read()
text, found = re.subn(r'^(design\s*=\s*)"[^"]*"', r'\g<1>"%s"' % design_path, text,
                      flags=re.MULTILINE)
if found != 1:
    sys.exit("period_config: signoff/%s.toml has %d design lines, not one" % (level, found))
with open(os.path.join(folder, level + ".toml"), "w") as handle:
    handle.write(text)
