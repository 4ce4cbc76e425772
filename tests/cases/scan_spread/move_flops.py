#!/usr/bin/env python3
"""Bad case for the scan chain check: flops moved from the shortest chain to the longest, past the 2% spread."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="traced chain table")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.table).read().splitlines()
    lengths = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["chain"]:
            lengths[int(fields[1])] = int(fields[4])
    shortest = min(lengths, key=lambda index: (lengths[index], index))
    longest = max(lengths, key=lambda index: (lengths[index], -index))

    # The last flops of the shortest chain, and any lockup among them, go
    # to the scan-out end of the longest.
    cut = lengths[shortest] - args.count
    moved = []
    kept = []
    for line in lines:
        fields = line.split()
        if fields and fields[0] == str(shortest) and int(fields[1]) >= cut:
            moved.append(fields)
        else:
            kept.append(line)
    lockups = sum(1 for fields in moved if fields[2] == "lockup")

    output = []
    for line in kept:
        fields = line.split()
        if fields[:1] == ["chain"] and int(fields[1]) in (shortest, longest):
            sign = -1 if int(fields[1]) == shortest else 1
            fields[4] = str(int(fields[4]) + sign * args.count)
            fields[5] = str(int(fields[5]) + sign * lockups)
            line = " ".join(fields)
        output.append(line)
        if fields and fields[0] == str(longest) and int(fields[1]) == lengths[longest] - 1 and fields[2] == "flop":
            for moved_fields in moved:
                position = int(moved_fields[1]) - cut + lengths[longest]
                output.append(" ".join([str(longest), str(position)] + moved_fields[2:]))

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"scan-spread-case: {args.count} flops and {lockups} lockups moved from chain {shortest} "
          f"({lengths[shortest]} flops) to chain {longest} ({lengths[longest]} flops)")


if __name__ == "__main__":
    main()
