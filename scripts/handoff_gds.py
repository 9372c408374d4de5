# Hand-off GDS: slices merged, the PLL an empty reference

import os

import klayout.db as db

gds_file = os.environ["HANDOFF_GDS"]
report_file = os.environ["HANDOFF_GDS_REPORT"]
slice_copies = int(os.environ["HANDOFF_SLICE_COPIES"])

layout = db.Layout()
layout.read(gds_file)
results = []


def result(name, ok, detail):
    results.append(f"{'PASS' if ok else 'FAIL'} {name} gds {detail}")


def placements(parent, child):
    return sum(1 for instance in parent.each_inst() if instance.cell_index == child.cell_index()) if child else 0


tops = [cell.name for cell in layout.top_cells()]
result("top_cell", tops == ["rack_top"], f"top cells: {' '.join(tops)}")
top = layout.cell("rack_top")

slice_cell = layout.cell("rack_slice")
copies = placements(top, slice_cell) if top else 0
shapes = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes()) if slice_cell else 0
result("slice_merged", copies == slice_copies and shapes > 0,
       f"rack_slice placed {copies} times, {shapes} shapes of its own")

# The analog team's layout replaces the PLL cell at the chip, so it must stay
# a reference with nothing drawn inside it.
pll = layout.cell("rack_pll")
pll_copies = placements(top, pll) if top else 0
result("pll_reference", pll is not None and pll_copies == 1 and pll.is_empty() and pll.child_cells() == 0,
       f"rack_pll placed {pll_copies} times, {'empty' if pll and pll.is_empty() else 'not empty'}")

with open(report_file, "w") as report:
    for line in results:
        report.write(line + "\n")
        print(line)
