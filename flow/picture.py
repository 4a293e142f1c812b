# ============================================================================
# picture.py : PNG of a placed DEF, cells coloured by unit
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Unit groups by instance path, with their fill colours
GROUPS = [
    ("macro",  0x808080),
    ("lane",   0x2f7fd0),
    ("cap_rd", 0xd09020),
    ("engine", 0xc03030),
    ("deskew", 0x30a040),
    ("control", 0x9050c0),
    ("other",  0x404040),
]

def group_of(name, cell):
    if cell.startswith("fake"):
        return "macro"
    if re.match(r"^\\?g_lane", name):
        return "lane"
    if re.match(r"^\\?g_engine", name):
        return "engine"
    for unit, group in (("u_cap_rd", "cap_rd"), ("u_deskew", "deskew"), ("u_sweep", "control"),
                        ("u_train_ctl", "control"), ("u_regs", "control")):
        if name.startswith(unit):
            return group
    return "other"

def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeram7_256x32.lef")]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.instance_property_name = 1
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    # A fresh layout holding one box per instance, on a layer per group
    picture = db.Layout()
    picture.dbu = placed.dbu
    picture_top = picture.create_cell("placement")
    layers = {group: picture.layer(index + 1, 0) for index, (group, _) in enumerate(GROUPS)}
    die = picture.layer(100, 0)
    picture_top.shapes(die).insert(db.Box(top.bbox()))
    count = 0
    for instance in top.each_inst():
        name = instance.property(1) or ""
        cell = instance.cell.name
        if cell.startswith("TAPCELL"):
            continue
        picture_top.shapes(layers[group_of(name, cell)]).insert(instance.bbox())
        count += 1
    if count == 0:
        sys.exit("picture: no instance read from " + def_file)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(picture)
    view.select_cell(view.active_cellview().layout().cell("placement").cell_index(), index)
    for number, (group, colour) in enumerate(GROUPS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour if group != "macro" else 0x000000
        node.dither_pattern = 0
        node.name = group
        view.insert_layer(view.end_layers(), node)
    outline = lay.LayerPropertiesNode()
    outline.source = f"100/0@{index + 1}"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1000, 1200)
    if not os.path.exists(png_file) or os.path.getsize(png_file) == 0:
        sys.exit("picture: no image written")
    print(f"picture: {count} instances drawn to {png_file}")

if __name__ == "__main__":
    main()
