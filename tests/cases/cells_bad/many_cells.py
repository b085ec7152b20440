#!/usr/bin/env python3
"""Layout with one cell more than the ceiling"""

import sys
import tomllib

with open(sys.argv[2], "rb") as handle:
    CELLS = int(tomllib.load(handle)["cells"]) + 1

with open(sys.argv[1], "w") as layout:
    layout.write("VERSION 5.8 ;\nDESIGN crowded ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    layout.write("DIEAREA ( 0 0 ) ( 200000 200000 ) ;\n")
    layout.write(f"COMPONENTS {CELLS} ;\n")
    for i in range(CELLS):
        layout.write(f"    - inverter_{i} INVx1_ASAP7_75t_R + PLACED ( {1080 + 162 * (i % 1000)} {1080 + 270 * (i // 1000)} ) N ;\n")
    layout.write("END COMPONENTS\nEND DESIGN\n")
print(f"wrote {sys.argv[1]} with {CELLS} cells, one more than the ceiling in {sys.argv[2]}")
