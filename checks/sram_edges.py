#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

# the strips along each SRAM's pin edge, in the lane's coordinates (um)
STRIPS = {"west": (12.0, 2.0, 24.0, 44.0), "east": (125.0, 2.0, 137.0, 44.0)}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def cut(gds, top_name, box, path):
    # pins count as metal, as at sign-off
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"FAIL sram edges: {gds} has no cell {top_name}")
    clip = db.DBox(*box).to_itype(layout.dbu)
    result = db.Layout()
    result.dbu = layout.dbu
    flat = result.create_cell(top_name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            continue
        datatype = 0 if info.datatype == PIN_DATATYPE else info.datatype
        region = db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
        flat.shapes(result.layer(info.layer, datatype)).insert(region)
    result.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="mlse_lane")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", action="append", required=True, help="rule that must leave no marker")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    status = 0
    for side, box in STRIPS.items():
        strip = os.path.join(arguments.out, f"{side}.gds")
        report = os.path.join(arguments.out, f"{side}.lyrdb")
        cut(arguments.gds, arguments.top, box, strip)
        if os.path.exists(report):
            os.remove(report)
        run = subprocess.run(["klayout", "-b", "-r", arguments.deck, "-rd", f"in_gds={os.path.abspath(strip)}",
                              "-rd", f"report_file={os.path.abspath(report)}"], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(report):
            print(f"FAIL sram edges {side}: the deck did not run ({run.returncode})")
            print(run.stdout[-2000:], run.stderr[-2000:])
            status = 1
            continue
        text = open(report).read()
        items = re.findall(r"<item>.*?<category>'?([^<']+?)'?</category>.*?<value>edge: \(([^)]*)\)</value>", text, re.S)
        for rule in arguments.rule:
            found = [where for name, where in items if name == rule]
            verdict = "FAIL" if found else "pass"
            status |= bool(found)
            print(f"{verdict} sram edges {side} {rule}: {len(found)} markers in x {box[0]:g}-{box[2]:g} um, "
                  f"y {box[1]:g}-{box[3]:g} um" + (f", first at ({found[0]})" if found else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
