#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from check_floorplan import Fault, SparePlan

COLUMNS = ["name", "kind", "cell", "region", "island", "x_um", "y_um"]
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# Spare and tie cells of a DEF as rows of the table, read from its
# components alone, since a final DEF is too large to parse whole.
def read_spares(def_path, plan):
    units = None
    rows = []
    inside = False
    statement = ""
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or not words[1].startswith("spare_"):
                    continue
                name, cell = words[1], words[2]
                parsed = plan.parse(name)
                if parsed is None:
                    raise Fault("%s does not follow the spare names" % name)
                place = PLACE.search(" ".join(words))
                if place is None:
                    raise Fault("%s is not placed" % name)
                if units is None:
                    raise Fault("%s has no UNITS ahead of its components" % def_path)
                region, island, kind, index = parsed
                rows.append({"name": name, "kind": kind, "cell": cell, "region": region, "island": island,
                             "x_um": int(place.group(1)) / units, "y_um": int(place.group(2)) / units})
    if not inside:
        raise Fault("%s has no COMPONENTS" % def_path)
    if not rows:
        raise Fault("no spare cell in %s" % def_path)
    order = {region: number for number, region in enumerate(plan.regions)}
    return sorted(rows, key=lambda row: (order[row["region"]], row["island"], row["name"]))


def main():
    parser = argparse.ArgumentParser(description="Writes the table of spare cells of a placed or final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        rows = read_spares(args.def_file, SparePlan(args.setup))
    except (Fault, OSError, ValueError) as error:
        print("FAIL: %s" % error)
        return 1
    temporary = args.out + ".part"
    with open(temporary, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, x_um="%.3f" % row["x_um"], y_um="%.3f" % row["y_um"]))
    os.replace(temporary, args.out)
    islands = {(row["region"], row["island"]) for row in rows}
    ties = sum(row["kind"] == "tie" for row in rows)
    print("%s: %d spares and %d tie cells in %d islands" % (args.out, len(rows) - ties, ties, len(islands)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
