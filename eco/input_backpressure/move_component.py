#!/usr/bin/env python3
# =====================================================================
# move_component.py   copy of a DEF with one component moved
# =====================================================================

"""usage: move_component.py DEF COPY

Moves the first placed component of the COMPONENTS section one site to
the right, so that the start check can be seen to fail."""

import re
import sys

text = open(sys.argv[1]).read()
section = text.index("\nCOMPONENTS ")
match = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)").search(text, section)
if not match:
    sys.exit("move_component: no placed component")
moved = f"+ {match.group(1)} ( {int(match.group(2)) + 480} {match.group(3)} )"
with open(sys.argv[2], "w") as output:
    output.write(text[: match.start()] + moved + text[match.end():])
print(f"moved: {match.group(0)} -> {moved}")
