import pya

kit = pya.Layout()
kit.read(kit_gds)
kit_cells = {cell.name for cell in kit.each_cell()}

part = pya.Layout()
part.read(part_gds)

# The merge adds a cell's shapes to any cell of the same name that is already read,
# so the kit's cells are emptied here and the partition's own vias are renamed.
for cell in part.each_cell():
    if cell.name in kit_cells:
        cell.clear()
    elif cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        cell.name = "cmap_part_" + cell.name

part.write(out_gds)
print("partition cells emptied:", sum(1 for cell in part.each_cell() if cell.is_empty()))
