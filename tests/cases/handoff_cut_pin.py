#!/usr/bin/env python3
"""Copy of a LEF with one pin of its macro cut out: handoff_cut_pin.py IN OUT PIN"""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.M | re.S)
cut, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"handoff_cut_pin: {source}: {count} pins named {pin}, expected one")
open(target, "w").write(cut)
print(f"handoff_cut_pin: {target} without pin {pin}")
