#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds layers: ERROR, no klayout module in {sys.executable} ({error})")
    sys.exit(1)

LISTED_INSTANCES = 20
LISTED_CELLS = 10


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []

    def add(self, line=""):
        self.lines.append(line)
        print(line, flush=True)


# layer names

def short_name(name):
    name = name.split(" - ")[0].strip()
    return name[:-len(".drawing")] if name.endswith(".drawing") else name


def named_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read layer names from {path}: {error}")
    entries = []
    if root.tag == "technology":
        properties = (root.findtext("layer-properties_file") or "").strip()
        if properties:
            entries += named_layers(path.parent / properties)
    elif root.tag == "layer-properties":
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)\b", entry.findtext("source") or "")
            name = (entry.findtext("name") or "").strip()
            if source and name:
                entries.append(((int(source[1]), int(source[2])), short_name(name)))
    else:
        raise InputError(f"{path} is neither a KLayout technology nor a layer properties file")
    if not entries:
        raise InputError(f"{path} names no layer")
    return entries


def layer_names(paths):
    names = {}
    aliases = collections.defaultdict(set)
    for path in paths:
        for key, name in named_layers(Path(path)):
            aliases[name].add(key)
            # a drawing purpose names the number ahead of its other purposes
            if key not in names or ("." in names[key] and "." not in name):
                names[key] = name
    return names, aliases


def resolve_allowed(entries, aliases):
    allowed = set()
    for entry in entries:
        number = re.fullmatch(r"(\d+)/(\d+)", entry)
        if number:
            allowed.add((int(number[1]), int(number[2])))
        elif entry in aliases:
            allowed |= aliases[entry]
        else:
            raise InputError(f"allowed layer {entry} is not a known layer name")
    return allowed


def layer_label(key, names):
    return f"{names.get(key, 'unknown')} ({key[0]}/{key[1]})"


# layouts

def read_layout(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    return layout


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def top_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise InputError(f"{path} has no cell {name}")
    return cell


def used_layers(layout):
    layers = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def empty_layer(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# placements of cells and macros

def instance_key(name, array):
    trans = array.cplx_trans if array.is_complex() else array.trans
    shape = (array.a, array.b, array.na, array.nb) if array.is_regular_array() else None
    return name, trans, shape


def placements(layout, top, routing_prefix):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    found = collections.defaultdict(list)
    for instance in top.each_inst():
        name = names[instance.cell_index]
        if not name.startswith(routing_prefix):
            found[instance_key(name, instance.cell_inst)].append(instance)
    return found


def instance_name(instance):
    name = instance.property(1)
    return "unnamed" if name is None else str(name)


def split_placements(base_found, changed_found):
    common, base_only, changed_only = [], [], []
    for key in set(base_found) | set(changed_found):
        base_list = base_found.get(key, [])
        changed_list = changed_found.get(key, [])
        shared = min(len(base_list), len(changed_list))
        common += [(key, base_instance, changed_instance)
                   for base_instance, changed_instance in zip(base_list[:shared], changed_list[:shared])]
        base_only += [(key, instance) for instance in base_list[shared:]]
        changed_only += [(key, instance) for instance in changed_list[shared:]]
    return common, base_only, changed_only


def placement_lines(base_only, changed_only):
    old = {instance_name(instance): (key, instance) for key, instance in base_only}
    new = {instance_name(instance): (key, instance) for key, instance in changed_only}
    lines = []
    for name in sorted(set(old) | set(new)):
        if name in old and name in new:
            lines.append(f"FAIL instance {name}: {old[name][0][0]} at {old[name][1].dcplx_trans} in the base, "
                         f"{new[name][0][0]} at {new[name][1].dcplx_trans} in the changed layout")
        elif name in old:
            lines.append(f"FAIL instance {name}: {old[name][0][0]} at {old[name][1].dcplx_trans} only in the base")
        else:
            lines.append(f"FAIL instance {name}: {new[name][0][0]} at {new[name][1].dcplx_trans} "
                         f"only in the changed layout")
    return lines


# cell layouts

def own_texts(cell, index):
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def flat_texts(layout, cell, index):
    found = collections.Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, str(text.trans))] += 1
        iterator.next()
    return found


# Own shapes and child placements are compared first, which settles cells that agree. The flat layouts decide
# the rest, so that renamed child cells or shapes cut another way are not taken as a change.
class CellComparison:
    def __init__(self, base, changed, layer_pairs):
        self.base = base
        self.changed = changed
        self.layer_pairs = layer_pairs
        self.known = {}

    def same(self, base_cell, changed_cell):
        index = base_cell.cell_index()
        if index not in self.known:
            self.known[index] = self.same_structure(base_cell, changed_cell) or self.same_flat(base_cell, changed_cell)
        return self.known[index]

    def same_structure(self, base_cell, changed_cell):
        for base_index, changed_index in self.layer_pairs:
            base_shapes = base_cell.shapes(base_index)
            changed_shapes = changed_cell.shapes(changed_index)
            if base_shapes.is_empty() and changed_shapes.is_empty():
                continue
            if not (db.Region(base_shapes) ^ db.Region(changed_shapes)).is_empty():
                return False
            if own_texts(base_cell, base_index) != own_texts(changed_cell, changed_index):
                return False
        children = collections.Counter()
        pairs = {}
        for instance in base_cell.each_inst():
            children[instance_key(self.base.cell(instance.cell_index).name, instance.cell_inst)] += 1
            pairs[self.base.cell(instance.cell_index).name] = instance.cell_index
        for instance in changed_cell.each_inst():
            children[instance_key(self.changed.cell(instance.cell_index).name, instance.cell_inst)] -= 1
        if any(children.values()):
            return False
        for name, base_index in pairs.items():
            changed_child = self.changed.cell(name)
            if changed_child is None or not self.same(self.base.cell(base_index), changed_child):
                return False
        return True

    def same_flat(self, base_cell, changed_cell):
        for base_index, changed_index in self.layer_pairs:
            base_region = db.Region(base_cell.begin_shapes_rec(base_index))
            changed_region = db.Region(changed_cell.begin_shapes_rec(changed_index))
            if not (base_region ^ changed_region).is_empty():
                return False
            if flat_texts(self.base, base_cell, base_index) != flat_texts(self.changed, changed_cell, changed_index):
                return False
        return True


# layers that can differ

def subtree_layers(layout, cell, known):
    if cell.cell_index() not in known:
        known[cell.cell_index()] = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                                    for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    return known[cell.cell_index()]


def unsettled_layers(base, changed):
    # Cells are matched by name, and a layer whose shapes and texts are the same in every cell, and which lies
    # in no cell placed differently, has the same flat layout in both. Only the other layers go to the XOR.
    marked = set()
    known = {}
    current = {}

    def begin_layer(info, *_):
        current["layer"] = (info.layer, info.datatype)

    def mark_current(*_):
        marked.add(current["layer"])

    def mark_layer(info, *_):
        marked.add((info.layer, info.datatype))

    def mark_subtree(layout):
        def mark(target, *_):
            cell = layout.cell(target.cell_index) if isinstance(target, db.CellInstArray) else target
            marked.update(subtree_layers(layout, cell, known.setdefault(id(layout), {})))
        return mark

    difference = db.LayoutDiff()
    difference.on_begin_layer += begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        event = getattr(difference, f"on_begin_{kind}_differences")
        event += mark_current
    difference.on_layer_in_a_only += mark_layer
    difference.on_layer_in_b_only += mark_layer
    difference.on_instance_in_a_only += mark_subtree(base)
    difference.on_instance_in_b_only += mark_subtree(changed)
    difference.on_cell_in_a_only += mark_subtree(base)
    difference.on_cell_in_b_only += mark_subtree(changed)
    difference.compare(base, changed, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
    return marked


# XOR by layer

# The layouts and helper cells are module state, so that forked workers share them without a copy.
state = {}


def helper_cell(layout, name, entries):
    cell = layout.create_cell(name)
    for _, instance in entries:
        cell.insert(instance.cell_inst)
    return cell


def routing_shapes(top, index, placement_cells):
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_cells(list(placement_cells))
    return iterator


def routing_texts(top, index, placement_cells, extra):
    found = collections.Counter()
    for cell, skip in ((top, placement_cells), (extra, ())):
        iterator = cell.begin_shapes_rec(index)
        if skip:
            iterator.unselect_cells(list(skip))
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            found[(text.string, str(text.trans))] += 1
            iterator.next()
    return found


def xor_layer(key):
    # The placements that both layouts share, with the same cell layouts, are the same geometry C in both, so
    # the flat XOR of (A + C) and (B + C) is (A ^ B) - C. A holds the routing and every placement that is not
    # shared, and C is read only where A ^ B lies.
    started = time.monotonic()
    base, changed = state["base"], state["changed"]
    base_index = empty_layer(base, key)
    changed_index = empty_layer(changed, key)

    base_region = db.Region(routing_shapes(state["base_top"], base_index, state["base_placement_cells"]))
    base_region.insert(db.Region(state["base_only"].begin_shapes_rec(base_index)))
    changed_region = db.Region(routing_shapes(state["changed_top"], changed_index, state["changed_placement_cells"]))
    changed_region.insert(db.Region(state["changed_only"].begin_shapes_rec(changed_index)))
    difference = base_region ^ changed_region
    del base_region, changed_region
    if not difference.is_empty():
        shared = db.Region(db.RecursiveShapeIterator(base, state["common"], base_index, difference, True))
        difference -= shared

    base_texts = routing_texts(state["base_top"], base_index, state["base_placement_cells"], state["base_only"])
    changed_texts = routing_texts(state["changed_top"], changed_index, state["changed_placement_cells"],
                                  state["changed_only"])
    texts = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
    area = difference.area() * base.dbu * base.dbu
    return key, area, difference.count(), texts, time.monotonic() - started


def xor_layers(keys, threads):
    if threads <= 1:
        return [xor_layer(key) for key in keys]
    # a worker that dies ends the run with BrokenProcessPool instead of a wait without end
    with concurrent.futures.ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
        return list(pool.map(xor_layer, keys))


# comparison

def compare(report, arguments):
    started = time.monotonic()
    names, aliases = layer_names(arguments.names)
    allowed = resolve_allowed(arguments.allow, aliases)
    for role, path in (("base", arguments.base), ("changed", arguments.changed)):
        if not Path(path).is_file():
            raise InputError(f"cannot read {path}: no such file")
        report.add(f"{role}: {path} ({Path(path).stat().st_size} bytes, sha256 {checksum(path)})")
    report.add(f"top cell: {arguments.top}")
    report.add("allowed: " + " ".join(layer_label(key, names) for key in sorted(allowed)))

    base = read_layout(arguments.base)
    changed = read_layout(arguments.changed)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise InputError(f"database units differ: {base.dbu} um in the base, {changed.dbu} um in the changed layout")
    base_top = top_cell(base, arguments.top, arguments.base)
    changed_top = top_cell(changed, arguments.top, arguments.changed)
    base_layers = used_layers(base)
    changed_layers = used_layers(changed)
    keys = sorted(set(base_layers) | set(changed_layers))
    unsettled = set(keys) if arguments.full else unsettled_layers(base, changed) & set(keys)
    read_time = time.monotonic() - started

    # placements
    failures = []
    report.add()
    placement_started = time.monotonic()
    other_tops = sorted({cell.name for layout in (base, changed) for cell in layout.top_cells()} - {arguments.top})
    if other_tops:
        report.add(f"FAIL top cells besides {arguments.top}: {' '.join(other_tops[:LISTED_CELLS])}")
        failures.append(f"{len(other_tops)} other top cells")
    base_found = placements(base, base_top, arguments.routing_prefix)
    changed_found = placements(changed, changed_top, arguments.routing_prefix)
    common, base_only, changed_only = split_placements(base_found, changed_found)
    report.add(f"placements of cells and macros: {len(common) + len(base_only)} in the base, "
               f"{len(common) + len(changed_only)} in the changed layout, {len(base_only)} only in the base, "
               f"{len(changed_only)} only in the changed layout")
    lines = placement_lines(base_only, changed_only)
    for line in lines[:LISTED_INSTANCES]:
        report.add(line)
    if len(lines) > LISTED_INSTANCES:
        report.add(f"FAIL and {len(lines) - LISTED_INSTANCES} more instances")
    if base_only or changed_only:
        failures.append(f"placements differ, {len(base_only)} only in the base and {len(changed_only)} only in "
                        f"the changed layout")

    # cell layouts
    layer_pairs = [(empty_layer(base, key), empty_layer(changed, key)) for key in keys]
    comparison = CellComparison(base, changed, layer_pairs)
    masters = sorted({entry[0][0] for entry in common})
    changed_masters = [name for name in masters if not comparison.same(base.cell(name), changed.cell(name))]
    report.add(f"cell layouts: {len(masters)} placed in both, {len(changed_masters)} differ")
    if changed_masters:
        report.add(f"FAIL cell layouts differ: {' '.join(changed_masters[:LISTED_CELLS])}")
        failures.append(f"{len(changed_masters)} cell layouts differ")
    placement_time = time.monotonic() - placement_started

    # the XOR takes the placements of changed cells as not shared
    unshared = set(changed_masters)
    base_only += [(key, base_instance) for key, base_instance, _ in common if key[0] in unshared]
    changed_only += [(key, changed_instance) for key, _, changed_instance in common if key[0] in unshared]
    common = [(key, base_instance) for key, base_instance, _ in common if key[0] not in unshared]
    state.update(base=base, changed=changed, base_top=base_top, changed_top=changed_top,
                 base_placement_cells={base.cell(key[0]).cell_index() for key in base_found},
                 changed_placement_cells={changed.cell(key[0]).cell_index() for key in changed_found},
                 common=helper_cell(base, "$gds_layers_common", common),
                 base_only=helper_cell(base, "$gds_layers_base_only", base_only),
                 changed_only=helper_cell(changed, "$gds_layers_changed_only", changed_only))
    for layout in (base, changed):
        layout.update()

    xor_started = time.monotonic()
    ordered = sorted(unsettled, key=lambda key: -sum(top.shapes(layers[key]).size()
                                                     for top, layers in ((base_top, base_layers),
                                                                         (changed_top, changed_layers))
                                                     if key in layers))
    results = {key: (key, 0.0, 0, 0, 0.0) for key in keys}
    results.update({result[0]: result for result in xor_layers(ordered, arguments.threads)})
    xor_time = time.monotonic() - xor_started

    if arguments.full:
        report.add(f"layers: {len(keys)} in all, every one compared by XOR")
    else:
        report.add(f"layers: {len(keys)} in all, {len(keys) - len(unsettled)} with the same shapes in every cell, "
                   f"{len(unsettled)} compared by XOR")
    report.add()
    report.add(f"{'layer':<8} {'name':<20} {'xor area um2':>16} {'xor polygons':>13} {'texts':>6}  verdict")
    differing = []
    refused = []
    for key in keys:
        _, area, polygons, texts, _ = results[key]
        if not polygons and not texts:
            verdict = "same"
        elif key in allowed:
            verdict = "differs, allowed"
            differing.append(layer_label(key, names))
        else:
            verdict = "FAIL differs, not allowed"
            differing.append(layer_label(key, names))
            refused.append(layer_label(key, names))
        report.add(f"{key[0]:>3}/{key[1]:<4} {names.get(key, 'unknown'):<20} {area:>16.6f} {polygons:>13} "
                   f"{texts:>6}  {verdict}")
    report.add()
    report.add("layers that differ: " + (", ".join(differing) if differing else "none"))
    if refused:
        failures.append(f"{len(refused)} layers not allowed differ")
    slowest = max(results.values(), key=lambda result: result[4])
    report.add(f"time: {read_time:.0f} s to read and compare shapes, {placement_time:.0f} s for placements and cell "
               f"layouts, {xor_time:.0f} s for the XOR of {len(unsettled)} layers on {arguments.threads} threads"
               + (f" (slowest {layer_label(slowest[0], names)} {slowest[4]:.0f} s)" if unsettled else "")
               + f", {time.monotonic() - started:.0f} s in all")

    if failures:
        report.add(f"gds layers: FAIL ({'; '.join(failures)})")
        return 1
    report.add("gds layers: PASS (" + ("only allowed layers differ" if differing else "no layer differs")
               + ", every placement and cell layout is the same)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts of one top cell by an XOR on every layer "
                                                 "and by the placements of their cells and macros.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow", nargs="+", required=True, help="layer names or LAYER/DATATYPE that may differ")
    parser.add_argument("--names", nargs="+", required=True,
                        help="KLayout technology or layer properties files that name the kit's layers")
    parser.add_argument("--routing-prefix", default="VIA_", help="cells with this prefix are routing, not placements")
    parser.add_argument("--full", action="store_true",
                        help="XOR every layer, also those with the same shapes in every cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report()
    try:
        status = compare(report, arguments)
    except InputError as error:
        report.add(f"gds layers: ERROR, {error}")
        status = 1
    except (Exception, KeyboardInterrupt) as error:
        report.add(f"gds layers: ERROR, {type(error).__name__}: {error}")
        status = 1
    if arguments.report:
        try:
            Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.report).write_text("\n".join(report.lines) + "\n")
        except OSError as error:
            print(f"gds layers: ERROR, cannot write {arguments.report}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
