"""Lengths of all 100 engine chains from the two levels' chain reports, held to 10% of each other.

Run as: python3 flow/scan_report.py PARTITION_REPORT ENGINE_REPORT OUTPUT
"""

import sys


def lengths(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and words[0].isdigit():
            chains[int(words[1])] = int(words[3])
    return chains


partition = lengths(sys.argv[1])
engine = lengths(sys.argv[2])
if len(partition) != 12 or len(engine) != 4:
    sys.exit(f"ERROR: expected 12 partition and 4 engine chains, found {len(partition)} and {len(engine)}")

# Partition p carries engine chains 12p to 12p+11 through its own scan_in[0..11].
chains = {}
for p in range(8):
    for k, length in partition.items():
        chains[12 * p + k] = (f"u_part{p}", length)
for port, length in engine.items():
    chains[port] = ("tfe_engine", length)

shortest = min(length for _, length in chains.values())
longest = max(length for _, length in chains.values())
spread = 100.0 * (longest - shortest) / shortest
with open(sys.argv[3], "w") as output:
    output.write("chain  level       length\n")
    for port in sorted(chains):
        level, length = chains[port]
        output.write(f"{port:5d}  {level:<10}  {length:6d}\n")
    output.write(f"shortest {shortest}, longest {longest}, spread {spread:.1f}% (limit 10%)\n")
print(open(sys.argv[3]).read().splitlines()[-1])
if spread > 10.0:
    sys.exit("ERROR: chain lengths differ by more than 10%")
