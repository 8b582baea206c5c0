# Shapes on TopMetal2 (layer 134, any datatype) anywhere in the GDS
# Run as: klayout -b -r scripts/check_topmetal2.py -rd gds=FILE
import sys
import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != 134:
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index).each())
    if count:
        print(f"info: {count} shapes on {info}")
    shapes += count
print(f"{'pass' if shapes == 0 else 'FAIL'}: {shapes} shapes on TopMetal2 in {top.name}")
sys.exit(1 if shapes else 0)
