#!/usr/bin/env python3
"""Scan chains of a traced chain table: eight chains, each as its cells say, and lengths within 2% of the longest."""

import argparse
import sys

CHAINS = 8
SPREAD = 0.02


def read_table(path):
    headers = {}
    cells = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] in ("protocol", "clock"):
                continue
            if fields[0] == "chain":
                if len(fields) < 6 or not all(field.isdigit() for field in (fields[1], fields[4], fields[5])):
                    raise ValueError(f"{path}:{number}: unreadable chain line")
                index = int(fields[1])
                if index in headers:
                    raise ValueError(f"{path}:{number}: chain {index} is listed twice")
                headers[index] = (int(fields[4]), int(fields[5]))
            elif fields[0].isdigit():
                if len(fields) < 5 or not fields[1].isdigit() or fields[2] not in ("flop", "lockup"):
                    raise ValueError(f"{path}:{number}: unreadable cell line")
                cells.append((int(fields[0]), int(fields[1]), fields[2], fields[3]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    return headers, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="chain table of flow/views/scan.tcl or flow/scan_stitch.tcl")
    parser.add_argument("--base", help="chain table of the release, for the change per chain")
    args = parser.parse_args()

    try:
        headers, cells = read_table(args.table)
        base = read_table(args.base) if args.base else None
    except (OSError, ValueError) as error:
        print(f"FAIL scan-chains: {error}")
        return 1

    problems = []
    if sorted(headers) != list(range(CHAINS)):
        problems.append(f"chains {sorted(headers)} listed, not 0 to {CHAINS - 1}")

    # Each chain's cells against its header line
    seen = {}
    for index in sorted(headers):
        flops, lockups = headers[index]
        chain = [cell for cell in cells if cell[0] == index]
        positions = [position for _, position, kind, _ in chain if kind == "flop"]
        counted = sum(1 for cell in chain if cell[2] == "lockup")
        if positions != list(range(len(positions))):
            problems.append(f"chain {index}: flop positions are not 0 to {len(positions) - 1} in order")
        if len(positions) != flops or counted != lockups:
            problems.append(f"chain {index}: {len(positions)} flops and {counted} lockups listed, "
                            f"the chain line says {flops} and {lockups}")
        for _, _, _, name in chain:
            if name in seen:
                problems.append(f"{name} is on chain {seen[name]} and chain {index}")
            seen[name] = index
    strays = sorted({cell[0] for cell in cells} - set(headers))
    if strays:
        problems.append(f"cells listed on chains {strays}, which have no chain line")

    for problem in problems:
        print(f"FAIL scan-chains: {problem}")

    # Change against the release, for the record only
    if base:
        base_headers, base_cells = base
        base_names = {name for _, _, _, name in base_cells}
        for index in sorted(headers):
            was = base_headers.get(index, (0, 0))
            added = sum(1 for chain, _, kind, name in cells
                        if chain == index and kind == "flop" and name not in base_names)
            print(f"chain {index}: {was[0]} -> {headers[index][0]} flops, {was[1]} -> {headers[index][1]} lockups, "
                  f"{added} flops new")

    if not headers:
        print("FAIL scan-chains: no chain in the table")
        return 1
    lengths = [headers[index][0] for index in sorted(headers)]
    longest = max(lengths)
    shortest = min(lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    summary = f"{sum(lengths)} flops on {len(lengths)} chains of {shortest} to {longest}, spread {spread:.2f}%"
    if longest - shortest > SPREAD * longest:
        print(f"FAIL spread: {summary}, more than {SPREAD:.0%} of the longest ({SPREAD * longest:.1f} flops)")
        problems.append("spread")
    else:
        print(f"PASS spread: {summary}, within {SPREAD:.0%} of the longest ({SPREAD * longest:.1f} flops)")

    if problems:
        print(f"scan-chains: {args.table} fails")
        return 1
    print(f"scan-chains: {args.table} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
