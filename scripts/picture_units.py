#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells
import unit_map

COLORS = {
    "regfile": 0x1f5fbf,
    "unpack": 0x8fc1ff,
    "align": 0xff8c00,
    "bcd_add": 0xffd24d,
    "mul_multiples": 0x1e9e3a,
    "mul_tree": 0x9be27a,
    "mul_final": 0x00a6a6,
    "round": 0xd7263d,
    "pack": 0xff9fb2,
    "residue": 0x7b3fbf,
    "checker": 0xc9a6ff,
    "axi_regs": 0x8c5a2b,
    "issue": 0xe040c0,
    "parity": 0x00e0ff,
    "clock": 0x000000,
    "hold": 0x8a8a8a,
    "scan": 0x6b6b00,
    "spare": 0x00c060,
    "tap": 0xd8d8d8,
}
SPARE_COLORS = [
    ("gates", 0x000000, "other spare gates, LVT"),
    ("adders", 0xe00000, "spare adders and majority, SLVT"),
    ("clk", 0x0050ff, "spare flip-flops on clk"),
    ("aclk", 0xc000c0, "spare flip-flops on aclk"),
    ("ties", 0x00b050, "tie cells"),
]
INK = 0x000000
TEXT_HEIGHT = 2.3


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, color, fill=True, width=1, dither=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, color, fill, width, dither))
        return self.top.shapes(index)

    def text(self, shapes, words, x, y, height=TEXT_HEIGHT):
        generator = db.TextGenerator.default_generator()
        region = generator.text(words, self.layout.dbu, height)
        shapes.insert(region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def box(self, shapes, x0, y0, x1, y1):
        scale = 1.0 / self.layout.dbu
        shapes.insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))

    def save(self, path, width, view_box):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, color, fill, line_width, dither in self.layers:
            info = self.layout.get_info(index)
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.frame_color = color
            props.fill_color = color
            props.dither_pattern = dither if fill else 1
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        x0, y0, x1, y1 = view_box
        height = round(width * (y1 - y0) / (x1 - x0))
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        view.save_image(str(path), width, height)
        print(f"picture: {path}, {width} x {height} px")


def die_and_macros(picture, design, frame_color=INK):
    scale = 1.0 / design.dbu
    outline = picture.layer(frame_color, fill=False, width=2)
    x0, y0, x1, y1 = design.die
    picture.box(outline, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
    macros = picture.layer(INK, fill=False, width=2)
    for name, inst in design.insts.items():
        if design.masters[inst["master"]]["class"].startswith("BLOCK"):
            bx0, by0, bx1, by1 = (value * scale for value in inst["box"])
            picture.box(macros, bx0, by0, bx1, by1)
    return outline


def legend(picture, entries, x, y_top, step=4.2, swatch=2.4):
    text = picture.layer(INK)
    y = y_top
    for color, label in entries:
        shapes = picture.layer(color)
        picture.box(shapes, x, y - swatch, x + swatch, y)
        picture.text(text, label, x + swatch + 1.2, y - swatch + 0.2)
        y -= step
    return y


def placement(args):
    design = unit_map.Design(args.def_path, args.lef, keep_segments=())
    owners = unit_map.read_map(args.map)
    unit_map.check_map(design, owners, args.map)
    scale = 1.0 / design.dbu
    picture = Picture(design.dbu)

    # cells by unit, taps underneath, fill cells left out
    counts = {key: 0 for key in COLORS}
    shapes = {key: picture.layer(COLORS[key]) for key in ["tap"] + [key for key in COLORS if key != "tap"]}
    for name, inst in design.insts.items():
        owner = owners[name]["unit"]
        if owner == "fill":
            continue
        counts[owner] += 1
        if design.masters[inst["master"]]["class"].startswith("BLOCK"):
            continue
        bx0, by0, bx1, by1 = (value * scale for value in inst["box"])
        picture.box(shapes[owner], bx0, by0, bx1, by1)

    # macros are register file, so they take its colour at a lighter dither
    block = picture.layer(COLORS["regfile"], dither=5)
    for name, inst in design.insts.items():
        if design.masters[inst["master"]]["class"].startswith("BLOCK"):
            bx0, by0, bx1, by1 = (value * scale for value in inst["box"])
            picture.box(block, bx0, by0, bx1, by1)
    die_and_macros(picture, design)

    width = (design.die[2] - design.die[0]) * scale
    height = (design.die[3] - design.die[1]) * scale
    entries = [(COLORS[key], f"{unit_map.LABELS[key]} {counts[key]}") for key in COLORS if counts[key]]
    bottom = legend(picture, entries, width + 3.0, height - 1.0)
    swatch = picture.layer(COLORS["regfile"], dither=5)
    picture.box(swatch, width + 3.0, bottom - 2.4, width + 5.4, bottom)
    picture.box(picture.layer(INK, fill=False, width=2), width + 3.0, bottom - 2.4, width + 5.4, bottom)
    picture.text(picture.layer(INK), "register file macros", width + 6.6, bottom - 2.2)
    picture.save(args.output, args.width, (-2.0, -2.0, width + 58.0, height + 2.0))


def clock_tree(args):
    design = unit_map.Design(args.def_path, args.lef, keep_segments=("CLOCK",))
    owners = unit_map.read_map(args.map)
    unit_map.check_map(design, owners, args.map)
    scale = 1.0 / design.dbu
    picture = Picture(design.dbu)

    # placement as a faint background
    background = picture.layer(0xe4e4e4)
    for name, inst in design.insts.items():
        if owners[name]["unit"] in ("fill", "tap"):
            continue
        bx0, by0, bx1, by1 = (value * scale for value in inst["box"])
        picture.box(background, bx0, by0, bx1, by1)
    die_and_macros(picture, design)

    # routed clock nets, with the trunk wide and aclk in its own colour
    _, aclk_nets = unit_map.network(
        design, [design.nets_of_port("aclk")],
        lambda master, pin: (master.startswith(("BUF", "INV")) and pin == "A")
        or (master.startswith("ICG") and pin == "CLK"))
    branch = picture.layer(0x3060d0, fill=True)
    slow = picture.layer(0x20a040, fill=True)
    trunk = picture.layer(0xd01010, fill=True)
    trunk_nets = []
    wire_totals = {"trunk": 0, "clk": 0, "aclk": 0}
    for name, net in design.nets.items():
        if net["use"] != "CLOCK":
            continue
        if net["ndr"] == "clock_trunk" or name == "clk":
            shapes, half, kind = trunk, 0.35, "trunk"
            trunk_nets.append(name)
        elif name in aclk_nets:
            shapes, half, kind = slow, 0.12, "aclk"
        else:
            shapes, half, kind = branch, 0.08, "clk"
        wire_totals[kind] += net["routed"]
        for _, points in net["segments"]:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                picture.box(shapes, min(x0, x1) * scale - half, min(y0, y1) * scale - half,
                            max(x0, x1) * scale + half, max(y0, y1) * scale + half)
    if not trunk_nets:
        raise unit_map.MapError("no clock net carries the clock_trunk rule")

    # buffers and clock gates drawn larger than they are, so that they show
    buffers = picture.layer(0x000000)
    gates = picture.layer(0xff8c00)
    counts = {"buffers": 0, "gates": 0}
    for name, inst in design.insts.items():
        master = inst["master"]
        if owners[name]["unit"] == "clock":
            kind, shapes, half = "buffers", buffers, 0.55
        elif master.startswith("ICG"):
            kind, shapes, half = "gates", gates, 0.45
        else:
            continue
        counts[kind] += 1
        x, y = design.center(name)
        picture.box(shapes, x * scale - half, y * scale - half, x * scale + half, y * scale + half)

    width = (design.die[2] - design.die[0]) * scale
    height = (design.die[3] - design.die[1]) * scale
    entries = [
        (0xd01010, f"trunk {wire_totals['trunk'] * scale:.0f} um"),
        (0x3060d0, f"clk branches {wire_totals['clk'] * scale:.0f} um"),
        (0x20a040, f"aclk {wire_totals['aclk'] * scale:.0f} um"),
        (0x000000, f"clock buffers {counts['buffers']}"),
        (0xff8c00, f"clock gates {counts['gates']}"),
        (0xc0c0c0, "other cells"),
    ]
    legend(picture, entries, width + 3.0, height - 1.0)
    print(f"clock tree: trunk nets {' '.join(sorted(trunk_nets))}")
    picture.save(args.output, args.width, (-2.0, -2.0, width + 50.0, height + 2.0))


def read_congestion(path):
    dbu = None
    layers = []
    cells = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "layer":
            layers.append((words[1], words[2]))
        elif words[0] == "gcell":
            numbers = [float(word) for word in words[1:]]
            if len(numbers) != 4 + 2 * len(layers):
                raise unit_map.MapError(f"{path}: gcell line not understood: {line[:80]}")
            cells.append((numbers[:4], numbers[4:]))
        else:
            raise unit_map.MapError(f"{path}: line not understood: {line[:80]}")
    if dbu is None or not layers or not cells:
        raise unit_map.MapError(f"{path} holds no congestion map")
    return dbu, layers, cells


def heat(ratio):
    # white at 0.5 and below, through yellow and orange to red at 1.0, magenta over capacity
    if ratio > 1.0:
        return 0xc000c0
    share = min(max((ratio - 0.5) / 0.5, 0.0), 1.0)
    if share < 0.5:
        red, green, blue = 255, 255, round(255 * (1 - 2 * share))
    else:
        red, green, blue = 255, round(255 * (1 - (share - 0.5) * 2 * 0.85)), 0
    return (red << 16) | (green << 8) | blue


def congestion(args):
    design = unit_map.Design(args.def_path, args.lef, keep_segments=())
    dbu, layers, cells = read_congestion(args.map)
    scale = 1.0 / dbu
    picture = Picture(dbu)

    # the fuller direction of each gcell, over the signal layers
    signal = [index for index, (name, _) in enumerate(layers) if name in args.layers]
    if len(signal) != len(args.layers):
        raise unit_map.MapError(f"the map has layers {[name for name, _ in layers]}, not all of {args.layers}")
    steps = [0.5 + 0.05 * step for step in range(11)] + [1.01]
    bins = {}
    worst = 0.0
    overflow = []
    for (x0, y0, x1, y1), values in cells:
        ratios = []
        for direction in ("HORIZONTAL", "VERTICAL"):
            capacity = sum(values[2 * index] for index in signal if layers[index][1] == direction)
            usage = sum(values[2 * index + 1] for index in signal if layers[index][1] == direction)
            if capacity > 0:
                ratios.append(usage / capacity)
        over = False
        for index in signal:
            if values[2 * index + 1] > values[2 * index]:
                over = True
                overflow.append((layers[index][0], x0 * scale, y0 * scale, values[2 * index], values[2 * index + 1]))
        if not ratios:
            continue
        ratio = max(ratios)
        worst = max(worst, ratio)
        level = max(step for step in steps if step <= ratio) if ratio >= 0.5 else 0.0
        if level == 0.0 and not over:
            continue
        color = 0xc000c0 if over else heat(level)
        bins.setdefault(color, picture.layer(color))
        picture.box(bins[color], x0 * scale, y0 * scale, x1 * scale, y1 * scale)

    if worst == 0.0:
        raise unit_map.MapError(f"{args.map} shows no used track on {args.layers}")

    # macro obstructions count as used tracks on M2 to M4, so the macros are covered rather than shown full
    cover = picture.layer(0xc8c8c8)
    for name, inst in design.insts.items():
        if design.masters[inst["master"]]["class"].startswith("BLOCK"):
            bx0, by0, bx1, by1 = (value / design.dbu for value in inst["box"])
            picture.box(cover, bx0, by0, bx1, by1)
    die_and_macros(picture, design)
    # overflow gcells drawn three times their size, so that they show
    marks = picture.layer(0xc000c0)
    frames = picture.layer(INK, fill=False, width=1)
    for _, x, y, _, _ in overflow:
        picture.box(marks, x - 0.57, y - 0.57, x + 1.14, y + 1.14)
        picture.box(frames, x - 0.57, y - 0.57, x + 1.14, y + 1.14)

    width = (design.die[2] - design.die[0]) / design.dbu
    height = (design.die[3] - design.die[1]) / design.dbu
    entries = [(heat(ratio), f"{ratio:.2f}") for ratio in (0.6, 0.7, 0.8, 0.9, 1.0)]
    entries.append((0xc000c0, "over on a layer"))
    entries.append((0xc8c8c8, "macro"))
    bottom = legend(picture, entries, width + 3.0, height - 7.0)
    text = picture.layer(INK)
    picture.text(text, "usage/capacity", width + 3.0, height - 3.0)
    notes = ["fuller direction", f"layers {args.layers[0]}-{args.layers[-1]}", f"worst {worst:.2f}",
             f"{len(overflow)} overflow gcells", "(drawn 3x)"]
    for index, note in enumerate(notes):
        picture.text(text, note, width + 3.0, bottom - 1.0 - 3.2 * index, 1.9)
    for layer, x, y, capacity, usage in overflow:
        print(f"congestion: overflow on {layer} at ({x:.2f}, {y:.2f}) um, {usage:g} of {capacity:g} tracks")
    print(f"congestion: worst gcell at {worst:.3f} of capacity in its fuller direction, "
          f"{len(overflow)} overflow gcells")
    picture.save(args.output, args.width, (-2.0, -2.0, width + 40.0, height + 2.0))


def spares(args):
    design = unit_map.Design(args.def_path, args.lef, keep_segments=())
    owners = unit_map.read_map(args.map)
    unit_map.check_map(design, owners, args.map)
    scale = 1.0 / design.dbu
    picture = Picture(design.dbu)
    try:
        table = spare_cells.read_table(args.spares)
    except spare_cells.SpareCheckFailed as error:
        raise unit_map.MapError(str(error))

    # units faint underneath, each spare as a mark of 1.2 um so that it shows at this scale
    shapes = {key: picture.layer(COLORS[key], dither=5) for key in COLORS if key not in ("spare", "tap")}
    marks = {key: picture.layer(color) for key, color, _ in SPARE_COLORS}
    counts = {key: 0 for key, _, _ in SPARE_COLORS}
    for name, inst in design.insts.items():
        owner = owners[name]["unit"]
        if owner in ("fill", "tap") or design.masters[inst["master"]]["class"].startswith("BLOCK"):
            continue
        bx0, by0, bx1, by1 = (value * scale for value in inst["box"])
        if owner != "spare":
            picture.box(shapes[owner], bx0, by0, bx1, by1)
            continue
        master = inst["master"]
        if master.startswith("SDF"):
            if name not in table:
                raise unit_map.MapError(f"{name} is not in the spare table {args.spares}")
            kind = table[name]["clock"]
        elif master.startswith("TIE"):
            kind = "ties"
        elif master.startswith(("FA", "MAJ")):
            kind = "adders"
        else:
            kind = "gates"
        counts[kind] += 1
        x, y = (bx0 + bx1) / 2, (by0 + by1) / 2
        picture.box(marks[kind], x - 0.6, y - 0.6, x + 0.6, y + 0.6)
    die_and_macros(picture, design)

    width = (design.die[2] - design.die[0]) * scale
    height = (design.die[3] - design.die[1]) * scale
    entries = [(color, f"{label} {counts[key]}") for key, color, label in SPARE_COLORS]
    bottom = legend(picture, entries, width + 3.0, height - 1.0)
    entries = [(COLORS[key], unit_map.LABELS[key]) for key in COLORS if key not in ("spare", "tap", "clock", "hold",
                                                                                    "scan")]
    legend(picture, entries, width + 3.0, bottom - 3.0)
    picture.save(args.output, args.width, (-2.0, -2.0, width + 62.0, height + 2.0))


def main():
    parser = argparse.ArgumentParser(description="pictures of the units, the clock tree, the congestion and the spare "
                                     "cells of a layout")
    parser.add_argument("kind", choices=["placement", "clock", "congestion", "spares"])
    parser.add_argument("--spares", help="spare table, for the spares picture")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="unit map, or for congestion the gcell dump")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    args = parser.parse_args()
    try:
        for path in [args.def_path, args.map, *args.lef]:
            if not Path(path).is_file():
                raise unit_map.MapError(f"missing input {path}")
        {"placement": placement, "clock": clock_tree, "congestion": congestion, "spares": spares}[args.kind](args)
    except unit_map.MapError as error:
        print(f"picture: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
