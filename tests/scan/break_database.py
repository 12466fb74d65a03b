"""Writes a copy of a database with one chain broken (run with: openroad -python -exit tests/scan/break_database.py ...)."""

import argparse
import json

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--db", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--out", required=True)
options = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, options.db)
block = db.getChip().getBlock()
chain = next(entry for entry in json.load(open(options.chains))["chains"] if entry["index"] == options.chain)
position = len(chain["flops"]) // 2
victim = block.findInst(chain["flops"][position])
predecessor = block.findInst(chain["flops"][position - 1])

# The victim takes its predecessor's scan input, so the predecessor drops out of the chain.
scan_pin = victim.findITerm("SCD")
old_net = scan_pin.getNet()
new_net = predecessor.findITerm("SCD").getNet()
scan_pin.disconnect()
scan_pin.connect(new_net)
odb.write_db(db, options.out)
print(f"break database: chain {options.chain}, SCD of {victim.getName()} moved from {old_net.getName()} "
      f"to {new_net.getName()}, written to {options.out}")
