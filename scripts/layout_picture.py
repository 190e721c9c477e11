#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Render a DEF of the block to a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--floorplan", action="store_true",
                        help="draw cells, macros and placement blockages only: no routing, no fill cells")
    args = parser.parse_args()

    # read the DEF with its LEF views
    print(f"layout_picture: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.read_lef_with_def = False
    if args.floorplan:
        config.produce_placement_blockages = True
        # take each cell's geometry from its LEF, not from a GDS that is not read
        config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    if args.floorplan:
        # fill cells cover every free site, so they would hide the channels
        fill = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill")]
        for index in fill:
            layout.delete_cell(index)
        print(f"layout_picture: left out {len(fill)} fill cell masters")
        # each cell master gets its box on a layer of its own: the SRAMs on
        # MACRO, the standard cells on CELLS, drawn over nothing else
        cells_layer = layout.layer(db.LayerInfo(101, 0, "CELLS"))
        macro_layer = layout.layer(db.LayerInfo(100, 0, "MACRO"))
        macros = 0
        masters = 0
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index() or cell.bbox().empty():
                continue
            if cell.name.startswith("RM_IHPSG13"):
                cell.shapes(macro_layer).insert(cell.bbox())
                macros += 1
            else:
                cell.shapes(cells_layer).insert(cell.bbox())
                masters += 1
        print(f"layout_picture: {macros} SRAM masters, {masters} cell masters")
        if macros == 0 or masters == 0:
            sys.exit("layout_picture: FAIL: no SRAM or no standard cell read from the LEFs")

    # draw every layer with the kit's colours
    view = lay.LayoutView()
    view.load_layer_props(args.lyp)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()

    if args.floorplan:
        # no instance frames, names, texts or grid; a white background
        for name, value in (("inst-visible", "false"), ("text-visible", "false"), ("grid-visible", "false"),
                            ("background-color", "#ffffff"), ("drop-small-cells", "false"),
                            ("ghost-cells-visible", "false")):
            view.set_config(name, value)
        # cell outlines in grey, the SRAMs in blue and the placement
        # blockages of the channels in orange; nothing else
        styles = {"CELLS": (0x9a9a9a, 0x9a9a9a, 0), "MACRO": (0x3060c0, 0x203870, 0),
                  "PLACEMENT_BLK": (0xf0a020, 0xc07010, 2)}
        shown = set()
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            style = None
            for key, value in styles.items():
                if props.source.startswith(key) or props.name.startswith(key):
                    style = value
                    shown.add(key)
            if style is None:
                props.visible = False
            else:
                props.visible = True
                props.fill_color, props.frame_color, props.dither_pattern = style
            view.set_layer_properties(layer, props)
            layer.next()
        missing = set(styles) - shown
        if missing:
            sys.exit(f"layout_picture: FAIL: no layer {', '.join(sorted(missing))} in the layout")
    else:
        # hide the supply rails and straps, which cover the cells
        hidden = ("Metal1", "TopMetal1", "Metal5")
        layer = view.begin_layers()
        while not layer.at_end():
            props = layer.current()
            if any(props.name.startswith(name) or props.source.startswith(name) for name in hidden):
                props.visible = False
                view.set_layer_properties(layer, props)
            layer.next()
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: wrote {args.out} ({args.width} x {height})")
    if not os.path.exists(args.out):
        sys.exit("layout_picture: FAIL: no picture written")


if __name__ == "__main__":
    main()
