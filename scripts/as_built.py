#!/usr/bin/env python3
"""As-built layout document."""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

LEVELS = [("txhm_chan", "Partition"), ("txhm_top", "Top")]
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
COUNT = r"[0-9]+"
NAME = r"\S+"

# Each line of the Tcl script's output, its fields and whether it repeats
SCHEMA = {
    "database": ([("path", NAME)], False),
    "design": ([("name", NAME)], False),
    "die_um": ([("x0", NUMBER), ("y0", NUMBER), ("x1", NUMBER), ("y1", NUMBER)], False),
    "core_um": ([("x0", NUMBER), ("y0", NUMBER), ("x1", NUMBER), ("y1", NUMBER)], False),
    "die_area_um2": ([("value", NUMBER)], False),
    "core_area_um2": ([("value", NUMBER)], False),
    "aspect": ([("core", NUMBER), ("die", NUMBER)], False),
    "rows": ([("count", COUNT), ("levels", COUNT), ("height_um", NUMBER), ("area_um2", NUMBER)], False),
    "cells": ([("instances", COUNT), ("standard", COUNT), ("tap", COUNT), ("fill", COUNT),
               ("macro", COUNT), ("partition", COUNT)], False),
    "kinds": ([("buffer", COUNT), ("inverter", COUNT), ("hold_buffer", COUNT), ("flop", COUNT),
               ("scan_flop", COUNT), ("latch", COUNT), ("lockup_latch", COUNT), ("clock_gate", COUNT)],
              False),
    "vt": ([("SLVT", COUNT), ("LVT", COUNT), ("RVT", COUNT), ("other", COUNT)], False),
    "area_um2": ([("standard", NUMBER), ("tap", NUMBER), ("fill", NUMBER), ("macro", NUMBER),
                  ("partition", NUMBER)], False),
    "utilization_pct": ([("core", NUMBER), ("rows", NUMBER)], False),
    "routing": ([("nets", COUNT), ("routed", COUNT)], False),
    "block": ([("name", NAME), ("master", NAME), ("kind", r"macro|partition"), ("orient", NAME),
               ("x", NUMBER), ("y", NUMBER), ("width", NUMBER), ("height", NUMBER), ("status", NAME)], True),
    "ports": ([("signal", COUNT)], False),
    "pins": ([("edge", r"north|south|east|west|inside"), ("layer", NAME), ("count", COUNT)], True),
    "supply_pins": ([("net", NAME), ("layer", NAME), ("count", COUNT)], True),
    "strap": ([("net", NAME), ("layer", NAME), ("direction", r"horizontal|vertical"), ("kind", NAME),
               ("grid", r"core|macro"), ("straps", COUNT), ("shapes", COUNT), ("width", r"\S+"),
               ("pitch", r"\S+"), ("length_um", NUMBER)], True),
    "via": ([("net", NAME), ("layers", NAME), ("count", COUNT)], True),
    "clock_tree": ([("root", NAME), ("kind", r"port|gate|logic"), ("clocks", NAME), ("from", NAME),
                    ("buffers", COUNT), ("nets", COUNT), ("loads", COUNT), ("registers", COUNT),
                    ("gates", COUNT), ("logic", COUNT), ("macros", COUNT), ("partitions", COUNT),
                    ("data", COUNT)], True),
    "clock_buffer": ([("root", NAME), ("master", NAME), ("count", COUNT)], True),
    "clock_buffers": ([("count", COUNT)], False),
}

# Positional fields are bare, the others are given as "name value"
POSITIONAL = {"database", "design", "die_um", "core_um", "die_area_um2", "core_area_um2", "block",
              "pins", "supply_pins", "via", "clock_buffer", "clock_buffers"}
LEADING = {"strap": 4, "clock_tree": 1}
COUNTED = re.compile(rf"^({NUMBER}):({COUNT})$")


def fail(message):
    sys.exit(f"as_built: FAIL {message}")


def line_pattern(key):
    fields, _ = SCHEMA[key]
    parts = []
    for index, (name, pattern) in enumerate(fields):
        if key in POSITIONAL or index < LEADING.get(key, 0):
            parts.append(f"(?P<{name}>{pattern})")
        else:
            parts.append(f"{name} (?P<{name}>{pattern})")
    return re.compile(rf"^as_built: {key} " + " ".join(parts) + "$")


PATTERNS = {key: line_pattern(key) for key in SCHEMA}


def convert(value):
    if re.fullmatch(COUNT, value):
        return int(value)
    if re.fullmatch(NUMBER, value):
        return float(value)
    return value


def read_figures(path, design):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    figures = {key: [] for key, (_, repeats) in SCHEMA.items() if repeats}
    done = False
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if line.startswith("as_built: FAIL"):
            fail(f"{path} line {number} reports a failure: {line}")
        if done:
            fail(f"{path} line {number} follows the last line 'as_built: done'")
        if line == "as_built: done":
            done = True
            continue
        key = line.split()[1] if line.startswith("as_built: ") and len(line.split()) > 1 else None
        match = PATTERNS[key].match(line) if key in PATTERNS else None
        if match is None:
            fail(f"{path} line {number} cannot be parsed: {line}")
        values = {name: convert(value) for name, value in match.groupdict().items()}
        if SCHEMA[key][1]:
            figures[key].append(values)
        elif key in figures:
            fail(f"{path} line {number} repeats {key}")
        else:
            figures[key] = values
    if not done:
        fail(f"{path} does not end with 'as_built: done', so the script did not finish")
    missing = [key for key, (_, repeats) in SCHEMA.items() if not repeats and key not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)} line")
    if figures["design"]["name"] != design:
        fail(f"{path} is of {figures['design']['name']}, not {design}")
    check_figures(path, figures)
    return figures


def check_figures(path, figures):
    cells = figures["cells"]
    blocks = cells["macro"] + cells["partition"]
    if len(figures["block"]) != blocks:
        fail(f"{path} lists {len(figures['block'])} macros and partitions, its cell count gives {blocks}")
    if not figures["pins"]:
        fail(f"{path} has no pin lines")
    if sum(group["count"] for group in figures["pins"]) < figures["ports"]["signal"]:
        fail(f"{path} places fewer pins than its {figures['ports']['signal']} ports")
    for net in ("VDD", "VSS"):
        if not any(strap["net"] == net for strap in figures["strap"]):
            fail(f"{path} has no power grid straps of {net}")
        if not any(via["net"] == net for via in figures["via"]):
            fail(f"{path} has no power grid vias of {net}")
    for strap in figures["strap"]:
        strap["width"] = counted_values(path, strap["width"])
        strap["pitch"] = [] if strap["pitch"] == "-" else counted_values(path, strap["pitch"])
    if not figures["clock_tree"]:
        fail(f"{path} has no clock tree lines")
    for tree in figures["clock_tree"]:
        listed = sum(item["count"] for item in figures["clock_buffer"] if item["root"] == tree["root"])
        if listed != tree["buffers"]:
            fail(f"{path} lists {listed} buffers by master for {tree['root']}, "
                 f"its tree line gives {tree['buffers']}")
    total = sum(tree["buffers"] for tree in figures["clock_tree"])
    if total != figures["clock_buffers"]["count"]:
        fail(f"{path} gives {figures['clock_buffers']['count']} clock buffers, its trees {total}")
    vt = figures["vt"]
    if vt["SLVT"] + vt["LVT"] + vt["RVT"] + vt["other"] != cells["standard"]:
        fail(f"{path} threshold voltage counts do not add up to its {cells['standard']} standard cells")


def counted_values(path, text):
    values = []
    for item in text.split(","):
        match = COUNTED.match(item)
        if match is None:
            fail(f"{path} has a malformed value list '{text}'")
        values.append((float(match.group(1)), int(match.group(2))))
    return values


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def paragraph(text):
    # Keep each literal on one line
    guarded = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(guarded, 80, break_on_hyphens=False, break_long_words=False)
    return [line.replace("\0", " ") for line in lines] + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def length(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{count(part)} ({100.0 * part / whole:.1f}%)"


def shown_path(path):
    full = os.path.abspath(path)
    if full.startswith(os.getcwd() + os.sep):
        return os.path.relpath(full)
    parts = full.split(os.sep)
    if "build" in parts:
        return "/".join(parts[len(parts) - 1 - parts[::-1].index("build"):])
    return path


def stage_of(figures):
    path = figures["database"]["path"]
    design = figures["design"]["name"]
    if path.endswith(f"final/{design}.odb"):
        return "final"
    return os.path.splitext(os.path.basename(path))[0]


def both(levels, render):
    return [render(levels[design]) for design, _ in LEVELS]


def floorplan_section(levels):
    def box(figures, key):
        item = figures[key]
        return f"{length(item['x1'] - item['x0'])} x {length(item['y1'] - item['y0'])}"

    def corner(figures, key):
        item = figures[key]
        return f"{length(item['x0'])}, {length(item['y0'])}"

    rows = [
        ["die (um)"] + both(levels, lambda f: box(f, "die_um")),
        ["die area (um2)"] + both(levels, lambda f: area(f["die_area_um2"]["value"])),
        ["core (um)"] + both(levels, lambda f: box(f, "core_um")),
        ["core origin (um)"] + both(levels, lambda f: corner(f, "core_um")),
        ["core area (um2)"] + both(levels, lambda f: area(f["core_area_um2"]["value"])),
        ["core height over width"] + both(levels, lambda f: f"{f['aspect']['core']:.3f}"),
        ["rows"] + both(levels, lambda f: count(f["rows"]["levels"])),
        ["row segments"] + both(levels, lambda f: count(f["rows"]["count"])),
        ["row area (um2)"] + both(levels, lambda f: area(f["rows"]["area_um2"])),
        ["standard cell area (um2)"] + both(levels, lambda f: area(f["area_um2"]["standard"])),
        ["tap area (um2)"] + both(levels, lambda f: area(f["area_um2"]["tap"])),
        ["fill area (um2)"] + both(levels, lambda f: area(f["area_um2"]["fill"])),
        ["SRAM area (um2)"] + both(levels, lambda f: area(f["area_um2"]["macro"])),
        ["partition area (um2)"] + both(levels, lambda f: area(f["area_um2"]["partition"])),
        ["utilization of the core"] + both(levels, lambda f: f"{f['utilization_pct']['core']:.1f}%"),
        ["utilization of the rows"] + both(levels, lambda f: f"{f['utilization_pct']['rows']:.1f}%"),
    ]
    lines = heading("Floorplan", "-")
    lines += table(["figure", "partition", "top"], rows)
    lines += paragraph(
        "The die and the core are given as width by height, the core origin from the die's lower "
        "left corner. The utilization of the core counts standard cells, taps, SRAMs and partitions "
        "over the core area and leaves fill out, as the final stage reports it. The utilization of "
        "the rows counts standard cells and taps over the area of the rows, which is the core less "
        "the macros, their halos and the strips where rows were too short to hold a tap. A row "
        "cut by macros counts once among the rows and once for each piece among the segments.")
    return lines


def cells_section(levels):
    def vt(figures, flavor):
        return share(figures["vt"][flavor], figures["cells"]["standard"])

    rows = [
        ["instances"] + both(levels, lambda f: count(f["cells"]["instances"])),
        ["standard cells"] + both(levels, lambda f: count(f["cells"]["standard"])),
        ["taps"] + both(levels, lambda f: count(f["cells"]["tap"])),
        ["fill cells"] + both(levels, lambda f: count(f["cells"]["fill"])),
        ["buffers"] + both(levels, lambda f: count(f["kinds"]["buffer"])),
        ["inverters"] + both(levels, lambda f: count(f["kinds"]["inverter"])),
        ["clock tree buffers and inverters"] + both(levels, lambda f: count(f["clock_buffers"]["count"])),
        ["hold buffers"] + both(levels, lambda f: count(f["kinds"]["hold_buffer"])),
        ["flip-flops"] + both(levels, lambda f: count(f["kinds"]["flop"] + f["kinds"]["scan_flop"])),
        ["scan flip-flops"] + both(levels, lambda f: count(f["kinds"]["scan_flop"])),
        ["latches"] + both(levels, lambda f: count(f["kinds"]["latch"])),
        ["scan lockup latches"] + both(levels, lambda f: count(f["kinds"]["lockup_latch"])),
        ["clock gates"] + both(levels, lambda f: count(f["kinds"]["clock_gate"])),
        ["SLVT cells"] + both(levels, lambda f: vt(f, "SLVT")),
        ["LVT cells"] + both(levels, lambda f: vt(f, "LVT")),
        ["RVT cells"] + both(levels, lambda f: vt(f, "RVT")),
    ]
    if any(figures["vt"]["other"] for figures in levels.values()):
        rows.append(["other standard cells"] + both(levels, lambda f: vt(f, "other")))
    lines = heading("Cells", "-")
    lines += table(["cells", "partition", "top"], rows)
    lines += paragraph(
        "Standard cells are all cells but taps, fill, SRAMs and partitions, and the threshold "
        "voltage shares are taken of them by the master's suffix (``_SL``, ``_L``, ``_R``). Buffers "
        "include the kit's hold buffers (``HB``) and inverters its clock inverters (``CKINVDC``). "
        "The clock tree buffers and inverters are those on the nets between a clock port or clock "
        "gate and its sinks, dummy loads of the tree builder included. Hold buffers are told apart "
        "by the resizer's name for them (``hold`` and a number). Flip-flops include the scan "
        "flip-flops (``SDF``). Scan lockup latches are told apart by the name that scan stitching "
        "gives them (``scan_lockup_``).")
    return lines


def blocks_section(levels):
    lines = heading("Macros and partitions", "-")
    for design, title in LEVELS:
        figures = levels[design]
        if not figures["block"]:
            lines += [f"The {title.lower()} ``{design}`` contains no macros.", ""]
            continue
        rows = [[block["name"], block["master"], block["kind"], block["orient"], length(block["x"]),
                 length(block["y"]), length(block["width"]), length(block["height"])]
                for block in figures["block"]]
        lines += paragraph(f"Macros and partitions of the {title.lower()} ``{design}``, each with its "
                           "origin at its lower left corner:")
        lines += table(["instance", "master", "kind", "orientation", "x (um)", "y (um)", "width (um)",
                        "height (um)"], rows)
        unplaced = [block["name"] for block in figures["block"]
                    if block["status"] not in ("FIRM", "LOCKED", "COVER")]
        if unplaced:
            lines += [f"Not fixed in place: {', '.join(unplaced)}.", ""]
    return lines


def pins_section(levels):
    lines = heading("Pins", "-")
    for design, title in LEVELS:
        figures = levels[design]
        rows = [[group["edge"], group["layer"], count(group["count"])]
                for group in sorted(figures["pins"], key=lambda item: (item["edge"], item["layer"]))]
        rows += [[f"supply {group['net']}", group["layer"], count(group["count"])]
                 for group in sorted(figures["supply_pins"], key=lambda item: (item["net"], item["layer"]))]
        ports = count(figures["ports"]["signal"])
        lines += [f"The {title.lower()} ``{design}`` has {ports} signal ports.", ""]
        lines += table(["edge", "layer", "pins"], rows)
    return lines


GRID_KINDS = {"followpin": "rail", "stripe": "strap", "drcfill": "via patch", "ring": "ring"}


def values_text(values):
    if not values:
        return "-"
    total = sum(seen for _, seen in values)
    value, seen = values[0]
    if len(values) == 1:
        return length(value)
    return f"{length(value)} ({seen} of {total})"


def grid_section(levels):
    lines = heading("Power grid", "-")
    for design, title in LEVELS:
        figures = levels[design]
        rows = []
        for strap in sorted(figures["strap"], key=lambda item: (item["net"], layer_order(item["layer"]),
                                                                 item["grid"])):
            kind = GRID_KINDS.get(strap["kind"], strap["kind"])
            patch = strap["kind"] == "drcfill"
            pitch = "-" if patch else values_text(strap["pitch"])
            rows.append([strap["net"], strap["layer"], kind, strap["grid"], strap["direction"],
                         "-" if patch else count(strap["straps"]),
                         count(strap["shapes"]), values_text(strap["width"]), pitch,
                         area(strap["length_um"])])
        lines += [f"Special wires of the {title.lower()} ``{design}``:", ""]
        lines += table(["net", "layer", "kind", "grid", "direction", "straps", "shapes", "width (um)",
                        "pitch (um)", "length (um)"], rows)
        pairs = sorted({via["layers"] for via in figures["via"]},
                       key=lambda pair: layer_order(pair.split("-")[0]))
        found = {(via["net"], via["layers"]): via["count"] for via in figures["via"]}
        rows = [[pair.replace("-", " to ")] + [count(found.get((net, pair), 0)) for net in ("VDD", "VSS")]
                for pair in pairs]
        lines += table(["via layers", "VDD vias", "VSS vias"], rows)
    lines += paragraph(
        "A strap belongs to a macro grid when it lies within a macro and its halo, and to the core "
        "grid otherwise. It is counted once however often it is cut, and its pitch is the distance "
        "to the next strap of the same net in the core grid or over the same macro. Where a figure "
        "varies, the most common value is given with the share that has it. Via patches are the "
        "short pieces that the grid generator adds on M3 around its via stacks.")
    return lines


def layer_order(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 99


def clock_section(levels):
    lines = heading("Clock tree", "-")
    for design, title in LEVELS:
        figures = levels[design]
        rows = []
        keys = ("buffers", "loads", "registers", "gates", "macros", "partitions", "data")
        totals = {key: 0 for key in keys}
        for tree in figures["clock_tree"]:
            sinks = dict(tree, gates=tree["gates"] + tree["logic"])
            rows.append([tree["root"], tree["clocks"].replace(",", ", "), tree["from"].replace(",", ", ")]
                        + [count(sinks[key]) for key in totals])
            for key in totals:
                totals[key] += sinks[key]
        rows.append(["total", "", ""] + [count(value) for value in totals.values()])
        lines += [f"Clock trees of the {title.lower()} ``{design}``:", ""]
        lines += table(["root", "clocks", "fed by", "buffers", "loads", "register pins", "gate pins",
                        "SRAM pins", "partition pins", "data pins"], rows)
        if figures["clock_buffer"]:
            order = [tree["root"] for tree in figures["clock_tree"]]
            rows = [[item["root"], item["master"], count(item["count"])]
                    for item in sorted(figures["clock_buffer"], key=lambda item: (order.index(item["root"]),
                                                                                   item["master"]))]
            lines += table(["root", "master", "cells"], rows)
    lines += paragraph(
        "A tree starts at a clock port or at the output of a clock gate or clock mux and runs "
        "through buffers and inverters to its sinks. The clocks are those that the functional "
        "constraints define at the root, and a tree fed by another starts at a gate or mux of that "
        "tree. Register pins are the clock pins of flip-flops and latches, gate pins those of clock "
        "gates and muxes. Loads are the tree builder's dummy loads, and data pins are other inputs "
        "that a clock net reaches.")
    return lines


# Sign-off figures that describe the layout, by check: name, label, unit,
# scale and format
SIGNOFF_FIGURES = [
    ("clocks", "clock_latency_ns", "clock latency (insertion)", "ps", 1000.0, ".1f"),
    ("clocks", "clock_skew_ns", "clock skew", "ps", 1000.0, ".1f"),
    ("clocks", "port_skew_ns", "port register skew", "ps", 1000.0, ".1f"),
    ("clocks", "clock_slew_ps", "clock pin slew", "ps", 1.0, ".1f"),
    ("ir", "ir_drop_pct", "static IR drop", "%", 1.0, ".3f"),
    ("ir", "ir_drop_mv", "static IR drop", "mV", 1.0, ".2f"),
    ("power", "power_mw", "total power", "mW", 1.0, ".3f"),
    ("power", "internal_power_mw", "internal power", "mW", 1.0, ".3f"),
    ("power", "switching_power_mw", "switching power", "mW", 1.0, ".3f"),
    ("power", "leakage_power_mw", "leakage power", "mW", 1.0, ".3f"),
    ("power", "clock_power_mw", "clock power", "mW", 1.0, ".3f"),
    ("placement", "utilisation_pct", "utilization of the core", "%", 1.0, ".1f"),
]
ARRIVAL = re.compile(r"^clock_arrival_(?P<clock>\w+?)_(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)_ns$")
DROP = re.compile(r"^(?P<drop>[0-9.]+) % \(at most (?P<limit>[0-9.]+)\), (?P<mv>[0-9.]+) mV\b")


def read_signoff(path, design, database):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a sign-off report")
    for key in ("name", "verdict", "release", "checks", "inputs"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    if report["name"] != design:
        fail(f"{path} is the report of {report['name']}, not {design}")
    if not isinstance(report["checks"], dict) or not isinstance(report["inputs"], dict):
        fail(f"{path} has no table of checks or of inputs")

    signoff = {"verdict": report["verdict"], "release": report["release"], "figures": [], "arrivals": [],
               "drops": [], "statuses": {}, "notes": [], "power_run": None}
    for check_name, figure, label, unit, scale, shape in SIGNOFF_FIGURES:
        check = report["checks"].get(check_name)
        if not isinstance(check, dict) or "status" not in check:
            fail(f"{path} has no {check_name} check")
        entry = check.get("figures", {}).get(figure)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path} has no figure {figure} in its {check_name} check")
        signoff["statuses"][check_name] = check["status"]
        signoff["figures"].append((label, figure, format(entry["value"] * scale, shape), unit, check_name))

    # Take the mean clock arrival of each clock, mode and corner
    for figure, entry in report["checks"]["clocks"]["figures"].items():
        match = ARRIVAL.match(figure)
        if match:
            arrival = 1000.0 * entry["value"]
            signoff["arrivals"].append((match["clock"], match["mode"], match["corner"], arrival))
    if not signoff["arrivals"]:
        fail(f"{path} has no clock_arrival figure in its clocks check")

    # Take the drop of each supply net from its item
    for item in report["checks"]["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match is None:
            fail(f"{path} has an IR drop item that cannot be parsed: {item}")
        signoff["drops"].append((item["name"][5:], float(match["drop"]), float(match["limit"]),
                                 float(match["mv"]), item["status"]))
    if not signoff["drops"]:
        fail(f"{path} has no drop item in its ir check")
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            signoff["power_run"] = item.get("text")
    if not signoff["power_run"]:
        fail(f"{path} has no total item in its power check")
    for check_name in ("clocks", "ir", "power"):
        notes = report["checks"][check_name].get("notes", [])
        signoff["notes"] += [f"{check_name}: {note}" for note in notes]

    # Match the report to the database that the figures come from
    databases = [name for name in report["inputs"] if os.path.basename(name) == f"{design}.odb"]
    if len(databases) != 1:
        fail(f"{path} names {len(databases)} databases of {design} among its inputs, not one")
    digest = hashlib.sha256()
    try:
        with open(database, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {database} to match it to {path}: {error.strerror}")
    if digest.hexdigest() != report["inputs"][databases[0]]:
        fail(f"{path} was made on another {databases[0]} than {database}")
    return signoff


def signoff_section(reports):
    lines = heading("Sign-off figures", "-")
    if not reports:
        return lines + paragraph(
            "No sign-off report was given to the generator, so this document holds no sign-off "
            "figures. The figures above are read from the databases alone.")
    lines += paragraph(
        "The figures below are taken from the sign-off report of each level that was given. Each "
        "report was checked to be made on the same database as the figures above (the SHA-256 "
        "digest of the database that the report records is that of the database read here). The "
        "check column names the sign-off check that gives the figure, with its outcome. Figures that "
        "the report gives in ns are shown in ps.")
    for design, title in LEVELS:
        if design not in reports:
            lines += paragraph(f"No sign-off report of the {title.lower()} ``{design}`` was given.")
            continue
        signoff = reports[design]
        release = "a release run" if signoff["release"] else "not a release run"
        lines += paragraph(f"The {title.lower()} ``{design}`` has the sign-off verdict "
                           f"{signoff['verdict']} ({release}).")
        rows = [[label, f"``{figure}``", value, unit, f"{check} {signoff['statuses'][check]}"]
                for label, figure, value, unit, check in signoff["figures"]]
        lines += table(["figure", "sign-off name", "value", "unit", "check"], rows)
        corners = sorted({corner for _, _, corner, _ in signoff["arrivals"]}, key=corner_order)
        keys = sorted({(clock, mode) for clock, mode, _, _ in signoff["arrivals"]},
                      key=lambda key: (key[1], key[0]))
        found = {(clock, mode, corner): value for clock, mode, corner, value in signoff["arrivals"]}
        rows = []
        for clock, mode in keys:
            cells = [found.get((clock, mode, corner)) for corner in corners]
            rows.append([clock, mode] + ["-" if value is None else f"{value:.1f}" for value in cells])
        lines += paragraph("Clock arrival figures of the clocks check (``clock_arrival_`` and the "
                           "clock, mode and corner), in ps. They are the mean arrivals that its port "
                           "register skew is measured from:")
        lines += table(["clock", "mode"] + corners, rows)
        rows = [[net, f"{drop:.3f}", f"{limit:.1f}", f"{millivolts:.2f}", status]
                for net, drop, limit, millivolts, status in signoff["drops"]]
        lines += table(["net", "IR drop (%)", "limit (%)", "IR drop (mV)", "status"], rows)
        lines += ["The report says of these checks:", ""]
        for note in [f"power: {signoff['power_run']}"] + signoff["notes"]:
            lines += textwrap.wrap(f"* {note}", 80, subsequent_indent="  ", break_on_hyphens=False,
                                   break_long_words=False)
        lines += [""]
    return lines


def corner_order(corner):
    order = ["SS", "TT", "FF"]
    return order.index(corner) if corner in order else len(order)


def stage_note(title, figures):
    stage = stage_of(figures)
    if stage == "final":
        return ""
    lacking = []
    if figures["routing"]["routed"] == 0:
        lacking.append("no routing")
    if figures["clock_buffers"]["count"] == 0:
        lacking.append("no clock tree")
    if figures["cells"]["fill"] == 0:
        lacking.append("no fill")
    state = ""
    if lacking:
        listed = lacking[0] if len(lacking) == 1 else ", ".join(lacking[:-1]) + " and " + lacking[-1]
        state = f", which has {listed}"
    return (f"The {title.lower()}'s figures are taken from its database of stage {stage}{state}. "
            "They are not those of the released layout. ")


def intro(levels, args):
    paths = [f"``{shown_path(levels[design]['database']['path'])}``" for design, _ in LEVELS]
    lines = heading("Meiningen-TXHM as built", "=")
    lines += paragraph(
        "Meiningen-TXHM places four instances of the partition ``txhm_chan`` in the top "
        "``txhm_top``. This document gives the floorplan, cells, macros, pins, power grid and "
        "clock trees of both levels as built. Every figure is read from the layout databases "
        f"of run {args.run} (commit {args.commit}), {paths[0]} and {paths[1]}. The file is "
        "generated by ``make doc-as-built``, so edit the layout or the generator rather than this "
        "file. Lengths are in um and areas in um2.")
    notes = "".join(stage_note(title, levels[design]) for design, title in LEVELS)
    if notes:
        lines += paragraph(notes.strip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chan", required=True, help="figures of the partition from scripts/as_built.tcl")
    parser.add_argument("--top", required=True, help="figures of the top from scripts/as_built.tcl")
    parser.add_argument("--chan-report", help="the partition's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    parser.add_argument("--run", required=True, help="name of the run that built the databases")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        fail("the run and the commit must be named")

    levels = {}
    for design, _ in LEVELS:
        path = args.chan if design == "txhm_chan" else args.top
        print(f"as_built: reading {path}")
        levels[design] = read_figures(path, design)
    reports = {}
    for design, path in (("txhm_chan", args.chan_report), ("txhm_top", args.top_report)):
        if path:
            print(f"as_built: reading {path}")
            reports[design] = read_signoff(path, design, levels[design]["database"]["path"])

    out = intro(levels, args)
    out += floorplan_section(levels)
    out += cells_section(levels)
    out += blocks_section(levels)
    out += pins_section(levels)
    out += grid_section(levels)
    out += clock_section(levels)
    out += signoff_section(reports)
    while out and out[-1] == "":
        out.pop()
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"as_built: wrote {args.out}")


if __name__ == "__main__":
    main()
