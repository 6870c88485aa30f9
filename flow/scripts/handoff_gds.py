import klayout.db as db

# MERGED LAYOUT
# The GDS must hold one top cell named after the level, and every cell that
# it places must have a layout of its own, except the black boxes that the
# chip fills in (black_boxes, separated by spaces).
layout = db.Layout()
layout.read(gds)

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    raise RuntimeError(f"{gds}: top cells {tops}, not {level}")

allowed = set(black_boxes.split())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if set(empty) != allowed:
    raise RuntimeError(f"{gds}: cells without a layout {empty}, black boxes {sorted(allowed)}")

top = layout.top_cell()
placed = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()})
print(f"HANDOFF GDS {level}: {layout.cells()} cells, {len(placed)} placed in the top, without a layout: {empty or 'none'}")
