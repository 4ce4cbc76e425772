#!/usr/bin/env python3
"""Signal and clock wiring of a routed DEF on Metal1 to Metal5 only."""

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
ALLOWED_VIAS = ("Via1", "Via2", "Via3", "Via4", "Cont")
KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL signal-layers: {error}")
        return 1

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        print(f"FAIL signal-layers: no NETS section in {args.def_file}")
        return 1

    # Each net runs from '- NAME' to its closing ';'
    bad = {}
    wired = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(2), re.S | re.M):
        name, body = match.groups()
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))
        if not layers:
            continue
        wired += 1
        vias = set(re.findall(r"\)[ \t]+([A-Za-z]\w*)", body)) - KEYWORDS
        wrong = {layer for layer in layers if layer not in ALLOWED}
        wrong |= {via for via in vias if not via.startswith(ALLOWED_VIAS)}
        if wrong:
            bad[name] = sorted(wrong)

    # Ports sit on the bond pads, which the kit draws on TopMetal2
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    port_layers = {}
    if pins:
        for layer in re.findall(r"\+ LAYER (\S+)", pins.group(2)):
            port_layers[layer] = port_layers.get(layer, 0) + 1

    if wired == 0:
        print("FAIL signal-layers: no routed signal net found")
        return 1
    detail = f"{wired} routed nets; port pin shapes by layer {port_layers or 'none'}"
    if bad:
        shown = ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in list(bad.items())[:5])
        print(f"FAIL signal-layers: {len(bad)} nets above Metal5: {shown}; {detail}")
        return 1
    print(f"PASS signal-layers: every signal and clock wire on Metal1 to Metal5; {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
