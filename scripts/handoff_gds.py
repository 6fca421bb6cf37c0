import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
tile = layout.cell("dbf_tile")
shapes = 0
children = 0
width = height = 0.0
if tile is not None:
    shapes = sum(tile.shapes(layer).size() for layer in layout.layer_indexes())
    children = tile.child_cells()
    width = tile.bbox().width() * layout.dbu
    height = tile.bbox().height() * layout.dbu
instances = sum(1 for instance in top.each_inst() if instance.cell.name == "dbf_tile")
print(f"gds\t{top.name}\t{instances}\t{shapes}\t{children}\t{width:.3f}\t{height:.3f}")
