#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

from read_gds import Unreadable as Failure, require_file

OUTLINE_LAYER = "BOUNDARY"

# The kit's stream map has no obstruction purpose. Obstructions go on datatype 4,
# which asap7.lyp names the blockage of each metal; the reader's default of 3 is
# the kit's net purpose.
OBSTRUCTION_DATATYPE = 4



# ==============================================================================
# KIT MAP

def reader_options(lyt, dbu):
    require_file(lyt)
    technology = db.Technology()
    try:
        technology.load(lyt)
    except RuntimeError as error:
        raise Failure(f"{lyt}: {error}")

    # Stream map
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for entry in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise Failure(f"{lyt}: layer map entry not understood: '{entry}'")
        names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if OUTLINE_LAYER not in names:
        raise Failure(f"{lyt}: no {OUTLINE_LAYER} layer in the LEF/DEF layer map")

    # The kit's .lyt names its tech LEF relative to the flow folder, so it is
    # dropped: the macro LEFs name their layers and need nothing else.
    config.lef_files = []
    config.dbu = dbu

    # Mode 1 builds each macro from its LEF geometry even where a layout of the
    # FOREIGN cell is at hand.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE_LAYER
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    config.produce_obstructions = True
    config.obstructions_datatype = OBSTRUCTION_DATATYPE
    options.lefdef_config = config
    return options, names


def expected_layer(name, names):
    if name == OUTLINE_LAYER or name.endswith(".PIN") or name.endswith(".LABEL"):
        return names.get(name)
    if name.endswith(".OBS") and name[:-len(".OBS")] in names:
        return names[name[:-len(".OBS")]][0], OBSTRUCTION_DATATYPE
    return None


# ==============================================================================
# MACRO LEFS

def read_macro_statements(path, name):
    size = None
    pins = set()
    inside = False
    with open(path) as lef:
        for number, raw in enumerate(lef, start=1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif inside and words[:1] == ["SIZE"]:
                try:
                    if words[2] != "BY":
                        raise ValueError
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: SIZE not understood: {raw.strip()}")
            elif inside and words[:1] == ["PIN"] and len(words) == 2:
                pins.add(words[1])
    if size is None:
        raise Failure(f"{path}: macro {name} has no SIZE")
    return size, pins


def read_lef(path, options):
    require_file(path)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    if layout.cells() == 0:
        raise Failure(f"{path}: no macro read")
    return layout


def build_abstract(name, path, layout, names):
    source = layout.cell(name)
    source.flatten(True)

    size, pins = read_macro_statements(path, name)
    failures = []

    # Layers read
    counts = {}
    labels = set()
    for index in layout.layer_indexes():
        shapes = source.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        mapped = expected_layer(info.name, names)
        if mapped != (info.layer, info.datatype):
            failures.append(f"{name}: LEF layer {info.name} read to {info.layer}/{info.datatype}, "
                            f"not to a layer of the kit's map")
            continue
        counts[info.name] = (info, shapes.size())
        if info.name.endswith(".LABEL"):
            labels.update(shape.text_string for shape in shapes.each(db.Shapes.STexts))

    # Outline, pins and labels
    outline = [shape.dbbox() for index in layout.layer_indexes()
               if layout.get_info(index).name == OUTLINE_LAYER for shape in source.shapes(index).each()]
    expected = db.DBox(0, 0, size[0], size[1])
    if len(outline) != 1 or outline[0] != expected:
        failures.append(f"{name}: {OUTLINE_LAYER} outline {', '.join(map(str, outline)) or 'missing'} "
                        f"is not the LEF SIZE {size[0]:g} x {size[1]:g}")
    if not any(layer.endswith(".PIN") for layer in counts):
        failures.append(f"{name}: no pin shapes read")
    if labels != pins:
        unlabelled = sorted(pins - labels)
        failures.append(f"{name}: {len(pins)} LEF pins, {len(labels & pins)} labelled"
                        f"{' (missing ' + ', '.join(unlabelled[:5]) + ')' if unlabelled else ''}"
                        f"{', labels without a pin' if labels - pins else ''}")
    if failures:
        raise Failure("; ".join(failures))
    return source, size, counts


# ==============================================================================
# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    reasons = []
    try:
        if not arguments.macro:
            raise Failure("no --macro named")

        # Input layout
        require_file(arguments.gds)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise Failure(f"{arguments.gds}: {error}")
        options, names = reader_options(arguments.lyt, layout.dbu)
        print(f"read: {arguments.gds} ({layout.cells()} cells, dbu {layout.dbu:g} um)")

        # Macro LEFs
        sources = {}
        for path in arguments.lef:
            try:
                lef_layout = read_lef(path, options)
            except (Failure, OSError, UnicodeDecodeError) as error:
                reasons.append(str(error))
                continue
            print(f"read: {path} (macros {', '.join(cell.name for cell in lef_layout.top_cells())})")
            for cell in lef_layout.top_cells():
                sources.setdefault(cell.name, []).append((path, lef_layout))

        # Macro cells
        for name in dict.fromkeys(arguments.macro):
            target = layout.cell(name)
            found = sources.get(name, [])
            faults = []
            if target is None:
                faults.append(f"macro cell {name} not in {os.path.basename(arguments.gds)}")
            elif not target.is_empty():
                faults.append(f"macro cell {name} not empty ({target.bbox().to_dtype(layout.dbu)})")
            if len(found) != 1:
                faults.append(f"macro {name} in {len(found)} of the LEFs read, expected one")
            if faults:
                reasons.extend(faults)
                continue

            path, lef_layout = found[0]
            try:
                source, size, counts = build_abstract(name, path, lef_layout, names)
            except (Failure, OSError, UnicodeDecodeError) as error:
                reasons.append(str(error))
                continue

            # Copy into the empty cell
            mapping = db.LayerMapping()
            for index in lef_layout.layer_indexes():
                info = lef_layout.get_info(index)
                if info.name in counts:
                    mapping.map(index, layout.layer(info.layer, info.datatype))
            target.copy_shapes(source, mapping)

            placed = sum(1 for _ in target.each_parent_inst())
            shapes = ", ".join(f"{count} {layer} {info.layer}/{info.datatype}"
                               for layer, (info, count) in sorted(counts.items()))
            print(f"abstract: {name} ({placed} placed) from {os.path.basename(path)}, "
                  f"SIZE {size[0]:g} x {size[1]:g}: {shapes}")
    except Failure as error:
        reasons.append(str(error))

    if reasons:
        print(f"GDS ABSTRACTS FAIL: {'; '.join(reasons)}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"wrote: {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
