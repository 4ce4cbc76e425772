#!/usr/bin/env python3
"""Tracked files of the checkout that differ from its commit, each with the reason it may."""

import subprocess
import sys

# A file here is rewritten by the release procedure and feeds no view.
EXPECTED = {
    "runs/signoff.csv": "rewritten by make signoff SIGNOFF_FLAGS=--record as the record of the run, read by no view",
}


def commit():
    return subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()


def differing():
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    files = []
    for line in status.splitlines():
        path = line[3:].split(" -> ")[-1]
        files.append((line[:2].strip(), path, EXPECTED.get(path)))
    return files


def check():
    files = differing()
    unexpected = [(state, path) for state, path, reason in files if reason is None]
    for state, path in unexpected:
        print(f"FAIL checkout: {path} ({state}) differs from commit {commit()[:7]}, so the views may not come from it")
    return files, not unexpected


if __name__ == "__main__":
    files, clean = check()
    for state, path, reason in files:
        if reason:
            print(f"checkout: {path} ({state}) differs from the commit, {reason}")
    if not clean:
        sys.exit(1)
    print(f"checkout: views from commit {commit()}")
