#!/usr/bin/env python3
"""Abutting cell pairs whose NPC shapes break the kit's npc.2 rule (0.27 um isolation).

Used by the ECO round (flow/eco.tcl). Each input line names a pair of cells that abut in a
row: LEFT_MASTER LEFT_ORIENT RIGHT_MASTER RIGHT_ORIENT. The two cells are laid side by side
from the kit's GDS in their orientations, the NPC layer (95/20) of both is merged, and the
kit deck's check (npc.space(0.27, euclidian), notches included) is run on it; a pair with a marker within
0.27 um of the joint is written out. Same pairs give the same answer, so each is built once.

usage: npc_pairs.py KIT_GDS PAIRS_IN BAD_OUT
"""
import sys

import klayout.db as db

NPC = (95, 20)
BOUNDARY = (236, 0)
SPACE_UM = 0.27

def main():
    gds, pairs_in, bad_out = sys.argv[1:4]
    kit = db.Layout()
    kit.read(gds)
    npc = kit.layer(*NPC)
    boundary = kit.layer(*BOUNDARY)
    dbu = kit.dbu
    reach = int(round(SPACE_UM / dbu))
    shapes = {}

    def cell_shapes(master, orient):
        key = (master, orient)
        if key not in shapes:
            cell = kit.cell(master)
            if cell is None:
                raise SystemExit(f"npc_pairs: no cell {master} in {gds}")
            box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
            if box.empty():
                # a cell without a placement boundary (tap, fill) is as wide as its shapes
                box = cell.bbox()
            region = db.Region(cell.begin_shapes_rec(npc)).merged()
            width, height = box.width(), box.height()
            mirror_x = orient in ("MX", "R180")   # flips y
            mirror_y = orient in ("MY", "R180")   # flips x
            if mirror_x and mirror_y:
                t = db.ICplxTrans(db.Trans(db.Trans.R180, db.Vector(width, height)))
            elif mirror_x:
                t = db.ICplxTrans(db.Trans(db.Trans.M0, db.Vector(0, height)))
            elif mirror_y:
                t = db.ICplxTrans(db.Trans(db.Trans.M90, db.Vector(width, 0)))
            else:
                t = db.ICplxTrans()
            shapes[key] = (region.transformed(t), width)
        return shapes[key]

    checked = {}
    bad = []
    count = 0
    with open(pairs_in) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise SystemExit(f"npc_pairs: line does not parse: {line.rstrip()}")
            count += 1
            key = tuple(fields)
            if key not in checked:
                left, width = cell_shapes(fields[0], fields[1])
                right, _ = cell_shapes(fields[2], fields[3])
                both = (left + right.moved(width, 0)).merged()
                markers = both.space_check(reach, False, db.Metrics.Euclidian)
                near = [p for p in markers.each()
                        if abs(p.first.p1.x - width) <= reach or abs(p.second.p1.x - width) <= reach
                        or abs(p.first.p2.x - width) <= reach or abs(p.second.p2.x - width) <= reach]
                checked[key] = bool(near)
            if checked[key]:
                bad.append(key)
    with open(bad_out, "w") as out:
        for key in sorted(set(bad)):
            out.write(" ".join(key) + "\n")
    print(f"npc_pairs: {count} abutting pairs, {len(checked)} kinds, {len(set(bad))} kinds break npc.2")

if __name__ == "__main__":
    main()
