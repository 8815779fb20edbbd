#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : size and pins of two LEF abstracts
# =============================================================================

import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:4])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            layer = None
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *words[1:5]))
    if size is None or not pins:
        sys.exit(f"lef compare: no SIZE or no PIN in {path}")
    return size, pins


old_size, old_pins = read_abstract(sys.argv[1])
new_size, new_pins = read_abstract(sys.argv[2])

# Summary
only_old = sorted(set(old_pins) - set(new_pins))
only_new = sorted(set(new_pins) - set(old_pins))
changed = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
print(f"size        {old_size}  {new_size}")
print(f"pins        {len(old_pins)}  {len(new_pins)}")
print(f"only old    {len(only_old)}  {' '.join(only_old[:5])}")
print(f"only new    {len(only_new)}  {' '.join(only_new[:5])}")
print(f"changed     {len(changed)}  {' '.join(changed[:5])}")

same = old_size == new_size and not only_old and not only_new and not changed
print("LEF COMPARE " + ("PASS: same size and pins" if same else "FAIL"))
sys.exit(0 if same else 1)
