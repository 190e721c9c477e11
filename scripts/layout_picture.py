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
    args = parser.parse_args()

    # read the DEF with its LEF views
    print(f"layout_picture: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())

    # draw every layer with the kit's colours
    view = lay.LayoutView()
    view.load_layer_props(args.lyp)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()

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
