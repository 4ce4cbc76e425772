"""SRAM LEFs as the flow reads them: macro_lef.py --output-dir DIR LEF...

The kit states on each SRAM input the cumulative antenna ratio that the
macro's own wiring already gives its gates (ANTENNAMAXAREACAR, up to 82 of
the 200 allowed), and OpenROAD's checker leaves it out. Each input's gate
area is cut in proportion here, so that the router's check and repair hold
the outside wire to what the macro leaves over, less a margin.
"""

import argparse
import os
import re

LIMIT = 200.0
MARGIN = 10.0


def scaled_pin(match):
    body = match.group(0)
    if "DIRECTION INPUT" not in body:
        return body
    ratios = [float(value) for value in re.findall(r"ANTENNAMAXAREACAR ([\d.]+)", body)]
    if not ratios:
        return body
    share = (LIMIT - max(ratios) - MARGIN) / LIMIT
    if share <= 0.0:
        raise SystemExit(f"macro_lef: {match.group(1)} leaves no ratio to its wire")
    return re.sub(r"(ANTENNAGATEAREA )([\d.]+)", lambda gate: f"{gate.group(1)}{float(gate.group(2)) * share:.6f}", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.output_dir, exist_ok=True)
    for source in arguments.lefs:
        with open(source) as handle:
            text = handle.read()
        pins = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.S | re.M)
        scaled = pins.sub(scaled_pin, text)
        inputs = sum(1 for match in pins.finditer(text) if "DIRECTION INPUT" in match.group(0))
        changed = sum(1 for old, new in zip(pins.finditer(text), pins.finditer(scaled)) if old.group(0) != new.group(0))
        if changed == 0:
            raise SystemExit(f"macro_lef: no input of {source} has an antenna ratio")
        target = os.path.join(arguments.output_dir, os.path.basename(source))
        # written beside and renamed, since parallel builds may read it
        partial = f"{target}.{os.getpid()}"
        with open(partial, "w") as handle:
            handle.write(f"# written by flow/macro_lef.py from {source}\n")
            handle.write(scaled)
        os.replace(partial, target)
        print(f"macro_lef: {os.path.basename(source)}: {changed} of {inputs} inputs scaled")


if __name__ == "__main__":
    main()
