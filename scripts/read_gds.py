#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    if not os.access(path, os.R_OK):
        raise Unreadable(f"{path}: not readable")


# ==============================================================================
# KIT LAYERS

def read_layer_properties(path):
    require_file(path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")

    layers = {}
    for source in root.iter("source"):
        text = (source.text or "").strip()
        match = re.fullmatch(r"(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?", text)
        if not match:
            raise Unreadable(f"{path}: layer source not understood: '{text}'")
        layers[(int(match.group(1)), int(match.group(2)))] = text
    if not layers:
        raise Unreadable(f"{path}: no layer sources")
    return layers


# The stream writes DEF through the LEF/DEF reader options of the technology
# file, so its layer map and cell outline layer are the ones that count.
def read_stream_map(path):
    require_file(path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")

    options = root.find("reader-options/lefdef")
    if options is None:
        raise Unreadable(f"{path}: no LEF/DEF reader options")
    text = (options.findtext("layer-map") or "").strip()
    if not re.fullmatch(r"layer_map\((?:'[^']*'(?:;'[^']*')*)?\)", text):
        raise Unreadable(f"{path}: layer map not understood: '{text[:60]}'")

    names = {}
    for entry in re.findall(r"'([^']*)'", text):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise Unreadable(f"{path}: layer map entry not understood: '{entry}'")
        names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not names:
        raise Unreadable(f"{path}: empty layer map")

    outline = (options.findtext("cell-outline-layer") or "").strip()
    if outline not in names:
        raise Unreadable(f"{path}: cell outline layer '{outline}' not in the layer map")
    return {"names": names, "outline": outline}


# ==============================================================================
# ABSTRACT

def read_abstract(path):
    require_file(path)
    with open(path) as lef:
        lines = lef.read().splitlines()

    macros = []
    blocks = []
    layer = None
    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue

        fault = Unreadable(f"{path}:{number}: not understood: {raw.strip()}")
        statement = line.endswith(";")
        words = line.rstrip(";").split()
        if not words:
            raise fault
        keyword = words[0]
        block = blocks[-1][0] if blocks else None

        # Block ends
        if keyword == "END" and not statement:
            if words == ["END", "LIBRARY"] and not blocks:
                break
            if not blocks:
                raise fault
            name = blocks.pop()[1]
            if words[1:] != ([] if name is None else [name]):
                raise fault
            layer = None
            continue

        # Block starts
        if not statement:
            if block is None and keyword == "UNITS" and len(words) == 1:
                blocks.append(("UNITS", "UNITS"))
            elif block is None and keyword == "MACRO" and len(words) == 2:
                blocks.append(("MACRO", words[1]))
                macros.append({"name": words[1], "foreign": None, "size": None, "origin": (0.0, 0.0),
                               "pins": {}})
            elif block == "MACRO" and keyword == "PIN" and len(words) == 2:
                blocks.append(("PIN", words[1]))
                macros[-1]["pins"][words[1]] = {"use": None, "shapes": []}
            elif block == "MACRO" and keyword == "OBS" and len(words) == 1:
                blocks.append(("OBS", None))
            elif block == "PIN" and keyword == "PORT" and len(words) == 1:
                blocks.append(("PORT", None))
            else:
                raise fault
            continue

        # Statements
        try:
            if block is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                pass
            elif block == "UNITS" and keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                float(words[2])
            elif block == "MACRO" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macros[-1]["size"] = (float(words[1]), float(words[3]))
            elif block == "MACRO" and keyword == "ORIGIN" and len(words) == 3:
                macros[-1]["origin"] = (float(words[1]), float(words[2]))
            elif block == "MACRO" and keyword == "FOREIGN" and len(words) >= 2:
                macros[-1]["foreign"] = words[1]
            elif block == "MACRO" and keyword in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                pass
            elif block == "PIN" and keyword == "USE" and len(words) == 2:
                macros[-1]["pins"][blocks[-1][1]]["use"] = words[1]
            elif block == "PIN" and (keyword in ("DIRECTION", "SHAPE", "PROPERTY", "MUSTJOIN", "NETEXPR",
                                                 "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE")
                                     or keyword.startswith("ANTENNA")):
                pass
            elif block in ("PORT", "OBS") and keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif block in ("PORT", "OBS") and keyword in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = [db.DPoint(float(x), float(y)) for x, y in zip(values[0::2], values[1::2])]
                if layer is None or len(values) % 2 or len(points) < 2 or (keyword == "RECT") != (len(points) == 2):
                    raise fault
                shape = db.DPolygon(db.DBox(points[0], points[1])) if keyword == "RECT" else db.DPolygon(points)
                if block == "PORT":
                    macros[-1]["pins"][blocks[-2][1]]["shapes"].append((layer, shape))
            elif block in ("PORT", "OBS") and keyword in ("WIDTH", "VIA", "CLASS"):
                pass
            else:
                raise fault
        except ValueError:
            raise fault

    if blocks:
        raise Unreadable(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} never ends")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one abstract")
    macro = macros[0]
    if macro["size"] is None:
        raise Unreadable(f"{path}: macro {macro['name']} has no SIZE")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no port shapes")
    return macro


# ==============================================================================
# LAYOUT

def read_layout(path):
    require_file(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if layout.cells() == 0:
        raise Unreadable(f"{path}: no cells")
    return layout


def layer_text(info):
    return f"{info.layer}/{info.datatype}"


def microns(layout, box):
    return box.to_dtype(layout.dbu)


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


# ==============================================================================
# CHECKS

def check_top(inputs, arguments):
    layout = inputs["layout"]
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if len(tops) != 1:
        failures.append(f"{len(tops)} top cells")
    if arguments.top not in tops:
        failures.append(f"no top cell {arguments.top}")
    line = f"top cell: {len(tops)} ({', '.join(tops[:5])}{' ...' if len(tops) > 5 else ''}), expected {arguments.top}"

    abstract = inputs.get("abstract")
    if abstract is not None:
        line += f"; abstract MACRO {abstract['name']} FOREIGN {abstract['foreign']}"
        if abstract["name"] != arguments.top or abstract["foreign"] not in (None, arguments.top):
            failures.append(f"abstract names {abstract['name']}/{abstract['foreign']}, not {arguments.top}")
    return line, failures


def check_die(inputs, top, arguments):
    layout, abstract, stream = inputs["layout"], inputs["abstract"], inputs["map"]
    width, height = abstract["size"]
    origin_x, origin_y = abstract["origin"]
    expected = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y).to_itype(layout.dbu)

    # Pins end exactly on the die edge, so the box of the top cell matches even
    # without an outline; the outline shape is held to the abstract on its own.
    def matches(box):
        return not box.empty() and all(abs(a - b) <= 1 for a, b in (
            (box.left, expected.left), (box.bottom, expected.bottom),
            (box.right, expected.right), (box.top, expected.top)))

    failures = []
    box = top.bbox()
    if not matches(box):
        failures.append(f"top cell box {microns(layout, box)} is not the abstract's {microns(layout, expected)}")

    outline_name = stream["outline"]
    outline_layer = stream["names"][outline_name]
    index = layout.find_layer(*outline_layer)
    outlines = [] if index is None else [shape.bbox() for shape in top.shapes(index).each()
                                         if shape.is_box() or shape.is_polygon()]
    if len(outlines) != 1:
        failures.append(f"{len(outlines)} {outline_name} outline shapes in {top.name}, expected 1")
    elif not matches(outlines[0]):
        failures.append(f"{outline_name} outline {microns(layout, outlines[0])} is not the abstract's "
                        f"{microns(layout, expected)}")

    line = (f"die box: abstract SIZE {width:.3f} x {height:.3f} ORIGIN {origin_x:g} {origin_y:g}; "
            f"top cell box {microns(layout, box)}; {outline_name} {outline_layer[0]}/{outline_layer[1]} "
            f"outline {len(outlines)} shape{'' if len(outlines) == 1 else 's'}"
            f"{' ' + str(microns(layout, outlines[0])) if len(outlines) == 1 else ''}; tolerance 1 dbu "
            f"({layout.dbu:g} um)")
    return line, failures


def check_macros(inputs, top, arguments):
    # The stream lets cells matching fakeram.* go out empty (GDS_ALLOW_EMPTY),
    # so an empty master here is a hand-off without the macros' layout.
    layout = inputs["layout"]
    counts = placements(layout, top)
    masters = list(dict.fromkeys(arguments.macro + sorted(
        layout.cell(index).name for index in counts if layout.cell(index).name.startswith("fakeram"))))

    failures = []
    if not masters:
        failures.append("no macro masters named or found")
    notes = []
    total = 0
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            notes.append(f"{master} missing")
            failures.append(f"macro cell {master} missing")
            continue
        placed = counts.get(cell.cell_index(), 0)
        total += placed
        shapes = sum(layout.cell(index).shapes(layer).size()
                     for index in [cell.cell_index()] + list(cell.called_cells())
                     for layer in layout.layer_indexes())
        notes.append(f"{master} {placed} placed, {shapes} shape{'' if shapes == 1 else 's'}")
        if placed == 0:
            failures.append(f"macro cell {master} not placed under {top.name}")
        if shapes == 0:
            failures.append(f"macro cell {master} empty")

    line = f"macro cells: {len(masters)} masters, {total} instances ({'; '.join(notes)})"
    return line, failures


def check_labels(inputs, top, arguments):
    layout, abstract, stream = inputs["layout"], inputs["abstract"], inputs["map"]

    # Top cell labels
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.setdefault((info.layer, info.datatype), {}).setdefault(shape.text_string, []).append(
                db.Point(shape.text.x, shape.text.y))

    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in SUPPLY_USES}
    supplies = len(abstract["pins"]) - len(signals)
    found = {}
    unmapped, missing, astray, elsewhere = set(), [], [], []
    for name, pin in sorted(signals.items()):
        placed = None
        seen = False
        for layer_name, shape in pin["shapes"]:
            label_name = f"{layer_name}.LABEL"
            if label_name not in stream["names"]:
                unmapped.add(layer_name)
                continue
            positions = texts.get(stream["names"][label_name], {}).get(name, [])
            seen = seen or bool(positions)
            polygon = shape.to_itype(layout.dbu)
            if any(polygon.inside(position) for position in positions):
                placed = label_name
                break
        if placed:
            found[placed] = found.get(placed, 0) + 1
        elif seen:
            astray.append(name)
        else:
            missing.append(name)
            others = [f"{layer}/{datatype}" for (layer, datatype), strings in sorted(texts.items())
                      if name in strings]
            if others:
                elsewhere.append(f"{name} on {', '.join(others)}")

    def listing(names):
        return ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")

    failures = []
    if not signals:
        failures.append("abstract has no signal pins")
    if unmapped:
        failures.append(f"no label layer in the kit map for {', '.join(sorted(unmapped))}")
    if missing:
        failures.append(f"{len(missing)} signal pins without a label: {listing(missing)}")
    if astray:
        failures.append(f"{len(astray)} signal pin labels off their pin: {listing(astray)}")
    if elsewhere:
        failures.append(f"labels only on other layers: {listing(elsewhere)}")

    layers = ", ".join(f"{label_name} {stream['names'][label_name][0]}/{stream['names'][label_name][1]} "
                       f"({count})" for label_name, count in sorted(found.items()))
    line = (f"pin labels: {sum(found.values())} of {len(signals)} signal pins labelled on their pin "
            f"({layers or 'none'}); {supplies} supply pins skipped")
    return line, failures


def check_layers(inputs, arguments):
    # The stream map names a layer the .lyp leaves out (V0.LABEL 29/0), so the
    # kit's list is the union of the two.
    layout, properties, stream = inputs["layout"], inputs["properties"], inputs["map"]
    kit = set(properties) | set(stream["names"].values())

    used = {}
    for index in layout.layer_indexes():
        holders = [cell for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        if holders:
            used[index] = holders

    failures = []
    strays = []
    for index, holders in sorted(used.items(), key=lambda item: (layout.get_info(item[0]).layer,
                                                                  layout.get_info(item[0]).datatype)):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in kit:
            continue
        shapes = sum(cell.shapes(index).size() for cell in holders)
        box = db.Box()
        for cell in holders:
            for shape in cell.shapes(index).each():
                box += shape.bbox()
        where = ", ".join(cell.name for cell in holders[:3]) + (" ..." if len(holders) > 3 else "")
        strays.append(f"{layer_text(info)} ({shapes} shape{'' if shapes == 1 else 's'} in {where}, "
                      f"box {microns(layout, box)})")
        failures.append(f"layer {layer_text(info)} not in the kit's list")

    line = (f"layers: {len(used)} layer/datatypes in the GDS, {len(used) - len(strays)} in the kit's list "
            f"({len(properties)} in {os.path.basename(arguments.lyp)}, {len(stream['names'])} in the stream map "
            f"of {os.path.basename(arguments.lyt)}), {len(strays)} outside{': ' if strays else ''}"
            f"{'; '.join(strays)}")
    return line, failures


# ==============================================================================
# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", default="narooma_vnf")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    reasons = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    # Inputs
    inputs = {}
    readers = (("layout", read_layout, arguments.gds), ("abstract", read_abstract, arguments.lef),
               ("properties", read_layer_properties, arguments.lyp), ("map", read_stream_map, arguments.lyt))
    for key, reader, path in readers:
        try:
            inputs[key] = reader(path)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            say(f"read: {error}")
            reasons.append(f"{os.path.basename(path)} unreadable")
            continue
        if key == "layout":
            say(f"read: {path} ({inputs[key].cells()} cells, dbu {inputs[key].dbu:g} um)")
        elif key == "abstract":
            pins = inputs[key]["pins"]
            supplies = sum(1 for pin in pins.values() if pin["use"] in SUPPLY_USES)
            say(f"read: {path} ({len(pins) - supplies} signal, {supplies} supply pins)")

    # Top cell for the checks that follow
    top = None
    if "layout" in inputs:
        layout = inputs["layout"]
        top = layout.cell(arguments.top)
        if top is None and len(layout.top_cells()) == 1:
            top = layout.top_cells()[0]

    checks = (
        ("top cell", check_top, ("layout",), False),
        ("die box", check_die, ("layout", "abstract", "map"), True),
        ("macro cells", check_macros, ("layout",), True),
        ("pin labels", check_labels, ("layout", "abstract", "map"), True),
        ("layers", check_layers, ("layout", "properties", "map"), False),
    )
    for title, check, needs, on_top in checks:
        absent = [need for need in needs if need not in inputs]
        if absent or (on_top and top is None):
            say(f"{title}: not run, {'no top cell' if not absent else 'no ' + ', '.join(absent)}")
            reasons.append(f"{title} not run")
            continue
        line, failures = check(inputs, top, arguments) if on_top else check(inputs, arguments)
        say(line)
        reasons.extend(failures)

    say("GDS CHECK PASS" if not reasons else f"GDS CHECK FAIL: {'; '.join(reasons)}")

    if arguments.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"GDS CHECK FAIL: report not written: {error}", file=sys.stderr)
            return 1
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
