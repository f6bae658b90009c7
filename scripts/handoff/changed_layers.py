import argparse
import collections
import hashlib
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The GDS writer gives every placed cell its instance name as property 1. Via instances carry no name.
NAME_PROPERTY = 1


def layer_names(path):
    """{(layer, datatype): name} from a layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0]
        numbers = source.split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def geometry(shape):
    """A shape's geometry as text, without its properties, which hold net names."""
    for test, value in ((shape.is_box, "box"), (shape.is_polygon, "polygon"), (shape.is_path, "path"),
                        (shape.is_text, "text"), (shape.is_edge, "edge")):
        if test():
            return f"{value} {getattr(shape, value)}"
    raise ValueError(f"cannot read shape {shape}")


def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


class Side:
    """One GDS: its top cell, a digest of every cell's content and the layers that each cell draws on."""

    def __init__(self, path, top):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise ValueError(f"cannot read {path}: {error}")
        self.top = self.layout.cell(top)
        if self.top is None or not self.top.is_top():
            found = ", ".join(cell.name for cell in self.layout.top_cells()) or "none"
            raise ValueError(f"{path} has no top cell {top} (top cells: {found})")
        self.index = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.index[(info.layer, info.datatype)] = index
        self.digests = {}
        self.drawn = {}
        self.placed_cells = set()

    def shapes(self, cell, layer):
        return collections.Counter(geometry(shape) for shape in cell.shapes(self.index[layer]).each())

    def digest(self, cell_index):
        if cell_index in self.digests:
            return self.digests[cell_index]
        cell = self.layout.cell(cell_index)
        hasher = hashlib.sha256()
        for layer in sorted(self.index):
            found = sorted(geometry(shape) for shape in cell.shapes(self.index[layer]).each())
            if found:
                hasher.update(f"layer {layer}\n".encode())
                hasher.update("\n".join(found).encode())
        children = sorted(f"{self.digest(instance.cell_index)} {placement(instance)}" for instance in cell.each_inst())
        hasher.update("\n".join(children).encode())
        digest = hasher.hexdigest()
        self.digests[cell_index] = digest
        self.drawn[digest] = {layer for layer, index in self.index.items() if not cell.bbox(index).empty()}
        return digest

    def instances(self):
        """Placed cells by name, and via instances counted by content and placement."""
        placed = collections.defaultdict(list)
        vias = collections.Counter()
        for instance in self.top.each_inst():
            key = (self.digest(instance.cell_index), placement(instance))
            name = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
            if name is None:
                vias[key] += 1
            else:
                placed[str(name)].append(key)
                self.placed_cells.add(instance.cell_index)
        return placed, vias

    def wiring(self, layer):
        """The top cell's own shapes and its vias on one layer, merged."""
        if layer not in self.index:
            return db.Region()
        shapes = self.top.begin_shapes_rec(self.index[layer])
        shapes.unselect_cells(list(self.placed_cells))
        return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--base", required=True, help="the released GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        names = layer_names(arguments.layers)
        new = Side(arguments.gds, arguments.top)
        old = Side(arguments.base, arguments.top)
        if new.layout.dbu != old.layout.dbu:
            raise ValueError(f"database units differ: {new.layout.dbu} and {old.layout.dbu} um")
        layers = sorted(set(new.index) | set(old.index))

        # TOP CELL SHAPES
        counts = collections.defaultdict(lambda: [0, 0, 0])
        empty = collections.Counter()
        for layer in layers:
            added = new.shapes(new.top, layer) if layer in new.index else empty
            removed = old.shapes(old.top, layer) if layer in old.index else empty
            changed = sum(((added - removed) + (removed - added)).values())
            if changed:
                counts[layer][0] += changed

        # VIAS AND PLACED CELLS
        new_placed, new_vias = new.instances()
        old_placed, old_vias = old.instances()
        drawn = {**old.drawn, **new.drawn}
        for (digest, _), number in ((new_vias - old_vias) + (old_vias - new_vias)).items():
            for layer in drawn[digest]:
                counts[layer][1] += number
        for name in set(new_placed) | set(old_placed):
            both = new_placed.get(name, []) + old_placed.get(name, [])
            if sorted(new_placed.get(name, [])) != sorted(old_placed.get(name, [])):
                for layer in set().union(*(drawn[digest] for digest, _ in both)):
                    counts[layer][2] += 1

        unnamed = [f"{layer[0]}/{layer[1]}" for layer in sorted(counts) if layer not in names]
        if unnamed:
            raise ValueError(f"{arguments.layers} names no layer {', '.join(unnamed)}")

        # WIRING AREA
        # The area where the merged wires and vias differ. A layer can list shapes with no such area where the
        # router only cut the same wires differently.
        rows = []
        for layer in sorted(counts):
            area = "-"
            if counts[layer][0] or counts[layer][1]:
                area = f"{(new.wiring(layer) ^ old.wiring(layer)).area() * new.layout.dbu ** 2:.3f}"
            rows.append((names[layer], f"{layer[0]}/{layer[1]}", *counts[layer], area))
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        sys.exit(f"changed layers: {error}")

    with open(arguments.out, "w") as stream:
        stream.write("layer\tgds\tshapes\tvias\tcells\twiring_xor_um2\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    listed = ", ".join(f"{row[0]} {row[1]}" for row in rows) or "none"
    print(f"changed layers: {len(rows)} of {len(layers)} layers of {arguments.gds} differ from {arguments.base}: {listed}")


if __name__ == "__main__":
    main()
