#!/usr/bin/env python3
"""Manifest of the hand-off views: every file with its size, checksum, stage and commit."""

import argparse
import hashlib
import os
import sys


def expected(corners, modes):
    views = [
        ("gds/satipo_chip.gds", "finish", "make finish, copied from build/flow/final.gds"),
        ("lef/satipo_chip.lef", "views", "flow/views/layout.tcl"),
        ("netlist/satipo_chip.v", "views", "flow/views/layout.tcl, physical-only cells left out"),
        ("netlist/satipo_chip_physical.v", "views", "flow/views/layout.tcl, every cell"),
        ("netlist/satipo_chip_lvs.v", "views", "flow/views/layout.tcl, every cell with supply pins"),
    ]
    for corner in corners:
        views.append((f"lib/satipo_chip_{corner}.lib", "views", "flow/views/liberty.tcl, func"))
    for corner in corners:
        views.append((f"spef/satipo_chip_{corner}.spef", "signoff",
                      f"signoff run, copied from build/signoff/satipo/parasitics/{corner}.spef"))
    for mode in modes:
        views.append((f"sdc/satipo_chip_{mode}.sdc", "committed", f"constraints/{mode}.sdc by flow/views/sdc_view.py"))
    views += [
        ("test/satipo_chip.bsd", "committed", "bsdl/satipo_chip.bsd, written by scripts/gen_bsdl.py"),
        ("test/satipo_chip_walking_ones.svf", "views", "scripts/walking_ones.py"),
        ("test/satipo_chip_scan.txt", "views", "flow/views/scan.tcl"),
    ]
    return views


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()

    views = expected(options.corners, options.modes)
    listed = {path for path, _, _ in views}
    found = set()
    for folder, _, files in os.walk(options.views):
        for name in files:
            found.add(os.path.relpath(os.path.join(folder, name), options.views))
    found.discard("manifest.tsv")

    problems = [f"missing {path}" for path, _, _ in views if path not in found]
    problems += [f"empty {path}" for path, _, _ in views
                 if path in found and os.path.getsize(os.path.join(options.views, path)) == 0]
    problems += [f"unlisted {path}" for path in sorted(found - listed)]
    for problem in problems:
        print(f"FAIL manifest: {problem}")
    if problems:
        sys.exit(1)

    rows = ["file\tbytes\tsha256\tstage\tmade by\tcommit"]
    for path, stage, maker in views:
        full = os.path.join(options.views, path)
        rows.append(f"{path}\t{os.path.getsize(full)}\t{checksum(full)}\t{stage}\t{maker}\t{options.commit}")
    with open(os.path.join(options.views, "manifest.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for path, _, _ in views:
        print(f"manifest: {os.path.getsize(os.path.join(options.views, path)):>12}  {path}")
    print(f"manifest: {len(views)} views at commit {options.commit}")


if __name__ == "__main__":
    main()
