"""Count the markers of the antenna deck's report: antenna_report.py REPORT.lyrdb"""

import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
# the deck's cumulative ratio property at each layer
SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
SUMS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))

RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])


def main():
    root = ElementTree.parse(sys.argv[1]).getroot()
    categories = {element.findtext("name") for element in root.iter("category") if element.findtext("name")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"antenna: FAIL, the report lacks {len(missing)} rules, first {missing[0]}")
        return 1

    markers = {}
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        values = [element.text or "" for element in item.iter("value")]
        numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", values[0] if values else "")]
        where = f"({numbers[0]:.3f}, {numbers[1]:.3f})" if len(numbers) >= 2 else "(no position)"
        ratio = None
        key = SUMS.get(rule.split("_", 1)[-1])
        for value in values[1:]:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == key:
                ratio = float(found.group(2))
        markers.setdefault(rule, []).append((ratio if ratio is not None else -1.0, where))

    unknown = sorted(set(markers) - set(RULES))
    if unknown:
        print(f"antenna: FAIL, markers of rules not expected: {', '.join(unknown)}")
        return 1
    for rule in RULES:
        if rule in markers:
            found = sorted(markers[rule], reverse=True)
            shown = "; ".join(f"{where} ratio {ratio:.1f}" if ratio >= 0 else where for ratio, where in found[:5])
            print(f"antenna: {rule}: {len(found)} markers, at {shown} um")
    total = sum(len(found) for found in markers.values())
    if total:
        print(f"antenna: FAIL, {total} markers in {len(markers)} rules")
        return 1
    print(f"antenna: PASS, 0 markers in {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
