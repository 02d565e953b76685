import sys

import klayout.db as db

SITE = 0.054  # placement site width in um

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# LOWEST, THEN LEFTMOST INVERTER
inverters = [instance for instance in top.each_inst() if instance.cell.name.startswith("INVx1_ASAP7_75t_")]
if not inverters:
    sys.exit(f"no INVx1 instance in {source}")
inverter = min(inverters, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))

# ONE SITE TO THE RIGHT
before = inverter.trans.disp
inverter.transform(db.Trans(round(SITE / layout.dbu), 0))
print(f"{inverter.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
      f"moves by {SITE:.3f} um in x")

layout.write(target)
