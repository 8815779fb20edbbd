# =============================================================================
# bump_sources.py : drop analysis feed points from the top's bump pins
# =============================================================================

# Usage: python3 flow/top/bump_sources.py DEF TOML
#
# Each bump is a pin of its net on M9, one piece on each of the two straps
# of its net under the 16 um pad. Eight points along each piece, one every
# 2 um, give sixteen feed points a pad. The block between the marker comment
# and the next ruled line of the TOML is written anew.

import re
import sys

NETS = ("VDD", "VDD_WIN", "VSS")
LAYER = "M9"
SHARES = tuple((index + 0.5) / 8 for index in range(8))
MARKER = "# Feed points at the bumps, written by flow/top/bump_sources.py"

def_file, toml_file = sys.argv[1:3]

with open(def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]

# -----------------------------------------------------------------------------
# Pin pieces
# -----------------------------------------------------------------------------

points = {net: [] for net in NETS}
pads = {net: 0 for net in NETS}
for entry in pins.split("\n    - ")[1:]:
    net = re.search(r"\+ NET (\S+)", entry).group(1)
    if net not in NETS:
        continue
    for port in entry.split("+ PORT")[1:]:
        x, y, orient = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port).groups()
        if orient != "N":
            sys.exit(f"error: {net} pin at {x} {y} has orientation {orient}")
        boxes = re.findall(rf"\+ LAYER {LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not boxes:
            continue
        pads[net] += 1
        for x0, y0, x1, y1 in boxes:
            x0, x1 = (int(x) + int(value) for value in (x0, x1))
            y0, y1 = (int(y) + int(value) for value in (y0, y1))
            for share in SHARES:
                points[net].append(((x0 + x1) / 2 / units, (y0 + share * (y1 - y0)) / units))

missing = [net for net in NETS if not points[net]]
if missing:
    sys.exit(f"error: no {LAYER} bump pins of {', '.join(missing)} in {def_file}")

# -----------------------------------------------------------------------------
# TOML block
# -----------------------------------------------------------------------------

lines = [MARKER, f"# from the bump pins of {def_file}, {len(SHARES) * 2} points a pad.", "[power.sources]"]
for net in NETS:
    lines.append(f"{net} = [")
    lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
    lines.append("]")
block = "\n".join(lines) + "\n"

with open(toml_file) as handle:
    toml = handle.read()
if MARKER in toml:
    start = toml.index(MARKER)
    end = toml.find("\n# ----", start)
    rest = toml[end + 1:] if end >= 0 else ""
    toml = toml[:start] + block + ("\n" + rest if rest else "")
else:
    toml = toml.rstrip("\n") + "\n\n# ---------------------------------------------------------------- power\n" + block
with open(toml_file, "w") as handle:
    handle.write(toml)

print("bump sources: " + ", ".join(f"{net} {pads[net]} pads, {len(points[net])} points" for net in NETS))
