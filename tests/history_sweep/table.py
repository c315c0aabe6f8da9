#!/usr/bin/env python3
import re
import sys

log, distances_file = sys.argv[1], sys.argv[2]
with open(distances_file) as handle:
    distances = [int(d) for d in handle.readline().split()]
    records = int(handle.readline().split()[1])

batches = []
probes = []
for line in open(log):
    match = re.search(r"records done (\d+) cycles after op 07", line)
    if match:
        batches.append(int(match.group(1)))
    if line.startswith("PROBE"):
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        probes.append(values)

per_distance = 1 + records
assert len(batches) == 2 * len(distances), (len(batches), len(distances))
assert len(probes) == per_distance * len(distances), len(probes)

print("| distance | 1 record | %d records | cycles a record | exec cycles | level stalls | blocked writes | unwritten reads |" % records)
print("|---|---|---|---|---|---|---|---|")
for index, distance in enumerate(distances):
    one, many = batches[2 * index], batches[2 * index + 1]
    group = probes[per_distance * index:per_distance * (index + 1)]
    steady = group[2:]
    assert all(int(p["distance"]) in (0, distance) for p in group)
    mean = lambda key: sum(int(p[key]) for p in steady) / len(steady)
    print("| %d | %d | %d | %.1f | %.0f | %.0f | %.0f | %d |" % (
        distance, one, many, (many - one) / (records - 1), mean("exec_cycles"),
        mean("level_stalls"), mean("blocked_writes"), sum(int(p["unwritten_reads"]) for p in group)))
