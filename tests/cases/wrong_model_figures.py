#!/usr/bin/env python3
"""Model figures with every span one cycle long"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# find the span, the first figure after the key fields
keys = re.search(r"localparam int MODEL_KEYS = (\d+);", text)
if not keys:
    sys.exit(f"no MODEL_KEYS in {source}")
span_field = int(keys.group(1))

lines = []
changed = 0
for line in text.splitlines(keepends=True):
    match = re.match(r"(\s*)'\{([-0-9, ]+)\}(,?)\s*$", line)
    if match:
        fields = [int(value) for value in match.group(2).split(",")]
        fields[span_field] += 1
        line = match.group(1) + "'{" + ", ".join(str(value) for value in fields) + "}" + match.group(3) + "\n"
        changed += 1
    lines.append(line)
if changed == 0:
    sys.exit(f"no sweep figures found in {source}")
open(target, "w").writelines(lines)
print(f"{changed} spans made one cycle long in {target}")
