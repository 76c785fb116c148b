#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{layer}" for layer in LAYERS for kind in "be"]
         + [f"Ant.{kind}_{cut}" for cut in CUTS for kind in "df"])
STRICT_EDITS = ["put('has_diode', 0)", '{ "d" => diode, var =>', "area(d) > 0.16 ? 0 : area("]


class Unreadable(Exception):
    pass


def read_markers(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing marker database {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")
    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise Unreadable(f"{path.name}: {len(missing)} rules did not run, the first {missing[0]}")
    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        polygon = ""
        ratio = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match and (match.group(1).startswith("sum_") or match.group(1).endswith("_ratio")):
                ratio = max(ratio, float(match.group(2)))
        markers.append((rule, polygon, ratio))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--strict", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--strict-deck", required=True)
    args = parser.parse_args()

    lines = ["Antenna rules of the kit's KLayout deck", "", f"layout: {args.gds}"]
    failures = []
    try:
        if args.status != 0:
            raise Unreadable("KLayout stopped on a deck (see kit.log and strict.log)")
        strict_deck = Path(args.strict_deck).read_text()
        if any(strict_deck.count(edit) != 1 for edit in STRICT_EDITS):
            raise Unreadable("the stricter copy of the deck was not made, since the kit's deck has changed")
        kit = read_markers(args.kit)
        strict = read_markers(args.strict)
    except (Unreadable, OSError) as error:
        lines += [f"cannot judge: {error}", "FAIL"]
        Path(args.out).write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1)

    lines.append(f"kit deck: {len(RULES)} rules, {len(kit)} markers")
    for rule, polygon, ratio in kit:
        failures.append(f"kit deck {rule} at {polygon}, ratio {ratio:.3f}")
        lines.append(f"  {rule}  {polygon}  ratio {ratio:.3f}")
    gates = {}
    for rule, polygon, ratio in strict:
        gates[polygon] = max(gates.get(polygon, 0.0), ratio)
    worst = max(gates.values(), default=0.0)
    lines.append(f"stricter copy (not judged): {len(strict)} markers on {len(gates)} gates, "
                 f"worst cumulative ratio {worst:.3f}")
    for polygon, ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
        lines.append(f"  {polygon}  ratio {ratio:.3f}")
    lines.append("")
    lines.extend(failures)
    lines.append("FAIL" if failures else "PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
