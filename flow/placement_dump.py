import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel:
        cells[name] = {"type": cell.type, "attributes": {"NEXTPNR_BEL": str(cell.bel)}}

# written in the layout of a routed netlist, so flow/placement_png.py can draw
# a run whose routing never finishes
with open(os.environ["PLACEMENT_JSON"], "w") as placement:
    json.dump({"modules": {"placed": {"attributes": {"top": 1}, "cells": cells}}}, placement)
print(f"placement_dump: {len(cells)} placed cells written to {os.environ['PLACEMENT_JSON']}")
