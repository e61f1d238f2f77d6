# Abstract with a pin on the wrong layer and the keep-out closed

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Put drain_tdata[0] on M4
pin = re.search(r"  PIN drain_tdata\[0\]\n.*?\n  END drain_tdata\[0\]\n", text, re.S)
if not pin:
    sys.exit("damage_lef: no pin drain_tdata[0]")
text = text[:pin.start()] + pin.group(0).replace("LAYER M5 ;", "LAYER M4 ;") + text[pin.end():]

# Cover M1 whole, keep-out included
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
m1 = re.search(r"(    LAYER M1 ;\n)((?:\s+RECT [^\n]*\n)+)", text)
if not size or not m1:
    sys.exit("damage_lef: no SIZE or no M1 obstruction")
text = text[:m1.start(2)] + f"      RECT 0 0 {size.group(1)} {size.group(2)} ;\n" + text[m1.end(2):]
open(target, "w").write(text)
