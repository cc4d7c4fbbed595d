#!/usr/bin/env python3
import os
import re
import sys

text = open(sys.argv[1]).read()
cells = {}
for count, area, name in re.findall(r"^\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)\s*$", text, re.M):
    if name != "cells":
        cells[name] = int(count)
if not cells:
    sys.exit(f"synth_report: no cell table in {sys.argv[1]}")
chip_area = float(re.search(r"Chip area for module '\\\w+': ([\d.]+)", text).group(1))

# Macro areas from their LEF, since the table rounds them to three digits
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
macro_area = 0.0
for name, count in cells.items():
    if name.startswith("fakeram"):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(os.path.join(lef_dir, name + ".lef")).read())
        macro_area += count * float(size.group(1)) * float(size.group(2))


def count(predicate):
    return sum(number for name, number in cells.items() if predicate(name))


macros = count(lambda name: name.startswith("fakeram"))
standard = count(lambda name: not name.startswith("fakeram"))
flops = count(lambda name: name.startswith("DFF"))
gates = count(lambda name: name.startswith("ICG"))
by_vt = {vt: count(lambda name, vt=vt: name.endswith("_ASAP7_75t_" + vt)) for vt in ("L", "R", "SL")}

print(f"cells         {standard} standard cells, {macros} macros")
print(f"area          {chip_area - macro_area:.1f} um2 of cells, {macro_area:.1f} um2 of macros")
print(f"flops         {flops}, before the scan swap")
print(f"clock gates   {gates}")
print(f"Vt mix        LVT {by_vt['L']}, RVT {by_vt['R']}, SLVT {by_vt['SL']}")
print(f"SLVT share    {100.0 * by_vt['SL'] / standard:.1f} %")
