#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"GDS MERGE FAIL {message}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    return layout


def kit_cells(paths):
    names = set()
    layouts = []
    for path in paths:
        if path.endswith(".lef"):
            try:
                text = open(path).read()
            except OSError as error:
                fail(f"cannot read {path}: {error}")
            macros = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
            if not macros:
                fail(f"no MACRO in {path}")
            names.update(macros)
        else:
            layout = read_layout(path)
            if layout.cells() == 0:
                fail(f"no cells in {path}")
            names.update(cell.name for cell in layout.each_cell())
            layouts.append(layout)
    return names, layouts


def content(layout, cell, name_of):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        region = db.Region(shapes)
        region.merge()
        texts = sorted((text.string, str(text.trans)) for text in db.Texts(shapes).each())
        layers[(info.layer, info.datatype)] = (region, texts)
    instances = sorted((name_of(instance.cell_index), str(instance.cplx_trans), str(instance.a), str(instance.b),
                        instance.na, instance.nb) for instance in cell.each_inst())
    return layers, instances


def differences(first, second):
    layers_a, instances_a = first
    layers_b, instances_b = second
    found = []
    for layer in sorted(set(layers_a) | set(layers_b)):
        region_a, texts_a = layers_a.get(layer, (db.Region(), []))
        region_b, texts_b = layers_b.get(layer, (db.Region(), []))
        name = f"{layer[0]}/{layer[1]}"
        if not (region_a ^ region_b).is_empty():
            found.append(f"shapes on {name}")
        if texts_a != texts_b:
            found.append(f"labels on {name}")
    if instances_a != instances_b:
        counts = f" ({len(instances_a)} against {len(instances_b)})" if len(instances_a) != len(instances_b) else ""
        found.append(f"instances{counts}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", action="append", required=True,
                        help="GDS or LEF of kit cells, repeated for each library")
    parser.add_argument("layouts", nargs="+", help="GDS of each level")
    arguments = parser.parse_args()
    if len(arguments.layouts) < 2:
        fail("needs at least two layouts to merge")

    kit_names, kit_layouts = kit_cells(arguments.kit)

    labels = [os.path.splitext(os.path.basename(path))[0] for path in arguments.layouts]
    if len(set(labels)) < len(labels):
        labels = list(arguments.layouts)

    # one layout holding every level, each level's cells copied in under names of their own
    merged = None
    origin = {}
    for label, path in zip(labels, arguments.layouts):
        layout = read_layout(path)
        tops = [cell.name for cell in layout.top_cells()]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, not one")
        generated = sorted(cell.name for cell in layout.each_cell()
                           if cell.name not in kit_names and cell.name != tops[0])
        kit_count = layout.cells() - len(generated) - 1
        print(f"gds_merge: {label} top {tops[0]}, {layout.cells()} cells, {kit_count} kit cells, "
              f"{len(generated)} generated below the top")
        for name in generated:
            print(f"generated {label} {name}")

        if merged is None:
            merged = layout
            origin = {cell.cell_index(): (label, cell.name) for cell in layout.each_cell()}
            continue
        if layout.dbu != merged.dbu:
            fail(f"{path} has a database unit of {layout.dbu} um, not {merged.dbu} um")
        source = layout.top_cell()
        target = merged.create_cell(source.name)
        mapping = db.CellMapping()
        mapping.for_single_cell_full(target, source)
        target.copy_tree_shapes(source, mapping)
        for source_index, target_index in mapping.table().items():
            origin[target_index] = (label, layout.cell(source_index).name)

    tops = ", ".join(cell.name for cell in merged.top_cells())
    print(f"gds_merge: merged {len(labels)} layouts into {merged.cells()} cells under {tops}")

    def name_of(index):
        return origin[index][1]

    copies = {}
    for index, (label, name) in origin.items():
        copies.setdefault(name, []).append((label, index))

    # every name in more than one level, and every kit cell against the kit's own layout
    clashes = 0
    shared = 0
    kit_reference = {}
    for layout in kit_layouts:
        for cell in layout.each_cell():
            kit_reference.setdefault(cell.name, (layout, cell))
    for name in sorted(copies):
        entries = copies[name]
        if len(entries) > 1:
            shared += 1
            first_label, first_index = entries[0]
            first = content(merged, merged.cell(first_index), name_of)
        for label, index in entries[1:]:
            found = differences(first, content(merged, merged.cell(index), name_of))
            if found:
                clashes += 1
                print(f"CLASH {name}: {label} differs from {first_label} in {', '.join(found)}")
        if name in kit_reference:
            layout, cell = kit_reference[name]
            reference = content(layout, cell, lambda index: layout.cell(index).name)
            for label, index in entries:
                found = differences(reference, content(merged, merged.cell(index), name_of))
                if found:
                    clashes += 1
                    print(f"CLASH {name}: {label} differs from the kit's layout in {', '.join(found)}")

    if clashes:
        fail(f"{clashes} clashes, {shared} names in more than one layout")
    print(f"GDS MERGE PASS {shared} names in more than one layout, each with the same content, "
          f"and every kit cell equal to the kit's layout")


if __name__ == "__main__":
    main()
