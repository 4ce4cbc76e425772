#!/usr/bin/env python3
"""Before-and-after table of the release's layout, revision B and its steppings.

Reads, from one build folder, signoff's report.json of each level named
(revision B, B0 and B1 when none is), of its extra-rules DRC run when asked
for, and the own checks' logs of those levels, and prints the table of a
run record as reStructuredText. It judges nothing: it copies figures. Any
file, figure or line it expects and does not find stops it with exit status
1, so that no cell of the table is left empty or guessed. Rows that do not
apply to the release's level, which has no start, read "start".

    python3 runs/stepping_table.py build [--extra] [satipo revb revb0 revb1 revb2] > table.rst
"""
import json
import os
import re
import sys

KNOWN = {"satipo": ("satipo", "", "1.0.1 layout"),
         "revb": ("satipo_revb", "revb", "revision B"),
         "revb0": ("satipo_revb0", "revb0", "B0"),
         "revb1": ("satipo_revb1", "revb1", "B1"),
         "revb2": ("satipo_revb2", "revb2", "B2")}
LEVELS = [KNOWN["revb"], KNOWN["revb0"], KNOWN["revb1"]]
EXTRA = False
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "capture", "bist", "extest"]


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def line(path, pattern):
    text = read(path)
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"no line /{pattern}/ in {path}")
    return match


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"no figure {name} in the report of {report['name']}")
    return report["figures"][name]


def item(report, check, name):
    if check not in report["checks"]:
        raise Missing(f"no check {check} in the report of {report['name']}")
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise Missing(f"no item {check} {name} in the report of {report['name']}")


def verdict(report):
    checks = report["checks"]
    passed = sum(1 for c in checks.values() if c["status"] == "pass")
    opened = [k for k, c in checks.items() if c["status"] == "open"]
    failed = [k for k, c in checks.items() if c["status"] == "fail"]
    text = f"{report['verdict']}, {passed} passed"
    if opened:
        text += ", open: " + " ".join(opened)
    if failed:
        text += ", failed: " + " ".join(failed)
    if report["not_run"]:
        text += ", not run: " + " ".join(report["not_run"])
    return text


def antenna(own):
    found = line(os.path.join(own, "antenna", "report.txt"), r"^antenna: (PASS|FAIL), (\d+) markers")
    ratios = [float(m) for m in re.findall(r"ratio ([0-9.]+)", read(os.path.join(own, "antenna", "report.txt")))]
    text = f"{found.group(1).lower()}, {int(found.group(2)):,} markers"
    return text + (f", ratio up to {max(ratios):.1f}" if ratios else "")


def extra_drc(build, level):
    report = json.loads(read(os.path.join(build, "signoff", level + "_drc", "report.json")))
    drc = report["checks"]["drc"]
    broken = [entry["name"] for entry in drc["items"] if entry["status"] != "pass"]
    return drc["status"] + (", " + " ".join(broken) if broken else "")


def column(build, level, folder):
    report = json.loads(read(os.path.join(build, "signoff", level, "report.json")))
    own = os.path.join(build, folder, "own")
    start = folder == ""
    extra = {"antenna, own check": antenna(own)}
    if EXTRA:
        extra["DRC with the kit's extra rules"] = extra_drc(build, level)
    if start:
        cells = "start"
        frozen = ["start"]
    else:
        cells = "{:,}, {:,}, {:,}, {:,}".format(*(int(figure(report, "cells_" + k))
                                          for k in ("added", "removed", "resized", "moved")))
        frozen = [entry["name"] for entry in report["checks"]["frozen"]["items"]
                  if entry["status"] == "pass" and entry["name"] != "listed"]
    equiv = re.match(r"(\d+) of (\d+)", item(report, "equiv", "registers")["text"])
    if not equiv:
        raise Missing(f"equiv registers text of {level} unread")

    def slack(kind, mode, corner):
        return figure(report, f"{kind}_slack_{mode}_{corner}_ns")

    skew, insertion = [], None
    for corner in CORNERS:
        log = os.path.join(own, "clock-tree", f"func.{corner}.log")
        skew.append(line(log, r"^PASS skew\s+([0-9.]+) ns").group(1))
        if corner == CORNERS[0]:
            insertion = line(log, r"^PASS insertion\s+([0-9.]+) ns").group(1)
        line(log, r"^clock-tree func \S+: all passed$")
    if not start:
        chains = line(os.path.join(build, folder, "scan", "chains.log"),
                      r"^PASS spread: \d+ flops on \d+ chains of (\d+) to (\d+), spread ([0-9.]+)%")
    tdm = [float(m) for m in re.findall(r"^PASS tdm_out\[\d+\]\s+valid ([0-9.]+) ns",
                                        read(os.path.join(own, "tdm-out-valid", CORNERS[0] + ".log")), re.M)]
    if len(tdm) != 8:
        raise Missing(f"{len(tdm)} tdm_out lines for {level}, 8 expected")
    vdd = line(os.path.join(own, "ir.log"), r"^PASS VDD\s+([0-9.]+) mV").group(1)
    vss = line(os.path.join(own, "ir.log"), r"^PASS VSS\s+([0-9.]+) mV").group(1)
    if folder in ("", "revb"):
        spares = "no spares"
    else:
        use = line(os.path.join(build, folder, "spare-map", "spare-map.log"),
                   r"^spares: (\d+) cells in \d+ clusters.*, \d+ free, (\d+) used")
        spares = f"{use.group(2)} of {int(use.group(1)):,}"
    lvs = item(report, "lvs", "top/satipo_chip")
    pending = [f"{k} {e['name']}" for k, c in report["checks"].items()
               if c["status"] == "open" for e in c["items"] if e["status"] != "pass"]
    return {
        "verdict": verdict(report),
        "cells added, removed, resized, moved": cells,
        "nets rerouted": "start" if start else f"{int(figure(report, 'nets_rerouted')):,}",
        "``frozen`` items kept": ", ".join(frozen),
        "equivalence, registers": f"{int(equiv.group(1)):,} of {int(equiv.group(2)):,}",
        **{f"{kind} WNS ``{mode}``, slow / typ / fast": "{:+.3f} / {:+.3f} / {:+.3f} ns".format(
            *(slack(kind, mode, corner) for corner in CORNERS))
           for kind in ("setup", "hold") for mode in MODES},
        "own clock skew slow / typ / fast": " / ".join(skew) + " ns",
        "own clock insertion, slow": insertion + " ns",
        "scan chains, spread": "start" if start else f"{chains.group(1)} to {chains.group(2)}, {chains.group(3)}%",
        "utilization": "{:.2f}%".format(figure(report, "utilisation_pct")),
        "spares in use": spares,
        "DRC check, LVS check": f"{report['checks']['drc']['status']}, {report['checks']['lvs']['status']}",
        "LVS top": lvs["text"],
        "IR drop (signoff) / own VDD, VSS": "{:.3f} / {}, {} mV".format(figure(report, "ir_drop_mv"), vdd, vss),
        "TDM output valid, slow": f"{max(tdm):.3f} ns",
        **extra,
        "open items": "; ".join(pending) if pending else "none",
    }


def table(rows, columns):
    widths = [max(len(r) for r in rows)] + [max(len(c[r]) for r in rows) for c in columns]
    heads = ["figure"] + [name for _, _, name in LEVELS]
    widths = [max(w, len(h)) for w, h in zip(widths, heads)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    for r in rows:
        cells = [r] + [c[r] for c in columns]
        out.append("  ".join(x.ljust(w) for x, w in zip(cells, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    global LEVELS, EXTRA
    names = [name for name in sys.argv[2:] if name != "--extra"]
    EXTRA = "--extra" in sys.argv[2:]
    if len(sys.argv) < 2 or any(name not in KNOWN for name in names):
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    build = sys.argv[1]
    if names:
        LEVELS = [KNOWN[name] for name in names]
    try:
        columns = [column(build, level, folder) for level, folder, _ in LEVELS]
    except (Missing, KeyError, ValueError) as error:
        print(f"stepping-table: FAIL: {error}", file=sys.stderr)
        return 1
    print(f".. Generated by runs/stepping_table.py from {build}.")
    print()
    print(table(list(columns[0].keys()), columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
