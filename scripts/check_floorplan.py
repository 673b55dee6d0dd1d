#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
TILE_UTILIZATION = 72.0
TOP_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL_UM = 10.0
SRAM_PIN_GAP_UM = 1.5
ASPECT = (1.3, 1.5)
TOP_LAYER = "M7"
TILE_LAYER = "M6"
TILE_SUPPLY_LAYER = "M6"
TOP_CHAINS = 16
TILE_CHAINS = 4
TILE_MASTER = "bf_tile"
SRAM_MASTER = "fakeram_256x128"
SOUTH_WEST_END = 0.25

PIN_SIDES = [
    ("west", ["smp_*"]),
    ("north", ["ring_in_*"]),
    ("east", ["ring_out_*"]),
    ("south", ["s_axi_*", "clk", "axi_clk_out", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, library):
    text = Path(path).read_text()
    for size in re.findall(r"^SITE\s+\S+\s*\n.*?\bSIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.M | re.S):
        library.setdefault("site_height", float(size))
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
        if kind and match.group(1) not in library["layers"]:
            library["layers"][match.group(1)] = kind.group(1)
            direction = re.search(r"\bDIRECTION\s+(\w+)", match.group(2))
            if direction:
                library["directions"][match.group(1)] = direction.group(1)
    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+([\w ]+?)\s*;", body)
        if not size or not kind:
            raise Unreadable(f"{path}: macro {name} has no SIZE or CLASS")
        macro = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind.group(1),
                 "pins": {}, "obs_layers": set()}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            shapes = []
            layer = None
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
            use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
            macro["pins"][pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
        if obs:
            macro["obs_layers"] = set(re.findall(r"\bLAYER\s+(\S+)", obs.group(1)))
        library["macros"][name] = macro


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "blockages": [], "wire_layers": set(), "tracks": {}, "scale": scale}

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((axis, layer), []).append((int(start), int(count), int(step)))

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale,
                               int(match.group(4)), int(match.group(5)), int(match.group(6)) / scale))

    components = def_statements(text, "COMPONENTS")
    if components is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for statement in components:
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not found:
            raise Unreadable(f"{path}: unparsed component: {statement[:80]}")
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        design["components"][name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    pins = def_statements(text, "PINS")
    if pins is None:
        raise Unreadable(f"{path}: no PINS section")
    for statement in pins:
        name = re.match(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not name:
            raise Unreadable(f"{path}: unparsed pin: {statement[:80]}")
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for statement in def_statements(text, "BLOCKAGES") or []:
        if not statement.startswith("- PLACEMENT"):
            continue
        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append((tuple(int(value) / scale for value in rect), soft))

    for statement in def_statements(text, "NETS") or []:
        design["wire_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement))
    return design


# GEOMETRY
def union_area(boxes, clip):
    clipped = []
    for x1, y1, x2, y2 in boxes:
        box = (max(x1, clip[0]), max(y1, clip[1]), min(x2, clip[2]), min(y2, clip[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += (right - left) * covered
    return area


def outline(component, library):
    macro = library["macros"][component["master"]]
    width, height = macro["width"], macro["height"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(component, library, shape):
    macro = library["macros"][component["master"]]
    x1, y1, x2, y2 = shape
    if component["orient"] in ("MX", "R180"):
        y1, y2 = macro["height"] - y2, macro["height"] - y1
    if component["orient"] in ("MY", "R180"):
        x1, x2 = macro["width"] - x2, macro["width"] - x1
    return (component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2)


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def covered(box, keepouts):
    return union_area(keepouts, box) >= (box[2] - box[0]) * (box[3] - box[1]) * 0.999


def layer_index(library, name):
    routing = [layer for layer, kind in library["layers"].items() if kind == "ROUTING"]
    if name not in routing:
        raise Unreadable(f"layer {name} is not a routing layer of the technology")
    return routing.index(name)


def track_distance(value, patterns):
    best = None
    for start, count, step in patterns:
        index = min(max(round((value - start) / step), 0), count - 1)
        distance = abs(value - (start + index * step))
        best = distance if best is None else min(best, distance)
    return best


def index_of(name):
    found = re.search(r"(\d+)\D*$", name)
    if not found:
        raise Unreadable(f"{name} has no index")
    return int(found.group(1))


def core_box(design, library):
    boxes = [(x, y, x + count * step, y + library["site_height"]) for _, x, y, count, _, step in design["rows"]]
    boxes += [outline(component, library) for component in design["components"].values()
              if library["macros"].get(component["master"], {}).get("class", "").startswith("BLOCK")]
    if not boxes:
        raise Unreadable("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, library):
    core = core_box(design, library)
    cells, keepouts = 0.0, []
    for name, component in design["components"].items():
        macro = library["macros"].get(component["master"])
        if macro is None:
            raise Unreadable(f"no LEF for {component['master']} ({name})")
        if not component["placed"]:
            raise Unreadable(f"{name} is not placed")
        if macro["class"].startswith("BLOCK"):
            box = outline(component, library)
            left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
            keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        elif macro["class"] == "CORE SPACER" or re.match(r"(FILLER|DECAP)", component["master"]):
            continue  # fill and decap take what the cells leave
        else:
            cells += macro["width"] * macro["height"]
    keepouts += [box for box, soft in design["blockages"] if not soft]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts, core)
    return 100.0 * cells / free, cells, free


def settings_value(path, name):
    for line in Path(path).read_text().splitlines():
        found = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
        if found:
            return found.group(1)
    raise Unreadable(f"{path} sets no {name}")


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, check):
        try:
            passed, figure = check()
        except (Unreadable, KeyError, ValueError, OSError, IndexError, TypeError) as error:
            passed, figure = False, f"not evaluated: {error}"
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {figure}")
        if not passed:
            self.failed += 1


def check_top(report, design, library, settings, final_def=None):
    components = design["components"]
    tiles = {index_of(name): component for name, component in components.items() if component["master"] == TILE_MASTER}
    srams = {name: component for name, component in components.items() if component["master"] == SRAM_MASTER}
    die = design["die"]

    def die_shape():
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        return ASPECT[0] <= ratio <= ASPECT[1], f"{width:.3f} x {height:.3f} um, {ratio:.2f}:1 (long edges north and south)"
    report.item("die shape", die_shape)

    # The target holds for the finished top, with its clock tree and repairs, where one is given.
    def top_utilization():
        measured, stage = (read_def(final_def), "final") if final_def else (design, "placed")
        percent, cells, free = utilization(measured, library)
        return (abs(percent - TOP_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% {stage} ({cells:.0f} of {free:.0f} um2 free; target {TOP_UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f})")
    report.item("top utilization", top_utilization)

    for index in range(8):
        def tile_place(index=index):
            if sorted(tiles) != list(range(8)):
                raise Unreadable(f"tiles found: {sorted(tiles)}")
            tile = tiles[index]
            expected = "R0" if index < 4 else "MX"
            partner = tiles[index % 4 + 4 if index < 4 else index - 4]
            south, north = (tile, partner) if index < 4 else (partner, tile)
            column_ok = tile["x"] == partner["x"] and south["y"] < north["y"]
            order_ok = all(tiles[c]["x"] < tiles[c + 1]["x"] for c in (0, 1, 2)) and \
                all(tiles[c]["x"] < tiles[c + 1]["x"] for c in (4, 5, 6))
            passed = tile["orient"] == expected and column_ok and order_ok
            return passed, f"{tile['orient']} (expected {expected}) at ({tile['x']:.3f}, {tile['y']:.3f}), column {index % 4}"
        report.item(f"orientation u_tile_{index}", tile_place)

    def sram_rows():
        if len(srams) != 6:
            raise Unreadable(f"{len(srams)} SRAMs found")
        ys = sorted({component["y"] for component in srams.values()})
        if len(ys) != 2:
            return False, f"SRAMs stand at {len(ys)} heights, not two rows"
        south = [c for c in srams.values() if c["y"] == ys[0]]
        north = [c for c in srams.values() if c["y"] == ys[1]]
        orientations = f"north {sorted(c['orient'] for c in north)}, south {sorted(c['orient'] for c in south)}"
        passed = len(north) == 3 and len(south) == 3 and all(c["orient"] == "R0" for c in north) \
            and all(c["orient"] == "MX" for c in south)
        return passed, orientations
    report.item("orientation SRAM rows", sram_rows)

    def read_pins_face_band():
        ys = sorted({component["y"] for component in srams.values()})
        band = (max(outline(c, library)[3] for c in srams.values() if c["y"] == ys[0]),
                min(c["y"] for c in srams.values() if c["y"] == ys[1]))
        far = []
        for name, component in srams.items():
            shapes = [pin_box(component, library, shape) for pin, data in library["macros"][SRAM_MASTER]["pins"].items()
                      if pin.startswith("rd_out") for _, shape in data["shapes"]]
            middle = (min(b[1] for b in shapes) + max(b[3] for b in shapes)) / 2
            box = outline(component, library)
            if abs(middle - sum(band) / 2) >= abs((box[1] + box[3]) / 2 - sum(band) / 2):
                far.append(name)
        south_tile_top = outline(tiles[0], library)[3]
        north_tile_bottom = tiles[4]["y"]
        level = band[0] < north_tile_bottom and band[1] > south_tile_top
        return not far and level, (f"band {band[0]:.2f}-{band[1]:.2f} um, mid channel {south_tile_top:.2f}-"
                                   f"{north_tile_bottom:.2f} um" + (f"; read pins turned away: {far}" if far else ""))
    report.item("SRAM read pins face the band", read_pins_face_band)

    hard = [box for box, soft in design["blockages"] if not soft]
    halos = []
    for component in list(tiles.values()) + list(srams.values()):
        box = outline(component, library)
        left, bottom, right, top = component["halo"] or (0, 0, 0, 0)
        halos.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))

    def sram_keepouts():
        short = []
        for name, component in srams.items():
            box = outline(component, library)
            gap = (box[0] - SRAM_PIN_GAP_UM, box[1], box[0], box[3])
            if not covered(gap, hard + halos):
                short.append(name)
        return not short, f"{6 - len(short)} of 6 SRAMs keep {SRAM_PIN_GAP_UM} um free on the west" + \
            (f"; missing {short}" if short else "")
    report.item("keep-outs SRAM pin gaps", sram_keepouts)

    def tile_gap_keepouts():
        open_gaps = []
        for first in (0, 1, 2, 4, 5, 6):
            left, right = outline(tiles[first], library), outline(tiles[first + 1], library)
            gap = (left[2], left[1], right[0], left[3])
            if gap[2] > gap[0] and not covered(gap, hard):
                open_gaps.append(f"{first}-{first + 1}")
        return not open_gaps, "every gap between tiles is blocked" if not open_gaps else f"open gaps {open_gaps}"
    report.item("keep-outs between tiles", tile_gap_keepouts)

    def cells_clear_of_keepouts():
        inside = []
        for name, component in components.items():
            macro = library["macros"][component["master"]]
            if macro["class"].startswith("BLOCK"):
                continue
            box = outline(component, library)
            if any(overlaps(box, keepout) for keepout in hard + halos):
                inside.append(name)
        return not inside, f"{len(inside)} standard cells in keep-outs" + (f", such as {inside[:3]}" if inside else "")
    report.item("keep-outs free of cells", cells_clear_of_keepouts)

    # Pins on vertical layers must stand on their tracks, and so must those on horizontal layers of the south row.
    # The mirrored north row's horizontal pins can only do so with a mid channel of whole multiples of their
    # pitch in rows; they are reported, and reached from the layer above.
    def tile_pin_tracks():
        scale = design["scale"]
        macro = library["macros"][TILE_MASTER]
        count, off, north, beside = 0, [], set(), 0
        for index, tile in sorted(tiles.items()):
            for pin, data in macro["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                for layer, shape in data["shapes"]:
                    direction = library["directions"].get(layer)
                    if library["layers"].get(layer) != "ROUTING" or direction not in ("VERTICAL", "HORIZONTAL"):
                        continue
                    box = pin_box(tile, library, shape)
                    axis = "X" if direction == "VERTICAL" else "Y"
                    center = round((box[0] + box[2] if axis == "X" else box[1] + box[3]) * scale / 2)
                    patterns = design["tracks"].get((axis, layer))
                    if not patterns:
                        raise Unreadable(f"the DEF has no {axis} tracks on {layer}")
                    distance = track_distance(center, patterns)
                    count += 1
                    if distance and axis == "Y" and tile["orient"] == "MX":
                        north.add(f"{distance / scale * 1000:.0f} nm")
                        beside += 1
                    elif distance:
                        off.append(f"u_tile_{index}/{pin}")
        figure = f"{count - len(off) - beside} of {count} pin shapes on tracks"
        if north:
            figure += f"; {beside} of the north row's horizontal ones off by {', '.join(sorted(north))}"
        return not off, figure + (f"; off: {off[:3]}" if off else "")
    report.item("tile pins on tracks", tile_pin_tracks)

    def channels():
        gaps = []
        for first in (0, 1, 2, 4, 5, 6):
            gaps.append(tiles[first + 1]["x"] - outline(tiles[first], library)[2])
        for column in range(4):
            gaps.append(tiles[column + 4]["y"] - outline(tiles[column], library)[3])
        widest = max(gaps)
        return widest <= MAX_CHANNEL_UM, f"widest {widest:.3f} um (row gaps {min(gaps[:6]):.3f}-{max(gaps[:6]):.3f}, " \
            f"mid channel {min(gaps[6:]):.3f})"
    report.item("channels between tiles", channels)

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for side, patterns in PIN_SIDES:
        def pin_side(side=side, patterns=patterns):
            names = [name for name in signal_pins if any(re_match(pattern, name) for pattern in patterns)]
            if not names:
                raise Unreadable(f"no ports match {patterns}")
            claimed.update(names)
            wrong = []
            north_srams = [outline(c, library) for c in srams.values() if c["orient"] == "R0"]
            for name in names:
                pin = signal_pins[name]
                if pin["x"] is None:
                    wrong.append(name)
                    continue
                edge = nearest_edge(pin, die)
                if edge != side:
                    wrong.append(name)
                elif side == "north" and not (min(b[0] for b in north_srams) <= pin["x"] <= max(b[2] for b in north_srams)):
                    wrong.append(name)
                elif side == "south" and pin["x"] > die[0] + SOUTH_WEST_END * (die[2] - die[0]):
                    wrong.append(name)
            where = {"north": " over the north SRAM row", "south": " at the west end"}.get(side, "")
            return not wrong, f"{len(names) - len(wrong)} of {len(names)} on the {side} edge{where}" + \
                (f"; not: {wrong[:4]}" if wrong else "")
        report.item(f"pins {side}", pin_side)

    def every_pin_placed():
        unplaced = [name for name, pin in signal_pins.items() if pin["x"] is None]
        unassigned = sorted(set(signal_pins) - claimed)
        return not unplaced and not unassigned, f"{len(signal_pins)} ports" + \
            (f"; unplaced {unplaced[:4]}" if unplaced else "") + (f"; on no side {unassigned[:4]}" if unassigned else "")
    report.item("pins all placed and assigned", every_pin_placed)

    def top_layers():
        signal = settings_value(settings, "signal_layers")
        clock = settings_value(settings, "clock_layers")
        highest = max(layer_index(library, layer) for layer in signal.split("-") + clock.split("-"))
        used = {pin["layer"] for pin in signal_pins.values() if pin["layer"]} | design["wire_layers"]
        above = sorted(layer for layer in used if layer_index(library, layer) > layer_index(library, TOP_LAYER))
        passed = highest == layer_index(library, TOP_LAYER) and not above
        return passed, f"signal {signal}, clock {clock}, pins and wires on {sorted(used)}" + \
            (f"; above {TOP_LAYER}: {above}" if above else "")
    report.item("routing layers top (M1-M7)", top_layers)

    def top_scan():
        scan_in = [name for name in signal_pins if re.fullmatch(r"scan_in\[\d+\]", name)]
        scan_out = [name for name in signal_pins if re.fullmatch(r"scan_out\[\d+\]", name)]
        return len(scan_in) == len(scan_out) == TOP_CHAINS, f"{len(scan_in)} scan inputs, {len(scan_out)} scan outputs " \
            f"(target {TOP_CHAINS} chains)"
    report.item("scan ports top", top_scan)


def check_tile(report, library, tile_def, tile_layers):
    def tile_utilization():
        design = read_def(tile_def)
        percent, cells, free = utilization(design, library)
        return (abs(percent - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{percent:.1f}% ({cells:.0f} of {free:.0f} um2; target {TILE_UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f})")
    report.item("tile utilization", tile_utilization)

    def tile_layers_check():
        macro = library["macros"][TILE_MASTER]
        limit = layer_index(library, TILE_LAYER)
        shapes = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]} | macro["obs_layers"]
        routing = {layer for layer in shapes if library["layers"].get(layer) == "ROUTING"}
        above = sorted(layer for layer in routing if layer_index(library, layer) > limit)
        supply = {layer for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]
                  if library["layers"].get(layer) == "ROUTING"}
        top_supply = max(supply, key=lambda layer: layer_index(library, layer)) if supply else None
        text = Path(tile_layers).read_text()
        ranges = re.findall(r"-(?:signal|clock)\s+(\w+)-(\w+)", text)
        if not ranges:
            raise Unreadable(f"{tile_layers} sets no routing layers")
        highest = max(layer_index(library, high) for _, high in ranges)
        passed = not above and top_supply == TILE_SUPPLY_LAYER and highest <= limit
        return passed, f"flow {ranges}, LEF shapes up to {max(routing, key=lambda l: layer_index(library, l))}, " \
            f"supply pins up to {top_supply}" + (f"; above {TILE_LAYER}: {above}" if above else "")
    report.item("routing layers tile (M1-M6)", tile_layers_check)

    def tile_scan():
        macro = library["macros"][TILE_MASTER]
        scan_in = [name for name in macro["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
        scan_out = [name for name in macro["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)]
        south = all(shape[1] <= 1e-6 for name in scan_in + scan_out for _, shape in macro["pins"][name]["shapes"])
        return len(scan_in) == len(scan_out) == TILE_CHAINS and south, \
            f"{len(scan_in)} scan inputs, {len(scan_out)} scan outputs (target {TILE_CHAINS} chains)" + \
            ("" if south else "; not all on the south edge")
    report.item("scan ports tile", tile_scan)


def re_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def nearest_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Check a placed top and the tile's views against the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and SRAM LEF, in that order")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--final-def", help="final top DEF, for utilization")
    parser.add_argument("--tile-def", required=True, help="placed tile DEF")
    parser.add_argument("--settings", required=True, help="the top flow's settings")
    parser.add_argument("--tile-layers", required=True, help="the tile flow's routing layer settings")
    args = parser.parse_args()

    report = Report()
    library = {"layers": {}, "directions": {}, "macros": {}}
    try:
        for path in args.lef + [args.tile_lef]:
            read_lef(path, library)
        if "site_height" not in library:
            raise Unreadable("no SITE in the LEF files")
        design = read_def(args.def_file)
    except (Unreadable, OSError, IndexError) as error:
        report.item("inputs", lambda: (False, f"not read: {error}"))
        return 1

    check_top(report, design, library, args.settings, args.final_def)
    check_tile(report, library, args.tile_def, args.tile_layers)
    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
