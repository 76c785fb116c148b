#!/usr/bin/env python3
# usage: instances.py RTL_DIR WORK_DIR
# Writes WORK_DIR/plan.tsv, one check for each parameter set of the arithmetic
# units in the design below merlot_dce, and fails on any instance whose
# source or parameters it cannot find.
import collections
import os
import re
import subprocess
import sys

UNITS = ("booth_rows", "carry_save_tree", "carry_save_reduce", "square_sum", "prefix_adder")
EXHAUSTIVE = ("booth_rows", "square_sum")
EXHAUSTIVE_LIMIT = 28

# parameters that follow from the widths of the unit's ports
DERIVED = {
    "booth_rows": lambda w: {
        "DIGITS": w["multiplier"] // 2,
        "MULTIPLICAND_WIDTH": w["multiplicand"],
        "WIDTH": w["rows"] // (w["multiplier"] // 2),
    },
    "carry_save_tree": lambda w: {"ROWS": w["rows"] // w["total"], "WIDTH": w["total"]},
    "carry_save_reduce": lambda w: {"ROWS": w["rows"] // w["sum"], "WIDTH": w["sum"]},
    "square_sum": lambda w: {"WIDTH": w["first"] // 2, "SUM_WIDTH": w["sum"]},
    "prefix_adder": lambda w: {"WIDTH": w["a"]},
}

errors = []


def error(message):
    errors.append(message)
    print(f"instances: {message}", file=sys.stderr)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal(text):
    """Value of a plain number, or None."""
    text = text.strip().replace("_", "")
    if re.fullmatch(r"\d+", text):
        return int(text)
    match = re.fullmatch(r"(\d*)'([bdh])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)])
    if text == "'0":
        return 0
    return None


def read_sources(rtl):
    sources = {}
    for name in sorted(os.listdir(rtl)):
        if name.endswith(".sv"):
            with open(os.path.join(rtl, name)) as handle:
                sources[name] = strip_comments(handle.read())
    return sources


def unit_parameters(sources):
    """Declared parameters of each unit: name -> (type, default)."""
    declared = {}
    for unit in UNITS:
        text = sources.get(f"{unit}.sv")
        if text is None:
            error(f"no rtl/{unit}.sv")
            continue
        header = re.search(r"\bmodule\s+" + unit + r"\s*#\s*\((.*?)\)\s*\(", text, re.S)
        declared[unit] = {}
        if header:
            for kind, name, default in re.findall(
                    r"parameter\s+(int|bit|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^,\n]+)", header.group(1)):
                declared[unit][name] = (re.sub(r"\s+", "", kind), default.strip())
    return declared


def source_instances(sources):
    """Instances written in the sources: (file, instance) -> overrides."""
    found = {}
    pattern = re.compile(r"\b(" + "|".join(UNITS) + r")\s*(?:#\s*\((.*?)\))?\s*(\w+)\s*\(", re.S)
    for file, text in sources.items():
        for match in pattern.finditer(text):
            before = text[:match.start()].rstrip()
            if before.endswith("module"):
                continue
            overrides = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2) or ""))
            found[(file, match.group(3))] = (match.group(1), overrides)
    return found


def elaborate(rtl, sources, work):
    """Unit cells of the hierarchy below merlot_dce, with their port widths."""
    defined = set()
    for text in sources.values():
        defined.update(re.findall(r"\bmodule\s+(\w+)", text))

    # external cells as empty boxes, their ports taken from the instances
    external = collections.defaultdict(set)
    for text in sources.values():
        for name, body in re.findall(r"^\s*(\w+)\s+\w+\s*\((\s*\.\w+\s*\(.*?)\);", text, re.M | re.S):
            if name not in defined and name not in ("module", "assign"):
                external[name].update(re.findall(r"\.(\w+)\s*\(", body))
    stubs = os.path.join(work, "external_cells.v")
    with open(stubs, "w") as handle:
        for name, ports in sorted(external.items()):
            port_list = ", ".join(sorted(ports))
            handle.write(f"(* blackbox *) module {name}({port_list});\n  input {port_list};\nendmodule\n")

    files = [os.path.join(rtl, "merlot_pkg.sv")] + [
        os.path.join(rtl, name) for name in sources if name != "merlot_pkg.sv"]
    cells_file = os.path.join(work, "cells.txt")
    ports_file = os.path.join(work, "ports.txt")
    types = " ".join(f"t:{unit}$*" for unit in UNITS)
    ports = " ".join(f"{unit}$*/x:*" for unit in UNITS)
    script = os.path.join(work, "instances.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {stubs}\n")
        handle.write(f"read_slang {' '.join(files)} --top merlot_dce --keep-hierarchy\n")
        handle.write(f"tee -q -o {cells_file} dump {types}\n")
        handle.write(f"tee -q -o {ports_file} dump {ports}\n")
    log = os.path.join(work, "instances.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        error(f"elaboration failed, see {log}")
        return [], {}

    widths = collections.defaultdict(dict)
    module = None
    for line in open(ports_file):
        match = re.match(r"module \\(\S+)", line)
        if match:
            module = match.group(1)
        match = re.match(r"\s*wire (?:width (\d+) )?(?:input|output|inout) \d+ \\(\w+)", line)
        if match and module:
            widths[module][match.group(2)] = int(match.group(1) or 1)

    cells = []
    source = None
    cell = None
    for line in open(cells_file):
        match = re.match(r'\s*attribute \\src "(.*?):(\d+)', line)
        if match:
            source = os.path.basename(match.group(1))
        match = re.match(r"\s*cell \\(\S+) \\(\S+)", line)
        if match:
            cell = {"type": match.group(1), "name": match.group(2), "file": source, "connections": {}}
            cells.append(cell)
        match = re.match(r"\s*connect \\(\w+) (.*)", line)
        if match and cell is not None:
            cell["connections"][match.group(1)] = match.group(2).strip()
        if line.strip() == "end":
            cell = None
    return cells, widths


def cell_parameters(path, declared, overrides, derived):
    """Parameter name -> (type, value) of one cell, or None."""
    unknown = set(overrides) - set(declared)
    if unknown:
        error(f"{path}: unknown parameters {sorted(unknown)}")
        return None
    parameters = {}
    for name, (kind, default) in declared.items():
        text = overrides.get(name, default)
        value = literal(text)
        if name in derived:
            if value is not None and value != derived[name]:
                error(f"{path}: {name} is {text} in the source but {derived[name]} in the design")
            value = derived[name]
        if value is None:
            error(f"{path}: value of {name} ({text}) not known")
            return None
        parameters[name] = (kind, value)
    return parameters


def setting_text(path, name, parameters):
    """NAME=VALUE as Verilator and slang take it, sized to the parameter."""
    kind, value = parameters[name]
    if kind == "int":
        return f"{name}={value}"
    if kind == "bit":
        return f"{name}=1'b{value}"
    if "SUM_WIDTH" in kind and "SUM_WIDTH" in parameters:
        return f"{name}={parameters['SUM_WIDTH'][1]}'d{value}"
    error(f"{path}: width of {name} ({kind}) not known")
    return f"{name}={value}"


def main():
    rtl, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    sources = read_sources(rtl)
    declared = unit_parameters(sources)
    written = source_instances(sources)
    cells, widths = elaborate(rtl, sources, work)
    if not cells:
        error("no unit instance found in the elaborated design")

    checks = collections.OrderedDict()
    matched = set()
    for cell in cells:
        unit, _, path = cell["type"].partition("$")
        if unit not in UNITS:
            error(f"unexpected cell type {cell['type']}")
            continue
        key = (cell["file"], cell["name"])
        if key not in written:
            error(f"{path}: no instance {cell['name']} of {unit} in rtl/{cell['file']}")
            continue
        matched.add(key)
        overrides = written[key][1]
        try:
            derived = DERIVED[unit](widths[cell["type"]])
        except (KeyError, ZeroDivisionError):
            error(f"{path}: ports of {unit} not found")
            continue

        parameters = cell_parameters(path, declared[unit], overrides, derived)
        if parameters is None:
            continue

        negate = "-"
        if unit == "booth_rows":
            tie = cell["connections"].get("negate", "")
            negate = {"1'0": "0", "1'1": "1"}.get(tie, "01")

        settings = " ".join(setting_text(path, name, parameters) for name in declared[unit])
        name = unit + "".join(f"_{value}" for _, value in parameters.values())
        if unit == "booth_rows":
            name += f"_n{negate}"
            bits = 2 * parameters["DIGITS"][1] + parameters["MULTIPLICAND_WIDTH"][1] + len(negate) - 1
        elif unit == "square_sum":
            bits = 2 * parameters["WIDTH"][1]
        else:
            bits = 0
        method = "exhaustive" if unit in EXHAUSTIVE else "formal"
        if method == "exhaustive" and bits > EXHAUSTIVE_LIMIT:
            error(f"{path}: {bits} input bits, too many for exhaustive simulation")
        check = checks.setdefault(name, {"unit": unit, "method": method, "settings": settings,
                                         "negate": negate, "bits": bits, "instances": []})
        check["instances"].append(path)

    for key in sorted(set(written) - matched):
        error(f"rtl/{key[0]}: instance {key[1]} of {written[key][0]} is not in the elaborated design")

    with open(os.path.join(work, "plan.tsv"), "w") as handle:
        for name, check in checks.items():
            handle.write("\t".join([name, check["unit"], check["method"], check["settings"], check["negate"],
                                    str(check["bits"]), " ".join(check["instances"])]) + "\n")
    print(f"instances: {sum(len(c['instances']) for c in checks.values())} instances in {len(checks)} parameter sets")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
