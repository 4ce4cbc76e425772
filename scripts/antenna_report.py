"""Count the markers of the antenna deck's report: antenna_report.py REPORT.lyrdb"""

import re
import sys
import xml.etree.ElementTree as ElementTree

RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be"
            for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
         + [f"Ant.{rule}_{layer}" for rule in "df"
            for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")])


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
        value = item.findtext("values/value") or ""
        numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", value)]
        where = f"({numbers[0]:.3f}, {numbers[1]:.3f})" if len(numbers) >= 2 else "(no position)"
        markers.setdefault(rule, []).append(where)

    unknown = sorted(set(markers) - set(RULES))
    if unknown:
        print(f"antenna: FAIL, markers of rules not expected: {', '.join(unknown)}")
        return 1
    for rule in RULES:
        if rule in markers:
            shown = "; ".join(markers[rule][:5])
            print(f"antenna: {rule}: {len(markers[rule])} markers, at {shown} um")
    total = sum(len(found) for found in markers.values())
    if total:
        print(f"antenna: FAIL, {total} markers in {len(markers)} rules")
        return 1
    print(f"antenna: PASS, 0 markers in {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
