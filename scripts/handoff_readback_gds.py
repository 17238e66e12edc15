# GDS read-back

import os
import re
import sys

import klayout.db as db

design = os.environ["READBACK_DESIGN"]
view = os.environ["READBACK_VIEW"]
step = "gds"
failures = 0


def check(passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {step}: {detail}", flush=True)
    if not passed:
        failures += 1
    return passed


def read_text(path):
    present = os.path.isfile(path) and os.path.getsize(path) > 0
    check(present, f"{os.path.basename(path)} {'has ' + str(os.path.getsize(path)) + ' bytes' if present else 'is missing or empty'}")
    if not present:
        return None
    with open(path) as handle:
        return handle.read()


# Read the layout
gds = view + ".gds"
if not os.path.isfile(gds):
    check(False, f"{os.path.basename(gds)} is missing")
    sys.exit(1)
print(f"Read-back: reading {gds}", flush=True)
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    check(False, f"KLayout cannot read {os.path.basename(gds)}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], f"top cells {tops}")
if design not in tops:
    sys.exit(1)
top = layout.cell(design)

# Compare the outline with the abstract
lef = read_text(view + ".lef")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef) if lef else None
box = top.dbbox()
if size:
    width, height = float(size.group(1)), float(size.group(2))
    check(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
          and abs(box.right - width) < 1e-6 and abs(box.top - height) < 1e-6,
          f"layout spans {box.right - box.left:.3f} x {box.top - box.bottom:.3f} um, abstract {width:.3f} x {height:.3f} um")
else:
    check(False, "no SIZE in the abstract to compare the outline with")

# Compare the pin labels with the abstract's pins
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.MULTILINE)) if lef else set()
labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(pins - labels)
extra = sorted(labels - pins)
check(pins and not missing and not extra,
      f"{len(labels)} pin labels for {len(pins)} abstract pins"
      + (f", unlabelled {missing[:3]}" if missing else "") + (f", not in the abstract {extra[:3]}" if extra else ""))

# Count the placed cells of each master
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)

# Compare them with the netlist that has every cell
# Cells without a master in the netlist are the router's vias.
netlist = read_text(view + "_power.v")
instances = {}
if netlist:
    body = netlist[netlist.find(f"module {design}"):]
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.MULTILINE):
        if master != "module":
            instances[master] = instances.get(master, 0) + 1
differ = sorted(master for master in instances if placed.get(master, 0) != instances[master])
unknown = sorted(name for name in placed if name not in instances and not name.startswith("VIA"))
check(instances and not differ and not unknown,
      f"{sum(instances.values())} instances of {len(instances)} masters in the netlist"
      + (f", counts differ for {differ[:3]}" if differ else "")
      + (f", cells not in the netlist {unknown[:3]}" if unknown else ""))
macros = {name: placed[name] for name in placed if name.startswith("fake")}
print(f"Read-back: macros {macros}", flush=True)

# Check that only the SRAM macros lack a layout
# The kit gives its SRAM macros an abstract and a timing view only, so their cells are empty.
empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty())
check(all(name.startswith("fake") for name in empty),
      f"empty cells {empty}, all of them SRAM macros" if all(name.startswith("fake") for name in empty)
      else f"empty cells that are not SRAM macros: {[name for name in empty if not name.startswith('fake')][:3]}")

sys.exit(1 if failures else 0)
