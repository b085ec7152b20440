#!/usr/bin/env python3
"""Layout with too many cells"""

import sys

CELLS = 100001

with open(sys.argv[1], "w") as layout:
    layout.write("VERSION 5.8 ;\nDESIGN crowded ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    layout.write("DIEAREA ( 0 0 ) ( 200000 200000 ) ;\n")
    layout.write(f"COMPONENTS {CELLS} ;\n")
    for i in range(CELLS):
        layout.write(f"    - inverter_{i} INVx1_ASAP7_75t_R + PLACED ( {1080 + 162 * (i % 1000)} {1080 + 270 * (i // 1000)} ) N ;\n")
    layout.write("END COMPONENTS\nEND DESIGN\n")
print(f"wrote {sys.argv[1]} with {CELLS} cells")
