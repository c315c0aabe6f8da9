#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument("--out", default=os.path.join(ROOT, "build", "history_sweep", "vectors"))
parser.add_argument("--name", default="sweep")
parser.add_argument("--match", type=int, default=4000)
parser.add_argument("--records", type=int, default=4)
parser.add_argument("distances", nargs="*", type=int)
args = parser.parse_args()

sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import generate as gen  # noqa: E402

gen.VECTOR_DIR = args.out
distances = args.distances or list(range(40, 81))

dicts = gen.load_dictionaries()
vectors = gen.VectorSet(args.name, dicts, gen.ZstdCheck(), 57)
gen.load_all(vectors, range(1))
rng = vectors.rng

# Per distance: one batch of a single record, then one of args.records records, both on
# engine 0. The difference of the two batch times gives the steady cycles per record.
for distance in distances:
    for count in (1, args.records):
        vectors.drain()
        vectors.mark()
        for _ in range(count):
            block, data = gen.history_block(vectors.slots[0], distance, args.match, rng)
            vectors.submit(block, 0, capacity=len(data), data=data, expect=gen.model.OK)
        vectors.within(10_000_000)
vectors.finish()
vectors.write_files()
with open(os.path.join(args.out, args.name, "distances.txt"), "w") as handle:
    handle.write(" ".join(str(d) for d in distances) + "\n")
    handle.write("records %d match %d\n" % (args.records, args.match))
