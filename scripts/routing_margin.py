#!/usr/bin/env python3
"""Routing margin of the crossbar and load-return bands after detailed routing."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import congestion_map  # noqa: E402
import layout_files  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTE_START = re.compile(r"(?:^|\s)(?:ROUTED|FIXED|COVER|NEW)\s+(?=\S)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class MarginError(Exception):
    pass


class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.width = 0.0
        self.spacing = 0.0
        self.tracks = None
        self.wires = []
        self.blocks = []


def read_settings(paths):
    """Numeric settings of the flow, from its Tcl settings files, each over the ones before it."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
    for name in ("crossbar_band", "load_return_band", "macro_halo"):
        if name not in settings:
            raise MarginError(f"no setting {name} in {', '.join(paths)}")
    return settings


def read_tech(path, layers):
    """Direction, default width and spacing of each routing layer."""
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                current = layers.get(words[1])
            elif words[0] == "END" and current is not None and len(words) > 1 and words[1] == current.name:
                current = None
            elif current is not None and len(words) >= 2 and words[0] in ("DIRECTION", "WIDTH", "SPACING"):
                if words[0] == "DIRECTION":
                    current.direction = words[1][0]
                elif words[0] == "WIDTH" and not current.width:
                    current.width = float(words[1])
                elif words[0] == "SPACING" and not current.spacing:
                    current.spacing = float(words[1])
    for layer in layers.values():
        if layer.direction not in ("H", "V") or not layer.width:
            raise MarginError(f"{path} gives no direction or width for {layer.name}")


def read_obstructions(path):
    """Obstruction rectangles by layer of each block macro in a LEF."""
    macros = {}
    macro = None
    inside = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "block": False, "rects": []})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "OBS":
                inside = True
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                macro["rects"].append((layer, *numbers[-4:]))
            elif inside and words[0] == "END":
                inside = False
    return {name: macro for name, macro in macros.items() if macro["block"]}


def place_rect(rect, x, y, orient, size):
    """A rectangle of a master in the design's coordinates."""
    width, height = size
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (height - py, width - px), "FE": (py, px),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def via_shapes(words):
    """Metal rectangles of one via definition of a DEF VIAS section."""
    shapes = []
    if "VIARULE" in words:
        def pair(key):
            index = words.index(key)
            return float(words[index + 1]), float(words[index + 2])
        cut_x, cut_y = pair("CUTSIZE")
        space_x, space_y = pair("CUTSPACING")
        rows, columns = (int(value) for value in pair("ROWCOL"))
        index = words.index("ENCLOSURE")
        bottom_x, bottom_y, top_x, top_y = (float(value) for value in words[index + 1:index + 5])
        index = words.index("LAYERS")
        bottom, top = words[index + 1], words[index + 3]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        origin_x, origin_y = pair("ORIGIN") if "ORIGIN" in words else (0.0, 0.0)
        offsets = [0.0] * 4
        if "OFFSET" in words:
            index = words.index("OFFSET")
            offsets = [float(value) for value in words[index + 1:index + 5]]
        for layer, (enclosure_x, enclosure_y), (offset_x, offset_y) in (
                (bottom, (bottom_x, bottom_y), offsets[:2]), (top, (top_x, top_y), offsets[2:])):
            centre_x, centre_y = origin_x + offset_x, origin_y + offset_y
            shapes.append((layer, centre_x - half_x - enclosure_x, centre_y - half_y - enclosure_y,
                           centre_x + half_x + enclosure_x, centre_y + half_y + enclosure_y))
    else:
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [float(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?[0-9.]+", value)]
                shapes.append((words[index + 1], *numbers[:4]))
    return shapes


def read_def(path, layers, macros, ndr_weight):
    """Tracks, routed wires, supply shapes, macros and blockages of a routed DEF."""
    design = {"units": 1000.0, "die": None, "rows": [], "gcell_x": [], "gcell_y": [], "macros": []}
    vias = {}
    section = None
    statement = []
    weight = 1.0
    special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section is None:
                if key == "UNITS":
                    design["units"] = float(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key == "ROW":
                    design["rows"].append(int(words[4]))
                elif key == "TRACKS" and words[-2] in layers:
                    layer = layers[words[-2]]
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    positions = start + step * np.arange(count)
                    if (words[1] == "Y") == (layer.direction == "H"):
                        layer.tracks = positions if layer.tracks is None else np.union1d(layer.tracks, positions)
                elif key == "GCELLGRID":
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    design["gcell_x" if words[1] == "X" else "gcell_y"].append((start, count, step))
                elif key in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = key
                    statement = []
                continue
            if key == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Via definitions, components and blockages, one statement each
            if section in ("VIAS", "COMPONENTS", "BLOCKAGES"):
                statement.extend(words)
                if words[-1] != ";":
                    continue
                read_statement(section, statement, vias, macros, design, layers)
                statement = []
                continue

            # Routing, one wire or via a line
            if key == "-":
                weight = 1.0
                special = section == "SPECIALNETS"
            if "NONDEFAULTRULE" in words:
                weight = ndr_weight
            for chunk in ROUTE_START.split(line)[1:]:
                read_route(chunk.split(), layers, vias, weight, special)
    if design["die"] is None or not design["rows"]:
        raise MarginError(f"{path} has no die area or rows")
    for layer in layers.values():
        if layer.tracks is None:
            raise MarginError(f"{path} has no tracks for {layer.name}")
    return design


def read_statement(section, words, vias, macros, design, layers):
    if words[0] != "-":
        return
    if section == "VIAS":
        vias[words[1]] = via_shapes(words)
    elif section == "COMPONENTS" and words[2] in macros:
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 5] in ORIENTS:
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                macro = macros[words[2]]
                units = design["units"]
                size = (macro["size"][0] * units, macro["size"][1] * units)
                design["macros"].append(place_rect((0, 0, *size), x, y, orient, size))
                for layer, *rect in macro["rects"]:
                    if layer in layers:
                        layers[layer].blocks.append(place_rect([value * units for value in rect], x, y, orient, size))
    elif section == "BLOCKAGES" and words[1] == "LAYER" and words[2] in layers:
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [int(value) for value in words[index + 1:index + 9] if re.fullmatch(r"-?\d+", value)]
                layers[words[2]].blocks.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))


def read_route(tokens, layers, vias, weight, special):
    """One routing statement: wires of signal nets, shapes of supply nets."""
    if not tokens:
        return
    name = tokens[0]
    index = 1
    width = None
    if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
        width = int(tokens[index])
        index += 1
    previous = None
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) == 4:
                continue
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                add_wire(layers, name, previous, (x, y), width, weight, special)
            previous = (x, y)
            virtual = False
            continue
        if token in ("TAPER", "+", "SHAPE", ";") or token in ("RING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
                                                              "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC",
                                                              "DRCFILL"):
            if token == "TAPER" and not special:
                weight = 1.0
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "RECT":
            index += 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        else:
            # A via at the last point: a supply via blocks its metal, a signal via is left out
            if special and previous is not None and token in vias:
                for layer_name, x1, y1, x2, y2 in vias[token]:
                    if layer_name in layers:
                        layers[layer_name].blocks.append((previous[0] + x1, previous[1] + y1,
                                                          previous[0] + x2, previous[1] + y2))
            previous = None
            index += 1


def add_wire(layers, name, start, end, width, weight, special):
    layer = layers.get(name)
    if layer is None:
        return
    (x1, y1), (x2, y2) = start, end
    if special:
        if not width:
            return
        half = width / 2
        if y1 == y2:
            layer.blocks.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        else:
            layer.blocks.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
        return
    layer.wires.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), weight))


def along_across(layer, rects):
    """Rectangles as along-track and across-track ranges."""
    rects = np.asarray(rects, dtype=float).reshape(-1, 4)
    if layer.direction == "H":
        return rects[:, 0], rects[:, 2], rects[:, 1], rects[:, 3]
    return rects[:, 1], rects[:, 3], rects[:, 0], rects[:, 2]


def blocked_intervals(layer, units):
    """Per track, the merged along-track intervals that supply shapes and obstructions take."""
    if not layer.blocks:
        return np.zeros(0, dtype=int), np.zeros(0), np.zeros(0)
    low, high, across_low, across_high = along_across(layer, np.array(layer.blocks, dtype=float))

    # A shape takes every track whose default wire would come closer than the spacing
    reach = (layer.spacing + layer.width / 2) * units
    first = np.searchsorted(layer.tracks, across_low - reach, side="right")
    last = np.searchsorted(layer.tracks, across_high + reach, side="left")
    counts = np.maximum(last - first, 0)
    track = np.repeat(first, counts) + (np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts))
    starts = np.repeat(low, counts)
    ends = np.repeat(high, counts)

    # Merge the intervals of each track
    order = np.lexsort((starts, track))
    track, starts, ends = track[order], starts[order], ends[order]
    merged_track, merged_start, merged_end = [], [], []
    for index in range(len(track)):
        if merged_track and merged_track[-1] == track[index] and starts[index] <= merged_end[-1]:
            merged_end[-1] = max(merged_end[-1], ends[index])
        else:
            merged_track.append(track[index])
            merged_start.append(starts[index])
            merged_end.append(ends[index])
    return np.array(merged_track, dtype=int), np.array(merged_start), np.array(merged_end)


def clipped(low, high, limit_low, limit_high):
    return np.clip(np.minimum(high, limit_high) - np.maximum(low, limit_low), 0, None)


def measure_band(layer, design, band, blocked, units):
    """Track length, blocked length and routed length of one layer in one band, in um."""
    die = design["die"]
    band_low, band_high = band[1] * units, band[2] * units
    if layer.direction == "H":
        inside = (layer.tracks >= band_low) & (layer.tracks < band_high)
        tracks = int(inside.sum())
        track_length = tracks * (die[2] - die[0])
        track_inside = inside
        along_low, along_high = die[0], die[2]
    else:
        inside = (layer.tracks >= die[0]) & (layer.tracks < die[2])
        tracks = int(inside.sum())
        track_length = tracks * (band_high - band_low)
        track_inside = inside
        along_low, along_high = band_low, band_high
    block_track, block_start, block_end = blocked
    if len(block_track):
        keep = track_inside[block_track]
        blocked_length = clipped(block_start[keep], block_end[keep], along_low, along_high).sum()
    else:
        blocked_length = 0.0

    # Count each wire inside the band, wrong-way jogs at their length
    wires = np.array(layer.wires, dtype=float).reshape(-1, 5)
    x1, y1, x2, y2, weight = wires.T
    horizontal = y1 == y2
    in_band_h = horizontal & (y1 >= band_low) & (y1 < band_high)
    routed = (clipped(x1, x2, die[0], die[2]) * weight)[in_band_h].sum()
    vertical = ~horizontal
    routed += (clipped(y1, y2, band_low, band_high) * weight)[vertical].sum()

    # Count the wires and free tracks that cross the band's middle, across the layer
    if layer.direction == "H":
        cut = (die[0] + die[2]) / 2
        crossing = in_band_h & (x1 <= cut) & (x2 > cut)
    else:
        cut = (band_low + band_high) / 2
        crossing = vertical & (y1 <= cut) & (y2 > cut)
    cut_wires = weight[crossing].sum()
    cut_tracks = tracks
    if len(block_track):
        keep = track_inside[block_track] & (block_start <= cut) & (block_end > cut)
        cut_tracks -= len(np.unique(block_track[keep]))
    return tracks, track_length / units, blocked_length / units, routed / units, cut_wires, cut_tracks


def tile_usage(layer, design, blocked, edges_x, edges_y):
    """Routed and free track length of one layer in each tile, in database units."""
    columns, rows = len(edges_x) - 1, len(edges_y) - 1
    routed = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))

    def spread(target, along_low, along_high, across, weight, horizontal):
        # Split each along-track run over the tiles that it passes
        along_edges, across_edges = (edges_x, edges_y) if horizontal else (edges_y, edges_x)
        line = np.clip(np.searchsorted(across_edges, across, side="right") - 1, 0, len(across_edges) - 2)
        for cell in range(len(along_edges) - 1):
            length = clipped(along_low, along_high, along_edges[cell], along_edges[cell + 1]) * weight
            sums = np.bincount(line, weights=length, minlength=len(across_edges) - 1)
            if horizontal:
                target[:, cell] += sums
            else:
                target[cell, :] += sums

    horizontal = layer.direction == "H"
    die = design["die"]
    track_low = np.full(len(layer.tracks), die[0] if horizontal else die[1], dtype=float)
    track_high = np.full(len(layer.tracks), die[2] if horizontal else die[3], dtype=float)
    spread(capacity, track_low, track_high, layer.tracks.astype(float), np.ones(len(layer.tracks)), horizontal)
    block_track, block_start, block_end = blocked
    if len(block_track):
        spread(capacity, block_start, block_end, layer.tracks[block_track].astype(float),
               -np.ones(len(block_track)), horizontal)

    wires = np.array(layer.wires, dtype=float).reshape(-1, 5)
    x1, y1, x2, y2, weight = wires.T
    flat = y1 == y2
    spread(routed, x1[flat], x2[flat], y1[flat], weight[flat], True)
    spread(routed, y1[~flat], y2[~flat], x1[~flat], weight[~flat], False)
    return routed, np.maximum(capacity, 0)


def grid_edges(design, tile):
    """Tile edges from the DEF's gcell grid, a tile being tile x tile gcells."""
    edges = []
    for axis, limit in (("gcell_x", design["die"][2]), ("gcell_y", design["die"][3])):
        points = sorted({start + step * index for start, count, step in design[axis] for index in range(count)})
        if not points:
            raise MarginError("the DEF has no GCELLGRID")
        points = points[::tile]
        if points[-1] < limit:
            points.append(limit)
        edges.append(np.array(points, dtype=float))
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--settings", action="append",
                        help="settings file, each over the ones before it (default flow/settings.tcl, then "
                             "IDU_LAYOUT_SETTINGS where make sets it)")
    parser.add_argument("--tile", type=int, default=4, help="gcells a tile side in the picture")
    parser.add_argument("--ndr-weight", type=float, default=1.5,
                        help="tracks a wire of the clock's double-spacing rule takes")
    parser.add_argument("--max-png-kb", type=float, default=150)
    arguments = parser.parse_args()

    # Read a revision's own layout settings over the shared ones, as the flow does
    settings_files = arguments.settings
    if not settings_files:
        settings_files = [os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow",
                                       "settings.tcl")]
        if os.environ.get("IDU_LAYOUT_SETTINGS"):
            settings_files.append(os.environ["IDU_LAYOUT_SETTINGS"])
    for path in [arguments.def_file] + settings_files + layout_files.kit_lefs():
        if not os.path.isfile(path):
            raise MarginError(f"missing {path}")

    # Read the kit and the routed layout
    settings = read_settings(settings_files)
    lefs = layout_files.kit_lefs()
    layers = {name: Layer(name) for name in LAYERS}
    read_tech(lefs[0], layers)
    macros = {}
    for lef in lefs[1:]:
        macros.update(read_obstructions(lef))
    print(f"routing-margin: reading {arguments.def_file}")
    design = read_def(arguments.def_file, layers, macros, arguments.ndr_weight)
    units = design["units"]
    if not design["macros"]:
        raise MarginError("no block macro in the DEF")
    wire_count = sum(len(layer.wires) for layer in layers.values())
    if wire_count == 0:
        raise MarginError(f"{arguments.def_file} holds no routed wire on {LAYERS[0]} to {LAYERS[-1]}")
    print(f"routing-margin: {wire_count} wire segments, {sum(len(layer.blocks) for layer in layers.values())} "
          f"supply and obstruction shapes, {len(design['macros'])} macros")

    # Place the bands as the flow does
    core_low = min(design["rows"]) / units
    die = [value / units for value in design["die"]]
    middle = (die[1] + die[3]) / 2
    macro_low = min(rect[1] for rect in design["macros"]) / units
    high = min(middle + settings["load_return_band"] / 2, macro_low - settings["macro_halo"])
    bands = [("crossbar", core_low, core_low + settings["crossbar_band"]),
             ("load_return", high - settings["load_return_band"], high)]

    # Measure each band by layer
    blocked = {name: blocked_intervals(layer, units) for name, layer in layers.items()}
    lines = [f"# routed DEF {arguments.def_file}, {arguments.revision} revision",
             "# " + ", ".join(f"{name} band y {low:.2f} to {high:.2f} um" for name, low, high in bands),
             "# used_pct and left_pct are of the track length that supply shapes and obstructions leave free;",
             f"# a clock wire of the double-spacing rule counts {arguments.ndr_weight:g} tracks, vias and pins none",
             "band layer dir tracks track_um blocked_um routed_um used_pct left_pct peak_tile_pct "
             "cut_wires cut_tracks cut_pct"]
    edges_x, edges_y = grid_edges(design, arguments.tile)
    usage = {}
    for name, layer in layers.items():
        usage[name] = tile_usage(layer, design, blocked[name], edges_x, edges_y)
    centres_y = (edges_y[:-1] + edges_y[1:]) / 2 / units
    for band in bands:
        rows = (centres_y >= band[1]) & (centres_y < band[2])
        for name, layer in layers.items():
            tracks, track_length, blocked_length, routed, cut_wires, cut_tracks = measure_band(
                layer, design, band, blocked[name], units)
            free = track_length - blocked_length
            if free <= 0:
                raise MarginError(f"{band[0]} band has no free track on {name}")
            used = 100 * routed / free
            tile_routed, tile_capacity = usage[name]
            with np.errstate(divide="ignore", invalid="ignore"):
                ratio = np.where(tile_capacity[rows] > 0, tile_routed[rows] / tile_capacity[rows], 0)
            lines.append(f"{band[0]} {name} {layer.direction} {tracks} {track_length:.0f} {blocked_length:.0f} "
                         f"{routed:.0f} {used:.1f} {100 - used:.1f} {100 * ratio.max():.1f} "
                         f"{cut_wires:.0f} {cut_tracks} {100 * cut_wires / max(cut_tracks, 1):.1f}")

    # Draw routed over free track length by tile, horizontal layers above vertical ones
    print("routing-margin: drawing the tile usage")
    columns = len(edges_x) - 1
    scale = max(1, 900 // columns)
    grid_x, grid_y = edges_x[:-1] / units, edges_y[:-1] / units
    macros_um = [tuple(value / units for value in rect) for rect in design["macros"]]
    panels = []
    for direction in ("H", "V"):
        routed = sum(usage[name][0] for name, layer in layers.items() if layer.direction == direction)
        capacity = sum(usage[name][1] for name, layer in layers.items() if layer.direction == direction)
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = np.where(capacity > 0, routed / np.maximum(capacity, 1e-9), np.where(routed > 0, 2.0, 0.0))
        panels.append(congestion_map.panel(ratio, grid_x, grid_y, die[2:], macros_um, bands, scale))
    gap = np.full((6, panels[0].shape[1], 3), 255, dtype=np.uint8)
    os.makedirs(arguments.out, exist_ok=True)
    png_path = os.path.join(arguments.out, "congestion.png")
    congestion_map.write_png(png_path, np.concatenate([panels[0], gap, panels[1]]))
    png_kb = os.path.getsize(png_path) / 1024
    if png_kb > arguments.max_png_kb:
        raise MarginError(f"{png_path} is {png_kb:.0f} kB, more than {arguments.max_png_kb:.0f} kB")

    report_path = os.path.join(arguments.out, "bands.rpt")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"routing-margin: wrote {report_path} and {png_path} ({png_kb:.0f} kB)")


if __name__ == "__main__":
    try:
        main()
    except (MarginError, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"routing-margin: FAILED: {error}")
