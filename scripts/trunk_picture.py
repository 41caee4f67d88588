# Picture of the wiring in a window of a DEF
# Metal2 grey, Metal3 red, Metal4 green, Metal5 blue, vias black and cell
# outlines light grey.

import os
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {"OUTLINE": 0xdddddd, "Metal2": 0x999999, "Metal3": 0xd80000, "Metal4": 0x2e9a00,
          "Metal5": 0x1f4fd8, "Via2": 0x000000, "Via3": 0x000000, "Via4": 0x000000}


def main():
    if len(sys.argv) != 7:
        print("usage: trunk_picture.py DEF PNG LEFT BOTTOM RIGHT TOP (um)")
        return 1
    def_path, png_path = sys.argv[1], sys.argv[2]
    left, bottom, right, top = (float(value) for value in sys.argv[3:7])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")

    # Read the DEF with the kit's abstracts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                        sram]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, False)

    # Show the routing layers by name
    view.clear_layers()
    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in COLORS:
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = COLORS[info.name]
            props.frame_color = COLORS[info.name]
            props.dither_pattern = 0 if info.name == "OUTLINE" else 1
            view.insert_layer(view.end_layers(), props)
    view.max_hier()

    # Save the window
    view.zoom_box(db.DBox(left, bottom, right, top))
    width = 900
    height = int(width * (top - bottom) / (right - left))
    view.save_image(png_path, width, height)
    print(f"trunk_picture: wrote {png_path} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
