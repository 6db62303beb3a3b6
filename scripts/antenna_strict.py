#!/usr/bin/env python3
"""Antenna rules on the GDS, with each driver or diode counted only from the metal that joins it.

The kit's antenna deck (IHP SG13G2 KLayout rule decks, antenna.drc) marks a net as protected when
any diffusion joins it, at whatever layer. A gate whose lower metal reaches the driver or a diode
only through a higher metal is then judged by the looser rule with a diode, or not at all. This
check writes a stricter copy of that deck at run time, outside the repository: a layer's metal
counts towards a gate's ratio unless a diode or driver already joins the gate through the layers up
to that one, and the ratio is held to the limit without a diode (Ant.b, Ant.d). It runs the copy on
the whole GDS, macros included, so that it also sees the wires and gates inside the SRAMs.

Every marker of the copy is listed with its rule, position and ratio where the report gives one.
The check fails on any marker, on a deck whose text no longer matches the substitutions, and on a
run of KLayout that fails or leaves no report.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The three edits that make the kit's deck strict, each of which must match exactly once
SUBSTITUTIONS = [
    # No net counts as protected as a whole
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's ratio sees the diffusion joined through the layers up to it
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # and counts that layer's area only while no diffusion is joined
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out):
    text = kit_deck.read_text()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != 1:
            sys.exit(f"antenna: the kit's deck has {count} matches for {pattern!r}, not one")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna: the kit's deck has {count} script_dir lines, not one")
    out.write_text(text)


# The value that each rule holds to its limit, by the layer in the rule's name
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def markers(report):
    """The report's markers: a list of (rule, x, y, ratio)."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna: cannot read the report {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna: the report {report} has no categories or items section")
    names = [category.findtext("name") for category in categories.iter("category")]
    if not any(name and name.startswith("Ant.b") for name in names):
        sys.exit(f"antenna: the report {report} has no Ant.b category, so the deck did not run its rules")
    found = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        x = y = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text.strip())
            box = re.search(r"\(([-\d.]+),([-\d.]+)", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif box and x is None:
                x, y = float(box.group(1)), float(box.group(2))
        layer = rule.split("_", 1)[-1]
        key = RATIO_KEYS.get(layer)
        if x is None or key not in values:
            sys.exit(f"antenna: cannot read the position or ratio of a {rule} marker in {report}")
        found.append((rule, x, y, values[key]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", default="darlingtonia")
    parser.add_argument("--out", default="build/checks/antenna")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("antenna: PDK_ROOT is not set")
    kit_deck = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        sys.exit(f"antenna: no kit deck at {kit_deck}")
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        sys.exit(f"antenna: no layout at {gds}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "strict.drc"
    report = out / "antenna.lyrdb"
    log = out / "klayout.log"
    strict_deck(kit_deck, deck)
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"log={out / 'deck.log'}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"antenna: KLayout failed with status {status}, see {log}")
    if not report.is_file():
        sys.exit(f"antenna: KLayout left no report, see {log}")

    found = markers(report)
    # One line for each gate: its worst ratio, and the first layer where it is over the limit
    gates = {}
    for rule, x, y, ratio in found:
        gates.setdefault((x, y), []).append((rule, ratio))
    lines = []
    for (x, y), rules in sorted(gates.items(), key=lambda entry: -max(r for _, r in entry[1])):
        worst_rule, worst = max(rules, key=lambda entry: entry[1])
        first_rule, first = rules[0]
        lines.append(f"gate at ({x:.2f}, {y:.2f}) um: {worst:.0f} by {worst_rule}, "
                     f"first over the limit by {first_rule} at {first:.0f}")
    lines.append(f"{len(gates)} gates with {len(found)} antenna markers in {gds}, with drivers and diodes "
                 f"counted from the metal that joins them")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
