#!/usr/bin/env python3
"""SDC view of one mode: the committed constraints with the files they source written in place."""

import argparse
import re
import subprocess
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def committed(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"sdc_view: {path} is not committed at {commit}")
    return result.stdout


def expand(commit, path, seen):
    if path in seen:
        sys.exit(f"sdc_view: {path} sources itself")
    if not path.startswith("constraints/"):
        sys.exit(f"sdc_view: {path} is outside constraints/")
    lines = []
    for line in committed(commit, path).splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {match.group(1)}")
            lines.extend(expand(commit, match.group(1), seen | {path}))
            lines.append(f"# end of {match.group(1)}")
        else:
            lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()

    # The timing views are written from the working tree's constraints,
    # so they must be the committed ones.
    changed = subprocess.run(["git", "status", "--porcelain", "--", "constraints"],
                             capture_output=True, text=True, check=True).stdout
    if changed:
        sys.exit(f"sdc_view: constraints/ differs from commit {commit}:\n{changed}")

    path = f"constraints/{options.mode}.sdc"
    lines = [f"# satipo_chip, mode {options.mode}: {path} at commit {commit}, sourced files in place"]
    lines += expand(commit, path, set())
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sdc_view: {options.output}")


if __name__ == "__main__":
    main()
