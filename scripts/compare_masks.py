#!/usr/bin/env python3
# Mask layers of two layouts

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Masks in process order. Only the wiring masks (Metal1 to TopMetal2 and the vias between them)
# may change in a metal-only change, in every datatype (drawing, pin, text, filler and so on).
FRONT_END = ["nBuLay", "NWell", "PWell", "Activ", "ThickGateOx", "GatPoly", "PolyRes", "nSD", "pSD",
             "SalBlock", "Cont"]
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
MASK_ORDER = FRONT_END + WIRING
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
INSTANCE_NAME = 1
THREADS = 4
LISTED = 20


class CheckError(Exception):
    pass


def say(text):
    print(f"compare_masks: {text}", flush=True)


class Clock:
    def __init__(self):
        self.start = time.monotonic()

    def __str__(self):
        return f"{time.monotonic() - self.start:.1f} s"


class LayerNames:
    """Mask and purpose names of the kit's layer table, by GDS layer and datatype."""

    def __init__(self, path):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CheckError(f"can't read the kit's layer table {path}: {error}")
        self.names = {}
        self.masks = defaultdict(set)
        for entry in root.iter("properties"):
            name = entry.findtext("name") or ""
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if not source or "." not in name:
                continue
            mask, purpose = name.split(".", 1)
            key = (int(source.group(1)), int(source.group(2)))
            self.names.setdefault(key, (mask, purpose))
            self.masks[key[0]].add(mask)
        if not self.names:
            raise CheckError(f"{path} names no layers")
        missing = [mask for mask in MASK_ORDER if not any(mask == name for name, _ in self.names.values())]
        if missing:
            raise CheckError(f"{path} does not name {', '.join(missing)}")

    def mask(self, key):
        if key in self.names:
            return self.names[key][0]
        # Take an unnamed datatype of a named layer number as that mask's own
        masks = self.masks.get(key[0], set())
        return next(iter(masks)) if len(masks) == 1 else f"{key[0]}/{key[1]}"

    def name(self, key):
        if key in self.names:
            return ".".join(self.names[key])
        mask = self.mask(key)
        return mask if mask == f"{key[0]}/{key[1]}" else f"{mask}.{key[1]}"

    def is_wiring(self, key):
        return self.mask(key) in WIRING

    def order(self, key):
        mask = self.mask(key)
        rank = MASK_ORDER.index(mask) if mask in MASK_ORDER else len(MASK_ORDER)
        return (rank, key)


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


class Hierarchy:
    """The cells under the top of one layout, with the layers that each one holds anywhere below it."""

    def __init__(self, layout, top):
        self.layout = layout
        self.layers = layer_keys(layout)
        self.cells = set(top.called_cells()) | {top.cell_index()}
        self.contents = {}

    def content(self, cell_index):
        if cell_index not in self.contents:
            cell = self.layout.cell(cell_index)
            self.contents[cell_index] = frozenset(key for key, index in self.layers.items()
                                                  if not cell.bbox_per_layer(index).empty())
        return self.contents[cell_index]


class Differences:
    """Shape and instance differences of the cells that both layouts hold under the top."""

    def __init__(self, base, changed, names):
        self.base = base
        self.changed = changed
        self.names = names
        self.layers = defaultdict(set)
        self.instances = []
        self.cells = set()

    def watched(self, diff):
        cell_a, cell_b = diff.cell_a(), diff.cell_b()
        return ((cell_a is not None and cell_a.cell_index() in self.base.cells)
                or (cell_b is not None and cell_b.cell_index() in self.changed.cells))

    def shape(self, diff, side):
        if not self.watched(diff):
            return
        info = diff.layer_info_a() if side == "base" else diff.layer_info_b()
        key = (info.layer, info.datatype)
        cell = (diff.cell_a() or diff.cell_b()).name
        self.layers[key].add(cell)
        self.cells.add(cell)

    def instance(self, diff, side, array, prop_id):
        if not self.watched(diff):
            return
        hierarchy = self.base if side == "base" else self.changed
        parent = (diff.cell_a() or diff.cell_b()).name
        child = hierarchy.layout.cell(array.cell_index)
        properties = dict(hierarchy.layout.properties(prop_id)) if prop_id else {}
        content = hierarchy.content(array.cell_index)
        self.instances.append({"side": side, "parent": parent, "cell": child.name,
                               "name": properties.get(INSTANCE_NAME),
                               "place": place(array.cplx_trans, hierarchy.layout.dbu), "layers": content,
                               "placed": any(not self.names.is_wiring(key) for key in content)})
        self.cells.add(parent)
        for key in content:
            self.layers[key].add(parent)

    def compare(self):
        diff = db.LayoutDiff()
        for side, suffix in (("base", "a"), ("changed", "b")):
            for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
                setattr(diff, f"on_{kind}_in_{suffix}_only",
                        lambda shape, prop_id, side=side: self.shape(diff, side))
            setattr(diff, f"on_instance_in_{suffix}_only",
                    lambda array, prop_id, side=side: self.instance(diff, side, array, prop_id))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
        return diff.compare(self.base.layout, self.changed.layout, flags)


def place(trans, dbu):
    text = f"({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f}) {trans.to_s().split()[0]}"
    return text if trans.mag == 1 else f"{text} x{trans.mag:g}"


def placement_changes(instances):
    """Moved, added and removed cells, paired by instance name within their parent."""
    removed = {}
    added = {}
    unnamed = []
    for item in instances:
        if not item["placed"]:
            continue
        if item["name"] is None:
            unnamed.append(item)
            continue
        side = removed if item["side"] == "base" else added
        side.setdefault((item["parent"], item["name"]), []).append(item)
    lines = []
    for key in sorted(set(removed) | set(added)):
        parent, name = key
        before, after = removed.get(key, []), added.get(key, [])
        if len(before) == 1 and len(after) == 1:
            old, new = before[0], after[0]
            what = "moved" if old["cell"] == new["cell"] else "changed cell"
            lines.append(f"{what}: {name} ({old['cell']}) in {parent} from {old['place']} "
                         f"to {new['place']}" + ("" if old["cell"] == new["cell"] else f" as {new['cell']}"))
            continue
        for item in before:
            lines.append(f"removed: {name} ({item['cell']}) in {parent} at {item['place']}")
        for item in after:
            lines.append(f"added: {name} ({item['cell']}) in {parent} at {item['place']}")
    for item in unnamed:
        verb = "removed" if item["side"] == "base" else "added"
        lines.append(f"{verb}: unnamed {item['cell']} in {item['parent']} at {item['place']}")
    return lines


def texts_of(layout, top, index):
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y) for text in db.Texts(layout.begin_shapes(top, index)).each())


def xor_area(base, changed, key, store):
    """Area of the XOR of the merged shapes of one layer over the whole hierarchy, in um2."""
    regions = []
    for layout, top in (base, changed):
        index = layer_keys(layout).get(key)
        regions.append(db.Region(layout.begin_shapes(top, index), store) if index is not None else db.Region())
    return (regions[0] ^ regions[1]).area() * base[0].dbu * base[0].dbu


# DEF supply wiring

def def_tokens(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


def def_section(text, name, path):
    header = re.search(rf"^[ \t]*{name}\s+(\d+)\s*;", text, re.M)
    if not header:
        return None
    end = re.compile(rf"^[ \t]*END\s+{name}\b", re.M).search(text, header.end())
    if not end:
        raise CheckError(f"{path}: {name} has no END")
    return text[header.end():end.start()]


class SupplyWiring:
    """Wires, vias and shapes of the named special nets of a DEF, in database units."""

    WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
    NET_VALUES = ("USE", "VOLTAGE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP")
    PATH_VALUES = ("SHAPE", "MASK", "STYLE")

    def __init__(self, path, nets):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        if not units or not design:
            raise CheckError(f"{path}: no UNITS or DESIGN statement")
        self.units = int(units.group(1))
        self.design = design.group(1)
        self.vias = {}
        vias = def_section(text, "VIAS", path)
        for statement in " ".join(def_tokens(vias or "")).split(" ;"):
            words = statement.split()
            if words:
                self.vias[words[1]] = " ".join(words[2:])
        body = def_section(text, "SPECIALNETS", path)
        if body is None:
            raise CheckError(f"{path}: no SPECIALNETS section")
        self.nets = {}
        statement = []
        for token in def_tokens(body) + [";"]:
            if token != ";":
                statement.append(token)
                continue
            if len(statement) > 1 and statement[0] == "-" and statement[1] in nets:
                self.nets[statement[1]] = self.read_net(statement)
            elif statement and statement[0] != "-":
                raise CheckError(f"{path}: unparsed special net '{' '.join(statement[:8])}'")
            statement = []
        for net in nets:
            if net not in self.nets:
                raise CheckError(f"{path}: SPECIALNETS has no net {net}")

    def error(self, net, tokens, index, what):
        context = " ".join(tokens[max(0, index - 4):index + 6])
        raise CheckError(f"{self.path}: special net {net}: {what} near '{context}'")

    def point(self, tokens, index, previous, net):
        if tokens[index] != "(":
            self.error(net, tokens, index, "expected a point")
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            self.error(net, tokens, index, "unparsed point")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.error(net, tokens, index, "'*' in the first point")
                point.append(previous[axis])
            else:
                point.append(int(value))
        extension = int(values[2]) if len(values) == 3 else None
        return (point[0], point[1]), extension, close + 1

    def read_net(self, tokens):
        net = tokens[1]
        items = Counter()
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        items[("connections", tuple(sorted(connections)))] += 1
        while index < len(tokens):
            if tokens[index] != "+":
                self.error(net, tokens, index, "expected '+'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in self.NET_VALUES:
                items[(keyword.lower(), tokens[index])] += 1
                index += 1
            elif keyword in self.WIRE_STATUS:
                if keyword == "SHIELD":
                    index += 1
                index = self.read_wiring(tokens, index, net, items)
            elif keyword == "RECT":
                layer = tokens[index]
                first, _, index = self.point(tokens, index + 1, None, net)
                second, _, index = self.point(tokens, index, first, net)
                items[("rect", layer, first, second)] += 1
            elif keyword == "POLYGON":
                layer = tokens[index]
                index += 1
                points = []
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = self.point(tokens, index, points[-1] if points else None, net)
                    points.append(point)
                items[("polygon", layer, tuple(points))] += 1
            elif keyword == "VIA":
                name, orient = tokens[index], tokens[index + 1]
                index += 2
                while index < len(tokens) and tokens[index] == "(":
                    point, _, index = self.point(tokens, index, None, net)
                    items[("via", name, orient, point)] += 1
            elif keyword == "FIXEDBUMP":
                items[("fixedbump",)] += 1
            else:
                self.error(net, tokens, index - 1, f"unknown keyword {keyword}")
        return items

    def read_wiring(self, tokens, index, net, items):
        """One ROUTED (or FIXED, COVER, SHIELD) statement with its NEW paths."""
        while True:
            layer, width = tokens[index], tokens[index + 1]
            if not width.isdigit():
                self.error(net, tokens, index, "expected a layer and width")
            index += 2
            attributes = []
            while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in self.PATH_VALUES:
                attributes.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                index += 3
            path = (layer, int(width), tuple(attributes))
            points = []
            previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    previous, extension, index = self.point(tokens, index, previous, net)
                    points.append((previous, extension))
                    continue
                if previous is None:
                    self.error(net, tokens, index, "a via before any point")
                via = []
                if tokens[index] == "MASK":
                    via.append(f"MASK {tokens[index + 1]}")
                    index += 2
                via.append(tokens[index])
                index += 1
                if index < len(tokens) and re.fullmatch(r"F?[NSEW]", tokens[index]):
                    via.append(tokens[index])
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    via.append(" ".join(tokens[index:index + 7]))
                    index += 7
                items[("via", *via, previous)] += 1
            for first, second in zip(points, points[1:]):
                items[("wire", *path, *sorted((first, second), key=str))] += 1
            if len(points) == 1:
                items[("point", *path, points[0])] += 1
            if index < len(tokens) and tokens[index] == "NEW":
                index += 1
                continue
            return index


def describe(item):
    kind = item[0]
    if kind == "wire":
        layer, width, attributes, *ends = item[1:]
        points = [f"{point}" + ("" if extension is None else f" extended {extension}") for point, extension in ends]
        return " ".join([layer, "width", str(width), *attributes, points[0], "to", points[1]])
    return " ".join(str(part) for part in item)


def supply_changes(base_path, changed_path, nets, design):
    base = SupplyWiring(base_path, nets)
    changed = SupplyWiring(changed_path, nets)
    lines = []
    for wiring in (base, changed):
        if wiring.design != design:
            raise CheckError(f"{wiring.path} is the DEF of {wiring.design}, not {design}")
    if base.units != changed.units:
        raise CheckError(f"the DEF units differ ({base.units} and {changed.units})")
    counts = {}
    for net in nets:
        before, after = base.nets[net], changed.nets[net]
        counts[net] = sum(count for item, count in before.items() if item[0] in ("wire", "via"))
        for item, count in sorted((before - after).items(), key=str):
            lines.append(f"{net}: only in the base ({count}x): {describe(item)}")
        for item, count in sorted((after - before).items(), key=str):
            lines.append(f"{net}: only in the changed DEF ({count}x): {describe(item)}")
        used = {item[1] for item in before if item[0] == "via"} | {item[1] for item in after if item[0] == "via"}
        for via in sorted(used):
            if base.vias.get(via) != changed.vias.get(via):
                lines.append(f"{net}: via {via} is defined differently")
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the mask layers of two GDS layouts.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--allowed", default=",".join(WIRING),
                        help="masks that may change, comma separated (default: every wiring mask)")
    parser.add_argument("--def", dest="base_def", help="DEF of the released layout")
    parser.add_argument("--changed-def", help="DEF of the changed layout")
    parser.add_argument("--supply", default="VDD,VSS", help="supply nets, comma separated")
    parser.add_argument("--layers", help="layer table (default: the kit's under $PDK_ROOT)")
    args = parser.parse_args()

    clock = Clock()
    report = [f"Mask comparison of {args.top}", "", f"base      {args.base}", f"changed   {args.changed}"]
    failures = []
    changes = {}
    try:
        # Read the kit's layer names
        if args.layers:
            table = args.layers
        elif os.environ.get("PDK_ROOT"):
            table = str(Path(os.environ["PDK_ROOT"]) / KIT_LAYERS)
        else:
            raise CheckError("PDK_ROOT is not set, so the kit's layer table can't be found")
        names = LayerNames(table)
        say(f"read {len(names.names)} layer names from {table}")
        allowed = [mask.strip() for mask in args.allowed.split(",") if mask.strip()]
        wrong = [mask for mask in allowed if mask not in WIRING]
        if wrong:
            raise CheckError(f"--allowed names masks that are not wiring masks: {', '.join(wrong)}")
        report.append(f"allowed   {', '.join(allowed)}")

        # Read both layouts
        layouts = []
        for path in (args.base, args.changed):
            layout, top = read_layout(path, args.top)
            layouts.append((layout, top))
            say(f"read {path}: {layout.cells()} cells, {top.child_instances()} instances in {args.top} ({clock})")
        (base_layout, base_top), (changed_layout, changed_top) = layouts
        if abs(base_layout.dbu - changed_layout.dbu) > 1e-12:
            raise CheckError(f"the database units differ ({base_layout.dbu} and {changed_layout.dbu} um)")

        # Compare the cells that both layouts hold, layer by layer, with their instances
        base = Hierarchy(base_layout, base_top)
        changed = Hierarchy(changed_layout, changed_top)
        differences = Differences(base, changed, names)
        equal = differences.compare()
        say(f"compared {len(base.cells)} and {len(changed.cells)} cells under {args.top}: "
            f"{'equal' if equal else f'{len(differences.cells)} differ'} ({clock})")

        # Measure the XOR of every layer that a difference touches
        store = db.DeepShapeStore()
        store.threads = THREADS
        for key in sorted(differences.layers, key=names.order):
            area = xor_area((base_layout, base_top), (changed_layout, changed_top), key, store)
            texts = False
            if area == 0:
                texts = (texts_of(base_layout, base_top, base.layers.get(key))
                         != texts_of(changed_layout, changed_top, changed.layers.get(key)))
            say(f"{names.name(key)} {key[0]}/{key[1]}: XOR {area:.4f} um2"
                + (", texts differ" if texts else "") + f" ({clock})")
            if area > 0 or texts:
                changes[key] = (area, texts)

        # List every layer in mask order
        report += ["", f"{'layer':<22} {'GDS':<8} {'result':<8} {'XOR um2':>12}"]
        for key in sorted(set(base.layers) | set(changed.layers), key=names.order):
            figure = ""
            if key in changes:
                area, texts = changes[key]
                result = "differs"
                figure = f"{area:12.4f}" + ("  texts differ" if texts else "")
            else:
                result = "same"
                if key in differences.layers:
                    figure = f"{0:12.4f}  cells differ, merged shapes equal"
            report.append(f"{names.name(key):<22} {f'{key[0]}/{key[1]}':<8} {result:<8} {figure}".rstrip())
        if differences.cells:
            report += ["", f"Cells that differ: {', '.join(sorted(differences.cells))}"]

        # Fail on a changed mask below Metal1 or outside the allowed masks
        front_end = [key for key in sorted(changes, key=names.order) if not names.is_wiring(key)]
        if front_end:
            failures.append("masks below Metal1 or outside the wiring differ: "
                            + ", ".join(f"{names.name(key)} {key[0]}/{key[1]}" for key in front_end))
        outside = [key for key in sorted(changes, key=names.order) if names.is_wiring(key)
                   and names.mask(key) not in allowed]
        if outside:
            failures.append("masks that may not change differ: "
                            + ", ".join(f"{names.name(key)} {key[0]}/{key[1]}" for key in outside))

        # Check the placement of every cell that holds more than wiring
        moves = placement_changes(differences.instances)
        say(f"cells moved, added or removed: {len(moves)}")
        if moves:
            failures.insert(0, f"cell moved, added or removed: {len(moves)}, first {moves[0]}")
            report += ["", f"Cells moved, added or removed: {len(moves)}, {min(len(moves), LISTED)} listed"]
            report += [f"  {line}" for line in moves[:LISTED]]

        # Compare the supply wiring of both DEFs
        supply = [net.strip() for net in args.supply.split(",") if net.strip()]
        report.append("")
        if not args.base_def or not args.changed_def:
            failures.append("supply wiring not checked: --def and --changed-def are both needed")
        else:
            supply_lines, counts = supply_changes(args.base_def, args.changed_def, supply, args.top)
            summary = ", ".join(f"{net} {count} wires and vias" for net, count in counts.items())
            say(f"compared the special wiring of {summary}: {len(supply_lines)} differences ({clock})")
            report += [f"Supply wiring of {args.base_def}", f"  against {args.changed_def}: {summary}"]
            if supply_lines:
                failures.append(f"supply wiring differs: {len(supply_lines)} items, first {supply_lines[0]}")
                report.append(f"  differs: {len(supply_lines)} items, {min(len(supply_lines), LISTED)} listed")
                report += [f"  {line}" for line in supply_lines[:LISTED]]
            else:
                report.append("  equal")
    except CheckError as error:
        failures.append(str(error))

    # Write the report with the verdict last
    if failures:
        for failure in failures:
            say(f"FAIL  {failure}")
        verdict = [f"FAIL  {failure}" for failure in failures]
    else:
        masks = []
        for key in sorted(changes, key=names.order):
            if names.mask(key) not in masks:
                masks.append(names.mask(key))
        verdict = [f"PASS  masks that change: {', '.join(masks) if masks else 'none'}"]
        say(verdict[0])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report + [""] + verdict) + "\n")
    say(f"report in {args.out} after {clock}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
