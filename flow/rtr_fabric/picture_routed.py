#!/usr/bin/env python3
"""Routed fabric picture"""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

FONT = "DejaVu-Sans"
TOP = "rtr_fabric"
TILE = "rtr_tile"
TILES = 8
PAPER = "#000000"
INK = "#ffffff"

# Metal layers, bottom up, with their GDS layer, colour and weight
# The M8 and M9 supply grid covers a third of the die and would hide the
# tiles, so it is not drawn.
LAYERS = [
    ("M1", "19/0", "#808080", 0.35),
    ("M2", "20/0", "#3050ff", 0.40),
    ("M3", "30/0", "#20a050", 0.40),
    ("M4", "40/0", "#ff9020", 0.60),
    ("M5", "50/0", "#b040ff", 0.60),
    ("M6", "60/0", "#ff2020", 0.55),
    ("M7", "70/0", "#20d0d0", 0.80),
]

# Each layer is drawn this many times finer than the picture and averaged
# down, so a pixel shows the share of its area that the layer covers. Drawn
# at the picture's own size, every wire would fill a whole pixel.
OVERSAMPLE = 12
LEGEND_HEIGHT = 30
SCALE_BAR_UM = 50


class PictureError(Exception):
    pass


def say(text):
    print(f"picture_routed: {text}", flush=True)


def check_layout(layout):
    top = layout.cell(TOP)
    if top is None or not top.is_top():
        names = ", ".join(cell.name for cell in layout.top_cells())
        raise PictureError(f"{TOP} is not a top cell, the top cells are {names}")
    tile = layout.cell(TILE)
    if tile is None:
        raise PictureError(f"the layout holds no {TILE} cell")
    placed = sum(inst.size() for inst in top.each_inst() if inst.cell.name == TILE)
    if placed != TILES:
        raise PictureError(f"{TOP} places {placed} {TILE} cells, not {TILES}")

    # Make sure the tile carries its layout, not an abstract
    metal = layout.find_layer(19, 0)
    cells = tile.child_instances()
    shapes = 0
    if metal is not None:
        iterator = tile.begin_shapes_rec(metal)
        while not iterator.at_end() and shapes < 1000:
            shapes += 1
            iterator.next()
    if cells < 1000:
        raise PictureError(f"{TILE} holds only {cells} instances, so the GDS lacks the tile layout")
    if shapes < 1000:
        raise PictureError(f"{TILE} holds only {shapes} M1 shapes, so the GDS lacks the tile layout")
    say(f"{TOP} places {placed} {TILE} cells, each with {cells} cell and via instances")
    return top


def render_masks(view, box, width, height, work):
    """Draw each layer alone, white on black, and average it down."""
    masks = []
    for name, source, colour, weight in LAYERS:
        view.clear_layers()
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
        fine = os.path.join(work, f"{name}_fine.png")
        view.save_image_with_options(fine, width * OVERSAMPLE, height * OVERSAMPLE, 0, 1, 0, box, True)
        mask = os.path.join(work, f"{name}.png")
        result = subprocess.run(["convert", fine, "-colorspace", "Gray", "-filter", "Box",
                                 "-resize", f"{width}x{height}!", "-depth", "16", mask],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise PictureError(f"convert failed on {name}: {result.stderr.strip()}")
        os.remove(fine)
        result = subprocess.run(["convert", mask, "-format", "%[fx:mean]", "info:"], capture_output=True, text=True)
        coverage = float(result.stdout or 0)
        if coverage <= 0:
            raise PictureError(f"{name} ({source}) draws nothing")
        say(f"{name} covers {100 * coverage:.1f}% of the die")
        masks.append(mask)
    return masks


def compose(masks, box, width, height, out_path):
    # Screen each layer's colour over the ones below it, by its coverage
    command = ["convert", "-size", f"{width}x{height}", f"xc:{PAPER}"]
    for mask, (name, source, colour, weight) in zip(masks, LAYERS):
        command += ["(", mask, "-evaluate", "multiply", str(weight), "+level-colors", f"black,{colour}", ")",
                    "-compose", "Screen", "-composite"]

    # Add a strip with the layer colours and a scale bar
    legend = ["-size", f"{width}x{LEGEND_HEIGHT}", f"xc:{PAPER}", "-font", FONT, "-pointsize", "13"]
    x = 10
    for name, source, colour, weight in LAYERS:
        legend += ["-fill", colour, "-draw", f"rectangle {x},9 {x + 14},21", "-fill", INK, "-annotate", f"+{x + 19}+20", name]
        x += 58
    legend += ["-fill", INK, "-annotate", f"+{x + 6}+20", "M8 and M9 supply grid not drawn"]
    bar = round(SCALE_BAR_UM / box.width() * width)
    legend += ["-draw", f"rectangle {width - 10 - bar},13 {width - 10},17",
               "-annotate", f"+{width - 10 - bar - 52}+20", f"{SCALE_BAR_UM} um"]
    command += ["(", *legend, ")", "-append", "+repage", "-depth", "8", "PNG24:" + out_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out_path):
        raise PictureError(f"convert failed: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.gds):
            raise PictureError(f"{arguments.gds} is missing")
        say(f"reading {arguments.gds}")
        view = lay.LayoutView()
        view.set_config("background-color", PAPER)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(arguments.gds, False)
        top = check_layout(view.cellview(0).layout())
        view.select_cell(top.cell_index(), 0)
        view.max_hier()
        box = top.dbbox()
        width = arguments.width
        height = round(width * box.height() / box.width())
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(arguments.out))) as work:
            masks = render_masks(view, box, width, height, work)
            compose(masks, box, width, height, arguments.out)
        say(f"wrote {arguments.out}, {width} x {height + LEGEND_HEIGHT} px")
    except PictureError as error:
        say(f"FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
