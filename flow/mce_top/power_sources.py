# Feed points of mce_top's supplies for the sign-off's IR-drop check
#
# The node chip's grid meets the block's TopMetal2 straps at the block's west
# and east edges, so each strap is fed at both of its ends.
#
# Usage: python power_sources.py final.def > sources.toml

import re
import sys

units = 1000.0
sources = {}
net = None
in_special = False
with open(sys.argv[1]) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special:
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                net = name.group(1)
            stripe = re.search(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if stripe and net:
                x_low, y, x_high, _ = (int(value) / units for value in stripe.groups())
                inset = 2.0
                sources.setdefault(net, []).append(("TopMetal2", x_low + inset, y))
                sources.setdefault(net, []).append(("TopMetal2", x_high - inset, y))

print("[power]")
for net, points in sorted(sources.items()):
    listed = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points)
    print(f"sources.{net} = [{listed}]")
