# ------------------------------------------------------------------------------
# scale_currents.py  Supply current file with every current scaled
# ------------------------------------------------------------------------------

import csv
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(source) as inward, open(target, "w", newline="") as outward:
    reader = csv.reader(inward)
    writer = csv.writer(outward, lineterminator="\n")
    writer.writerow(next(reader))
    for row in reader:
        writer.writerow(row[:-1] + [f"{float(row[-1]) * factor:.4e}"])
