# Scan chains of the top, ordered along the spine's rows
# openroad -python -exit scripts/scan_stitch_rows.py (arguments of scan_stitch.py)

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_stitch  # noqa: E402


def order_rows(flops, count):
    """Cut the flops into count chains of equal length by height, each a serpentine over its rows."""
    by_height = sorted(flops, key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
    chains = []
    for index in range(count):
        band = by_height[index * len(flops) // count:(index + 1) * len(flops) // count]
        rows = {}
        for inst in band:
            rows.setdefault(inst.getLocation()[1], []).append(inst)
        chain = []
        for number, height in enumerate(sorted(rows)):
            chain += sorted(rows[height], key=lambda inst: inst.getLocation()[0], reverse=number % 2 == 1)
        chains.append(chain)
    return chains


# Replace the slice's east loops, which in the narrow spine run each link up
# or down the band and cross the line between the slices hundreds of times
scan_stitch.order_chain = order_rows
print("scan_stitch_rows: chains follow the rows")
scan_stitch.main()
