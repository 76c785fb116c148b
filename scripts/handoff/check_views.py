#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": 1.12, "fast": 0.88}
MODES = ("func", "shift")
TOP = "merlot_dce"
SIGNAL_LAYERS = {"north": "Metal2", "south": "Metal2", "west": "Metal3"}
CHIP_LAYERS = {"TopMetal2"}
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def item(self, name, ok, text=""):
        self.lines.append(f"{name:28} {'PASS' if ok else 'FAIL'}  {text}".rstrip())
        self.failed |= not ok


def tcl_list(settings, name):
    found = re.search(rf"^set {name} \{{(.*?)\}}", settings, re.M)
    if not found:
        raise SystemExit(f"check_views: {name} is not set in the flow settings")
    return found[1].split()


def tcl_number(settings, name):
    found = re.search(rf"^set {name} ([0-9.]+)", settings, re.M)
    if not found:
        raise SystemExit(f"check_views: {name} is not set in the flow settings")
    return float(found[1])


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef(path):
    text = re.sub(r"#.*", "", path.read_text())
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not macro:
        return None
    body = macro[1]
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", pin):
            for rect in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        gate = re.search(r"ANTENNAGATEAREA ([0-9.eE+-]+)", pin)
        diff = re.search(r"ANTENNADIFFAREA ([0-9.eE+-]+)", pin)
        pins[name] = {
            "direction": direction[1] if direction else None,
            "use": use[1] if use else None,
            "gate": float(gate[1]) if gate else None,
            "diff": float(diff[1]) if diff else None,
            "shapes": shapes,
        }
    obstruction = {}
    found = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    if found:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", found[1]):
            obstruction.setdefault(layer, []).extend(
                tuple(map(float, rect)) for rect in re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)", rects))
    return {"size": tuple(map(float, size.groups())) if size else None, "pins": pins, "obs": obstruction}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(report, lef, settings, netlist):
    if lef is None:
        report.item("lef/macro", False, f"no MACRO {TOP}")
        return
    width, height = lef["size"]
    pins = lef["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    report.item("lef/pins", len(signals) > 0, f"{len(signals)} signal pins")

    # antenna data
    # An input that no cell of the netlist reads has no gate to give.
    unloaded = sorted(name for name, pin in signals.items()
                      if pin["direction"] == "INPUT" and not re.search(rf"\(\s*{re.escape(name)}\s*\)", netlist))
    lacking = [name for name, pin in signals.items() if name not in unloaded and (
               (pin["direction"] == "INPUT" and not pin["gate"]) or (pin["direction"] == "OUTPUT" and not pin["diff"])
               or pin["direction"] not in ("INPUT", "OUTPUT"))]
    report.item("lef/antenna", not lacking and bool(netlist),
                f"{len(signals) - len(lacking) - len(unloaded)} of {len(signals)} signal pins with gate (inputs) or "
                f"diffusion (outputs) area, {len(unloaded)} inputs without load"
                + (f"; not: {', '.join(sorted(lacking)[:5])}" if lacking else "") + ("" if netlist else "; no netlist to read"))

    # edges and layers
    groups = [("north", tcl_list(settings, name)) for name in ("north_west_pins", "north_center_pins", "north_east_pins")]
    groups += [("south", tcl_list(settings, "south_center_pins"))]
    groups += [("west", tcl_list(settings, name)) for name in ("west_bus_pins", "west_scan_pins")]
    misplaced = []
    for name, pin in signals.items():
        edges = {edge for edge, patterns in groups if any(matches(pattern, name.split("[")[0]) or matches(pattern, name)
                                                          for pattern in patterns)}
        if len(edges) != 1 or not pin["shapes"]:
            misplaced.append(f"{name} (no single edge)")
            continue
        edge = edges.pop()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            touches = {"north": abs(y1 - height) < 1e-3, "south": abs(y0) < 1e-3, "west": abs(x0) < 1e-3}[edge]
            if layer != SIGNAL_LAYERS[edge] or not touches:
                misplaced.append(f"{name} ({layer} at {x0} {y0}, wanted {SIGNAL_LAYERS[edge]} on the {edge} edge)")
    report.item("lef/pin_edges", not misplaced, f"{len(signals) - len(misplaced)} of {len(signals)} on their edge and layer"
                + (f"; not: {', '.join(misplaced[:3])}" if misplaced else ""))

    # supply pins
    pitch = tcl_number(settings, "supply_pitch")
    stripe_width = tcl_number(settings, "supply_width")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin:
            report.item(f"lef/supply/{name}", False, "no pin")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        full = sorted(shape[1] for shape in pin["shapes"]
                      if shape[0] == "TopMetal1" and shape[2] <= 1e-3 and shape[4] >= height - 1e-3
                      and abs(shape[3] - shape[1] - stripe_width) < 1e-3)
        gaps = {round(b - a, 2) for a, b in zip(full, full[1:])}
        wanted = int((width - stripe_width) // pitch)
        ok = pin["use"] == use and layers == {"TopMetal1"} and len(full) >= wanted and gaps <= {round(pitch, 2)}
        report.item(f"lef/supply/{name}", ok, f"USE {pin['use']}, layers {', '.join(sorted(layers))}, "
                    f"{len(full)} full-height stripes (at least {wanted}), pitch {', '.join(map(str, sorted(gaps)))} um")

    # obstructions
    obstruction = lef["obs"]
    chip = sorted(CHIP_LAYERS & obstruction.keys())
    report.item("lef/chip_layers_free", not chip, "TopMetal2 free" if not chip else f"obstructed: {', '.join(chip)}")
    for layer in MACRO_LAYERS:
        rects = obstruction.get(layer, [])
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        holes = [shape[1:] for pin in pins.values() for shape in pin["shapes"] if shape[0] == layer]
        hit = [hole for hole in holes if any(overlap(hole, rect) for rect in rects)]
        reach = bool(rects) and max(rect[2] for rect in rects) >= width - 1e-3 and max(rect[3] for rect in rects) >= height - 1e-3 \
            and min(rect[0] for rect in rects) <= 1e-3 and min(rect[1] for rect in rects) <= 1e-3
        share = area / (width * height)
        # each pin may leave its shape and a spacing of at most 2 um open
        open_area = sum((x1 - x0 + 4) * (y1 - y0 + 4) for x0, y0, x1, y1 in holes)
        ok = reach and area >= width * height - open_area - 1e-3 and not hit
        report.item(f"lef/obstruction/{layer}", ok, f"{100 * share:.1f}% of the outline, "
                    f"{'reaches' if reach else 'does not reach'} every edge, {len(hit)} pin shapes covered")


def read_liberty(path):
    text = path.read_text()
    library = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    cell = re.search(rf"cell\s*\(\s*\"?{TOP}\"?\s*\)", text)
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text))
    for bus, body in re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", text):
        found = re.search(rf"type\s*\(\s*\"?{body}\"?\s*\)\s*\{{(.*?)\}}", text, re.S)
        if found:
            low, high = sorted(int(value) for value in re.findall(r"bit_(?:from|to)\s*:\s*(\d+)", found[1]))
            pins |= {f"{bus}[{bit}]" for bit in range(low, high + 1)}
    tree = {}
    tree_fall = {}
    for pin, body in re.findall(r"\bpin\s*\(\s*\"?(clk_core|hclk)\"?\s*\)\s*\{(.*?)\n    \}", text, re.S):
        for kind, rise, fall in re.findall(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*"
                                           r"values\(\"([-0-9.eE+]+)\"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*"
                                           r"values\(\"([-0-9.eE+]+)\"\)", body):
            tree[(pin, kind)] = float(rise)
            tree_fall[(pin, kind)] = float(fall)
    return {"library": library[1] if library else None, "cell": bool(cell), "pins": pins, "tree": tree, "tree_fall": tree_fall,
            "setup": len(re.findall(r"timing_type\s*:\s*setup_rising", text)),
            "hold": len(re.findall(r"timing_type\s*:\s*hold_rising", text))}


def spef_total(path):
    text = path.read_text()
    design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
    unit = re.search(r"^\*C_UNIT ([0-9.]+) (\w+)", text, re.M)
    totals = [float(value) for value in re.findall(r"^\*D_NET \S+ ([0-9.eE+-]+)", text, re.M)]
    scale = float(unit[1]) * {"PF": 1.0, "FF": 1e-3}.get(unit[2].upper(), float("nan")) if unit else float("nan")
    return design[1] if design else None, len(totals), sum(totals) * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    settings = Path(arguments.settings).read_text()
    report = Report()

    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"] + [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{TOP}.{mode}.sdc" for mode in MODES]
    absent = [name for name in names if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    report.item("files", not absent, f"{len(names) - len(absent)} of {len(names)}" + (f"; missing {', '.join(absent)}" if absent else ""))

    lef = read_lef(folder / f"{TOP}.lef") if (folder / f"{TOP}.lef").is_file() else None
    netlist = (folder / f"{TOP}.v").read_text() if (folder / f"{TOP}.v").is_file() else ""
    check_lef(report, lef, settings, netlist)
    signals = {name for name, pin in (lef or {"pins": {}})["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # timing views
    trees = {}
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.lib"
        if not path.is_file():
            report.item(f"liberty/{corner}", False, "missing")
            continue
        view = read_liberty(path)
        trees[corner] = view["tree"]
        unmatched = sorted(signals - view["pins"])
        ok = view["library"] == f"{TOP}_{corner}" and view["cell"] and not unmatched and view["setup"] and view["hold"] \
            and len(view["tree"]) == 4
        report.item(f"liberty/{corner}", ok, f"library {view['library']}, {len(view['pins'])} pins, "
                    f"{view['setup']} setup and {view['hold']} hold arcs, clock tree arcs "
                    + ", ".join(f"{pin} {kind} {value:.3f}" for (pin, kind), value in sorted(view["tree"].items()))
                    + (f"; LEF pins missing: {', '.join(unmatched[:3])}" if unmatched else ""))
        ranges = [(pin, edge, arcs[(pin, "min")], arcs[(pin, "max")]) for pin in ("clk_core", "hclk")
                  for edge, arcs in (("rise", view["tree"]), ("fall", view["tree_fall"]))
                  if (pin, "min") in arcs and (pin, "max") in arcs]
        reversed_arcs = [f"{pin} {edge}" for pin, edge, low, high in ranges if high < low]
        report.item(f"liberty/{corner}/tree_order", len(ranges) == 4 and not reversed_arcs,
                    ", ".join(f"{pin} {edge} {low:.3f} to {high:.3f}" for pin, edge, low, high in ranges)
                    + (f"; max below min: {', '.join(reversed_arcs)}" if reversed_arcs else "")
                    + ("" if len(ranges) == 4 else f"; {len(ranges)} of 4 min and max pairs"))
    if len(trees) == 2 and trees["slow"] and trees["fast"]:
        slower = all(trees["slow"].get(key, 0) > trees["fast"].get(key, 0) for key in trees["slow"])
        report.item("liberty/corners_apart", slower, "every clock tree arc longer at the slow corner" if slower
                    else "the fast view's clock tree is not faster, as if both were timed at one corner")

    # parasitics
    totals = {}
    for corner in CORNERS:
        path = folder / f"{TOP}_{corner}.spef"
        if path.is_file():
            totals[corner] = spef_total(path)
            design, nets, farads = totals[corner]
            report.item(f"spef/{corner}", design == TOP and nets > 0, f"design {design}, {nets} nets, {farads:.3f} pF in all")
    if len(totals) == 2:
        ratio = totals["slow"][2] / totals["fast"][2] if totals["fast"][2] else float("nan")
        wanted = CORNERS["slow"] / CORNERS["fast"]
        ok = totals["slow"][1] == totals["fast"][1] and abs(ratio / wanted - 1) < 0.01
        report.item("spef/corners_apart", ok, f"slow over fast capacitance {ratio:.4f} (wanted {wanted:.4f})")

    # constraints
    for mode in MODES:
        path = folder / f"{TOP}.{mode}.sdc"
        if path.is_file():
            text = path.read_text()
            clocks = set(re.findall(r"create_clock\b.*?-name\s+(\w+)", text))
            outside = re.findall(r"^\s*source\s+(\S+)", text, re.M)
            ok = clocks == {"clk_core", "hclk"} and not outside
            report.item(f"sdc/{mode}", ok, f"clocks {', '.join(sorted(clocks))}" + (f"; sources {outside[0]}" if outside else ""))

    # netlist
    if netlist:
        fill = len(re.findall(r"^\s*sg13g2_fill_\d+\s", netlist, re.M))
        report.item("netlist", re.search(rf"^module {TOP}\b", netlist, re.M) is not None and not fill, f"{fill} fill cells")

    # layout
    path = folder / f"{TOP}.gds"
    if path.is_file() and lef:
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(str(path))
            top = layout.cell(TOP)
            box = top.dbbox() if top else None
            ok = box is not None and abs(box.width() - lef["size"][0]) < 0.01 and abs(box.height() - lef["size"][1]) < 0.01
            report.item("gds", ok, f"cell {TOP} {box.width():.2f} x {box.height():.2f} um" if box else f"no cell {TOP}")
        except ImportError:
            report.item("gds", False, "no klayout module in this Python")

    report.lines.append("FAIL" if report.failed else "PASS")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
