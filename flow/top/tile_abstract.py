import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(tech):
    """GDS layer and datatype of each LEF layer, from the technology's map."""
    text = ElementTree.parse(tech).getroot().iter("layer-map")
    mapping = {}
    for entry in text:
        for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", entry.text or ""):
            mapping[name] = (int(layer), int(datatype))
    return mapping


def main():
    parser = argparse.ArgumentParser(description="The tile's abstract with its obstructions held to what its layout draws.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstruction = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", text, re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"tile_abstract: {args.lef} has no SIZE or OBS")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.cell):
        sys.exit(f"tile_abstract: {args.gds} has no cell {args.cell}")
    cell = layout.cell(args.cell)
    unit = layout.dbu
    outline = db.Region(db.Box(0, 0, round(width / unit), round(height / unit)))
    mapping = layer_map(args.tech)

    # Each routing or cut layer's obstruction is clipped to the outline. What the layout draws
    # beyond it (supply straps and their vias that run a few nanometres over the edge) is added
    # back shape by shape, so that the top's wires keep their distance from real metal only.
    lines = []
    clipped = 0
    added = 0
    layer = None
    for line in obstruction.group(2).splitlines(keepends=True):
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        box = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
            lines.append(line)
            if layer in mapping:
                gds_layer = layout.find_layer(*mapping[layer])
                if gds_layer is not None:
                    beyond = db.Region(cell.begin_shapes_rec(gds_layer)) - outline
                    for piece in beyond.merged().each():
                        rect = piece.bbox()
                        lines.append(f"     RECT  {rect.left * unit:.3f} {rect.bottom * unit:.3f} "
                                     f"{rect.right * unit:.3f} {rect.top * unit:.3f} ;\n")
                        added += 1
        elif box and layer in mapping:
            x1, y1, x2, y2 = (float(value) for value in box.group(2, 3, 4, 5))
            inside = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
            if inside != (x1, y1, x2, y2):
                clipped += 1
            if inside[0] < inside[2] and inside[1] < inside[3]:
                lines.append(f"{box.group(1)}RECT  {inside[0]:g} {inside[1]:g} {inside[2]:g} {inside[3]:g} ;\n")
        else:
            lines.append(line)
    text = text[:obstruction.start(2)] + "".join(lines) + text[obstruction.end(2):]
    open(args.out, "w").write(text)
    print(f"tile_abstract: {clipped} obstructions clipped to the {width} x {height} um outline, {added} shapes beyond it added")


if __name__ == "__main__":
    main()
