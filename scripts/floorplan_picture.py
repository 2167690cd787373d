#!/usr/bin/env python3
"""Draws the floorplan of a routed level from its DEF and LEFs as a small PNG, with KLayout."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PASSING_CELLS = re.compile(r"^(BUF|INV|HB)")
DATA_INPUTS = {"A", "D"}
DATA_OUTPUTS = {"Y", "Q", "QN"}
REGISTER_CLOCKS = {"CLK"}
MACRO_HEIGHT = 3.0             # um, ten rows of standard cells

INSTANCE_NAME = 1
NET_NAME = 2
PIN_NAME = 3

# STYLES
# Colours are RGB. Pin groups are drawn in lanes outside the die edge, in the order given, so that groups
# which share an edge stay apart.
CELL_COLOUR = 0xa3a3a3
SPARE_COLOUR = 0x00b3b3
TAKEN_COLOUR = 0xe6007e
SPARE_PREFIX = "spare_"
FILL_COLOUR = 0xe6e6e6
OTHER_CELLS = "others"

STYLES = {
    "dpd_tile": {
        "blocks": {"dpd_slice": ("u_slice_(\\d+)", "S{}")},
        "block_label": "SLICE",
        "macros": [
            ("fakeram_256x64", "u_tx_capture/*", "RAM 256X64"),
            ("fakeregfile_128x64", "u_obs_capture/*", "RF 128X64"),
        ],
        "units": None,
        "highlights": [
            {"nets": "through", "unit": "u_passthrough", "pins": ["rx_in*"], "layers": ["M6", "M7"],
             "colour": 0x1a9e3a, "label": "PASS-THROUGH BUS, M6 M7"},
            {"nets": "clock trunks", "layers": None, "colour": 0xd62728, "label": "CLOCK TRUNKS"},
        ],
        "pins": [
            ("CH_* CHAIN INPUT (W)", 0x1f77b4, ["ch_*"]),
            ("RX_IN (N)", 0x17becf, ["rx_in*"]),
            ("AHB, CLK_FAB (N)", 0x9467bd, ["ahb_*", "clk_fab", "rst_fab_n"]),
            ("RX_OUT (S)", 0xbcbd22, ["rx_out*"]),
            ("SCAN, CLK_DSP (S)", 0x444444, ["scan_*", "clk_dsp", "rst_dsp_n"]),
            ("DAC_* (E)", 0xff7f0e, ["dac_*", "clk_dac", "rst_dac_n"]),
            ("OBS_* (E)", 0x8c564b, ["obs_*", "clk_obs", "rst_obs_n"]),
        ],
        "legend": "south",
    },
    "dpd_slice": {
        "blocks": {},
        "macros": [
            ("fakeram_256x64", "u_store/u_config_ram/*", "CONFIG RAM 256X64"),
            ("fakeram_256x128", "u_store/u_coef_ram/*", "COEF RAM 256X128"),
        ],
        "units": [
            ("u_beamformer", 0x4e79a7, "BEAMFORMER"),
            ("u_envelope", 0xf28e2b, "ENVELOPE"),
            ("u_basis", 0xe15759, "BASIS"),
            ("u_coupling", 0x76b7b2, "COUPLING"),
            ("u_corrector", 0x59a14f, "CORRECTOR"),
            ("u_precoder", 0xedc948, "PRECODER"),
            ("u_store", 0xb07aa1, "STORE"),
            (OTHER_CELLS, CELL_COLOUR, "TOP, BUFFERS"),
        ],
        "highlights": [
            {"nets": "clock", "layers": None, "colour": 0x111111, "label": "CLOCK TREE"},
        ],
        "pins": [
            ("SMP_* SAMPLES (N)", 0x1a237e, ["smp_*"]),
            ("ENV_* (N)", 0xd81b60, ["env_*"]),
            ("CFG_*, SEQ_* (N)", 0x6a1b9a, ["cfg_*", "seq_*", "rst_n"]),
            ("CON_* OUTPUT (S)", 0x00acc1, ["con_*"]),
            ("SCAN, CLK (S)", 0x444444, ["scan_*", "clk"]),
        ],
        "legend": "east",
    },
    "dpd_pair": {
        "blocks": {"dpd_tile": ("u_(\\w+)", "{} TILE")},
        "block_label": "DPD_TILE",
        "macros": [],
        "units": None,
        "highlights": [
            {"nets": "signal", "layers": ["M2"], "colour": 0x8c564b, "label": "M2"},
            {"nets": "signal", "layers": ["M3"], "colour": 0xbcbd22, "label": "M3"},
            {"nets": "signal", "layers": ["M4"], "colour": 0x1f77b4, "label": "M4"},
            {"nets": "signal", "layers": ["M5"], "colour": 0x2ca02c, "label": "M5"},
            {"nets": "signal", "layers": ["M6"], "colour": 0xd62728, "label": "M6"},
            {"nets": "signal", "layers": ["M7"], "colour": 0x9467bd, "label": "M7"},
        ],
        "pins": [
            ("NORTH TILE PORTS", 0x17becf, ["north_*"]),
            ("SOUTH TILE PORTS", 0xff7f0e, ["south_*"]),
        ],
        "legend": "east",
    },
}

# SIZES
# In pixels of the picture, whatever the scale.
MARGIN_PX = 12
LANE_PX = 5
LANE_GAP_PX = 2
PIN_MIN_PX = 1.0
WIRE_MIN_PX = 0.6
SPARE_MIN_PX = 4.0
TEXT_PX = 12
STROKE_PX = 0.15
LABEL_PX = 16
LEGEND_ROW_PX = 17
LEGEND_COLUMN_PX = 250
LEGEND_EAST_PX = 200
OVERSAMPLING = 3


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "") if name else name


# DEF NETS
def read_nets(path):
    """The connections and the USE of every net, from the DEF text, since KLayout keeps neither."""
    connections = {}
    uses = {}
    name = None
    in_nets = False
    in_header = False
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return connections, uses
            text = line.strip()
            if text.startswith("- "):
                name = plain(text.split()[1])
                connections[name] = []
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                in_header = True
            if name is None:
                continue
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                uses[name] = use.group(1)
            if in_header:
                head = re.split(r"\+|;", text)[0]
                connections[name] += [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                in_header = "+" not in text and ";" not in text
    raise PictureError(f"{path}: no complete NETS section")


def pass_through_nets(connections, masters, unit, pin_patterns):
    """Nets from the given input pins through the unit's cells and the top's repair buffers, along data pins."""
    pins_of = defaultdict(list)
    for net, ends in connections.items():
        for inst, pin in ends:
            pins_of[inst].append((pin, net))

    def passes(inst):
        return inst.startswith(unit + "/") or ("/" not in inst and PASSING_CELLS.match(masters.get(inst, "")))

    start = [net for net, ends in connections.items()
             if any(inst == "PIN" and any(fnmatch.fnmatchcase(pin, p) for p in pin_patterns) for inst, pin in ends)]
    found = set(start)
    todo = list(start)
    while todo:
        net = todo.pop()
        for inst, pin in connections[net]:
            if inst == "PIN" or pin not in DATA_INPUTS or not passes(inst):
                continue
            for out_pin, out_net in pins_of[inst]:
                if out_pin in DATA_OUTPUTS and out_net not in found:
                    found.add(out_net)
                    todo.append(out_net)
    return found


# LAYOUT
def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    # The reader would warn once for each via and supply layer that is left out here on purpose. A missing
    # macro still fails, as an instance without an outline.
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_cell_outlines = True
    # Every macro of the kit is FOREIGN, which KLayout leaves empty unless told to take its LEF geometry.
    config.macro_resolution_mode = 1
    config.instance_property_name = INSTANCE_NAME
    config.net_property_name = NET_NAME
    config.pin_property_name = PIN_NAME
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def collect(layout):
    top = layout.top_cell()
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    if "OUTLINE" not in layers:
        raise PictureError("the DEF has no die area")
    outline = layers["OUTLINE"]
    die = top.dbbox_per_layer(outline)
    if die.empty():
        raise PictureError("the DEF has no die area")

    instances = []
    for inst in top.each_inst():
        name = inst.property(INSTANCE_NAME)
        if name is None:
            continue
        box = inst.cell.dbbox_per_layer(outline)
        if box.empty():
            raise PictureError(f"no outline for {inst.cell.name}: a LEF is missing")
        instances.append((plain(name), inst.cell.name, box.transformed(inst.dcplx_trans)))

    pins = []
    wires = defaultdict(list)
    for name, index in layers.items():
        if name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                pins.append((plain(shape.property(PIN_NAME)), shape.dbbox()))
        elif re.fullmatch(r"M\d+", name):
            for shape in top.shapes(index).each():
                wires[plain(shape.property(NET_NAME))].append((name, shape.dpath if shape.is_path() else shape.dbbox()))
    return die, instances, pins, wires


# DRAWING
class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, text, x, y, height, rotate=False, centre=False):
        region = self.generator.text(text, self.layout.dbu, height)
        shape = region.bbox()
        if centre:
            region.move(-shape.center().x, -shape.center().y)
        else:
            region.move(-shape.left, -shape.bottom)
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        region.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        # The font's strokes are hairlines, so they are widened to stay legible at small sizes.
        self.top.shapes(layer).insert(region.sized(round(STROKE_PX * self.scale / self.layout.dbu)))

    def text_size(self, text, height):
        shape = self.generator.text(text, self.layout.dbu, height).bbox()
        return shape.width() * self.layout.dbu, shape.height() * self.layout.dbu

    def fitted_label(self, layer, text, box, height):
        """The text centred in the box, turned upright when the box is tall, and shrunk until it fits."""
        rotate = box.height() > box.width() * 1.5
        long_side, short_side = (box.height(), box.width()) if rotate else (box.width(), box.height())
        width, tall = self.text_size(text, height)
        shrink = min(1.0, 0.9 * long_side / width, 0.7 * short_side / tall)
        self.text(layer, text, box.center().x, box.center().y, height * shrink, rotate=rotate, centre=True)

    def save(self, path, target):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame, hollow, width in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        width = round(target.width() / self.scale)
        height = round(target.height() / self.scale)
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, target, False)
        return width, height


def edge_of(box, die):
    centre = box.center()
    distances = {
        "west": abs(centre.x - die.left),
        "east": abs(die.right - centre.x),
        "south": abs(centre.y - die.bottom),
        "north": abs(die.top - centre.y),
    }
    return min(distances, key=distances.get)


def assign_lanes(pin_groups, die):
    """Each group takes the lowest lane that no earlier group of its edge overlaps."""
    taken = defaultdict(list)
    lane_of = {}
    for index, (_, _, members) in enumerate(pin_groups):
        for edge in sorted({edge_of(box, die) for _, box in members}):
            along = [box.center().x if edge in ("north", "south") else box.center().y
                     for _, box in members if edge_of(box, die) == edge]
            low, high = min(along), max(along)
            lane = 0
            while any(used == lane and low < end and start < high for used, start, end in taken[edge]):
                lane += 1
            taken[edge].append((lane, low, high))
            lane_of[index, edge] = lane
    return lane_of, max(used for spans in taken.values() for used, _, _ in spans) + 1


def pin_mark(box, die, edge, lane, scale):
    inner = (LANE_GAP_PX + lane * (LANE_PX + LANE_GAP_PX)) * scale
    outer = inner + LANE_PX * scale
    least = PIN_MIN_PX * scale
    if edge in ("north", "south"):
        half = max(box.width(), least) / 2.0
        x = box.center().x
        if edge == "north":
            return db.DBox(x - half, die.top + inner, x + half, die.top + outer)
        return db.DBox(x - half, die.bottom - outer, x + half, die.bottom - inner)
    half = max(box.height(), least) / 2.0
    y = box.center().y
    if edge == "east":
        return db.DBox(die.right + inner, y - half, die.right + outer, y + half)
    return db.DBox(die.left - outer, y - half, die.left - inner, y + half)


def widened(shape, least):
    if isinstance(shape, db.DPath):
        return shape.dup() if shape.width >= least else db.DPath(list(shape.each_point()), least, least / 2, least / 2)
    box = shape
    if box.width() < least:
        box = db.DBox(box.center().x - least / 2.0, box.bottom, box.center().x + least / 2.0, box.top)
    if box.height() < least:
        box = db.DBox(box.left, box.center().y - least / 2.0, box.right, box.center().y + least / 2.0)
    return box


def draw(design, def_path, lefs, out, width_px, window=None, taken=frozenset()):
    if design not in STYLES:
        raise PictureError(f"no picture style for {design}")
    style = STYLES[design]
    # KLayout passes over a LEF that does not exist.
    missing = [path for path in [def_path] + lefs if not os.path.isfile(path)]
    if missing:
        raise PictureError(f"missing {' '.join(missing)}")
    layout = read_layout(def_path, lefs)
    if layout.top_cell().name != design:
        raise PictureError(f"the DEF holds {layout.top_cell().name}, not {design}")
    die, instances, pins, wires = collect(layout)
    connections, uses = read_nets(def_path)

    pin_groups = []
    grouped = set()
    for label, colour, patterns in style["pins"]:
        members = [(name, box) for name, box in pins
                   if name not in grouped and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not members:
            raise PictureError(f"no pin matches {' '.join(patterns)}")
        grouped.update(name for name, _ in members)
        pin_groups.append((label, colour, members))
    lane_of, lanes_needed = assign_lanes(pin_groups, die)
    loose = sorted({name for name, _ in pins} - grouped - {"VDD", "VSS"})
    if loose:
        raise PictureError(f"{len(loose)} pins belong to no group, such as {' '.join(loose[:4])}")

    # Scale from the die width and the margins beside it. A window shows part of the die, without the pin lanes.
    band_px = lanes_needed * (LANE_PX + LANE_GAP_PX) + LANE_GAP_PX
    frame = db.DBox(*window) if window else die
    if window:
        band_px = 0
    side_px = 2 * (MARGIN_PX + band_px)
    if style["legend"] == "east":
        side_px += LEGEND_EAST_PX
    scale = frame.width() / (width_px - side_px)
    picture = Picture(scale)

    # LAYERS, BOTTOM FIRST
    die_layer = picture.layer(0xfafafa, 0x000000, width=1)
    fill_layer = picture.layer(FILL_COLOUR)
    unit_layers = {}
    if style["units"]:
        for unit, colour, _ in style["units"]:
            unit_layers[unit] = picture.layer(colour)
    else:
        unit_layers[OTHER_CELLS] = picture.layer(CELL_COLOUR)
    block_layer = picture.layer(0xdde7f3, 0x1f3a60, width=2)
    macro_layer = picture.layer(0xcdb88f, 0x5a4520, width=2)
    highlight_layers = [picture.layer(highlight["colour"]) for highlight in style["highlights"]]
    # Spare cells, where a level holds them, over the wires, and those that a change took in a colour of their own.
    spare_boxes = {"free": [], "taken": []}
    has_spares = any(name.startswith(SPARE_PREFIX) for name, _, _ in instances)
    if has_spares:
        spare_layers = {"free": picture.layer(SPARE_COLOUR), "taken": picture.layer(TAKEN_COLOUR)}
    pin_layers = [picture.layer(colour) for _, colour, _ in pin_groups]
    label_back_layer = picture.layer(0xffffff, 0x1f3a60, width=1)
    text_layer = picture.layer(0x000000)
    picture.add(die_layer, die)

    # CELLS, BLOCKS AND MACROS
    masters = {}
    blocks = []
    macros = []
    for name, master, box in instances:
        masters[name] = master
        if master in style["blocks"]:
            pattern, label = style["blocks"][master]
            number = re.search(pattern, name)
            blocks.append((label.format(number.group(1)).upper() if number else name, box))
            continue
        kind = next((label for kind_master, pattern, label in style["macros"]
                     if master == kind_master and fnmatch.fnmatchcase(name, pattern)), None)
        if kind:
            macros.append((kind, box))
            continue
        if box.height() > MACRO_HEIGHT:
            raise PictureError(f"macro {name} ({master}) has no label in the picture style")
        if PHYSICAL_ONLY.match(master):
            picture.add(fill_layer, box)
            continue
        if name.startswith(SPARE_PREFIX):
            spare_boxes["taken" if name in taken else "free"].append(box)
            continue
        unit = name.split("/")[0] if "/" in name else OTHER_CELLS
        picture.add(unit_layers.get(unit, unit_layers[OTHER_CELLS]), box)
    expected_macros = {label for _, _, label in style["macros"]}
    if {kind for kind, _ in macros} != expected_macros:
        raise PictureError(f"macros found: {sorted({kind for kind, _ in macros})}, expected {sorted(expected_macros)}")
    if style["blocks"] and not blocks:
        raise PictureError("no block instance found")
    for _, box in blocks:
        picture.add(block_layer, box)
    for _, box in macros:
        picture.add(macro_layer, box)

    # HIGHLIGHTS
    for highlight, layer in zip(style["highlights"], highlight_layers):
        if highlight["nets"] == "through":
            nets = pass_through_nets(connections, masters, highlight["unit"], highlight["pins"])
        elif highlight["nets"] == "signal":
            nets = {net for net, use in uses.items() if use == "SIGNAL"}
        else:
            nets = {net for net, use in uses.items() if use == "CLOCK"}
            # A trunk net drives buffers, gates and block clock pins, but no register.
            if highlight["nets"] == "clock trunks":
                nets = {net for net in nets if not any(pin in REGISTER_CLOCKS for _, pin in connections[net])}
        drawn = [shape for net in nets for metal, shape in wires.get(net, [])
                 if highlight["layers"] is None or metal in highlight["layers"]]
        if not drawn:
            raise PictureError(f"no routing found for {highlight['label'].lower()}")
        for shape in drawn:
            picture.add(layer, widened(shape, WIRE_MIN_PX * scale))
        print(f"{design}: {highlight['label'].lower()}: {len(nets)} nets, {len(drawn)} wire shapes")

    if has_spares:
        for kind, boxes in spare_boxes.items():
            for box in boxes:
                picture.add(spare_layers[kind], widened(box, SPARE_MIN_PX * scale))
        print(f"{design}: spares: {len(spare_boxes['free'])} free, {len(spare_boxes['taken'])} taken")

    # PINS
    for index, ((label, _, members), layer) in enumerate(zip(pin_groups, pin_layers)):
        edges = {edge_of(box, die) for _, box in members}
        for name, box in members:
            edge = edge_of(box, die)
            picture.add(layer, pin_mark(box, die, edge, lane_of[index, edge], scale))
        print(f"{design}: pins {label}: {len(members)} on {' '.join(sorted(edges))}")

    # LABELS
    label_height = LABEL_PX * scale
    for label, box in blocks:
        width, height = picture.text_size(label, label_height)
        pad = 3 * scale
        back = db.DBox(box.center().x - width / 2 - pad, box.center().y - height / 2 - pad,
                       box.center().x + width / 2 + pad, box.center().y + height / 2 + pad)
        picture.add(label_back_layer, back)
        picture.text(text_layer, label, box.center().x, box.center().y, label_height, centre=True)
    for kind, box in macros:
        picture.fitted_label(text_layer, kind, box, TEXT_PX * scale)

    # LEGEND
    entries = []
    if style["units"]:
        entries += [(unit_layers[unit], text) for unit, _, text in style["units"]]
    else:
        entries.append((unit_layers[OTHER_CELLS], "STANDARD CELLS"))
    entries.append((fill_layer, "FILLER, DECAP, TAP"))
    if blocks:
        entries.append((block_layer, style["block_label"]))
    if macros:
        entries.append((macro_layer, "SRAM MACRO"))
    entries += [(layer, highlight["label"]) for highlight, layer in zip(style["highlights"], highlight_layers)]
    if has_spares:
        entries.append((spare_layers["free"], "SPARE CELLS"))
        if spare_boxes["taken"]:
            entries.append((spare_layers["taken"], "SPARES TAKEN BY THE ECO"))
    entries += [(layer, label) for (label, _, _), layer in zip(pin_groups, pin_layers)]

    band = band_px * scale
    text_height = TEXT_PX * scale
    row = LEGEND_ROW_PX * scale
    swatch = 0.8 * text_height
    if style["legend"] == "south":
        columns = max(1, int((width_px - 2 * MARGIN_PX) // LEGEND_COLUMN_PX))
        column_width = (frame.width() + 2 * band) / columns
        left = frame.left - band
        top = frame.bottom - band - MARGIN_PX * scale
        rows = -(-len(entries) // columns)
        places = [(left + (i // rows) * column_width, top - (i % rows + 1) * row) for i in range(len(entries))]
    else:
        left = frame.right + band + MARGIN_PX * scale
        top = frame.top
        places = [(left, top - (i + 1) * row) for i in range(len(entries))]
    for (layer, text), (x, y) in zip(entries, places):
        picture.add(layer, db.DBox(x, y, x + swatch * 1.6, y + swatch))
        picture.text(text_layer, text, x + swatch * 2.2, y, text_height * 0.8)
    legend_bottom = min(y for _, y in places)

    margin = MARGIN_PX * scale
    target = db.DBox(frame.left - band - margin, min(frame.bottom - band, legend_bottom) - margin,
                     frame.left - band - margin + width_px * scale, frame.top + band + margin)
    width, height = picture.save(out, target)
    print(f"{design}: wrote {out}, {width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--spares-taken", help="a change's list of the spares that it took, one name first on a line")
    args = parser.parse_args()
    taken = set()
    if args.spares_taken:
        with open(args.spares_taken) as handle:
            taken = {line.split()[0] for line in handle if line.strip()}
    try:
        draw(args.design, args.def_path, args.lef, args.out, args.width, args.window, taken)
    except (PictureError, OSError, RuntimeError) as error:
        print(f"picture {args.design}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
