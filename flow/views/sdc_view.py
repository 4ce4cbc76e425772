#!/usr/bin/env python3
"""SDC view of one mode: the committed constraints with the files they source written in place."""

import argparse
import re
import subprocess
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
BOARD = ("set_driving_cell", "set_drive", "set_input_transition", "set_load")
BOARD_LINE = re.compile(rf"^\s*({'|'.join(BOARD)})\b")
BOARD_WORD = re.compile(rf"\b({'|'.join(BOARD)})\b")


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


# The timing model leaves the board to its user, so each board command is
# commented out. A board command that is not the first word of its line
# can't be taken out this way and stops the view.
def without_board(lines):
    kept = []
    continued = False
    for line in lines:
        if continued or BOARD_LINE.match(line):
            kept.append(f"# for the user of the model: {line.strip()}")
            continued = line.rstrip().endswith("\\")
            continue
        if BOARD_WORD.search(line.split("#", 1)[0]):
            sys.exit(f"sdc_view: can't leave out the board command in: {line.strip()}")
        kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode")
    parser.add_argument("--output", required=True)
    parser.add_argument("--model", action="store_true",
                        help="leave out the board's drivers, input transitions and loads, for the timing model")
    options = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()

    # A view names its commit, so the checkout's constraints must be the
    # committed ones.
    changed = subprocess.run(["git", "status", "--porcelain", "--", "constraints"],
                             capture_output=True, text=True, check=True).stdout
    if changed:
        sys.exit(f"sdc_view: constraints/ differs from commit {commit}:\n{changed}")

    path = f"constraints/{options.mode}.sdc"
    header = f"# satipo_chip, mode {options.mode}: {path} at commit {commit}, sourced files in place"
    lines = expand(commit, path, set())
    if options.model:
        header += ", board drivers, input transitions and loads left out for the timing model"
        lines = without_board(lines)
    lines = [header] + lines
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sdc_view: {options.output}")


if __name__ == "__main__":
    main()
