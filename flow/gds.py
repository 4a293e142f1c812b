# ============================================================================
# gds.py : DEF and the kit's cell GDS merged into one stream
# ============================================================================

# Usage: $PYTHON_EXE flow/gds.py DEF GDS. The LEF paths are given to the
# reader as absolute paths, so the vias do not depend on where the DEF lies.

import os
import re
import subprocess
import sys

import klayout.db as db


def flow_settings():
    """Read the lists the merge needs from the flow's config.tcl."""
    script = (
        'source flow/config.tcl; '
        'puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]; '
        'puts [join $vt_tags " "]; '
        'puts [join $gds_allow_empty " "]; '
        'puts $top_module'
    )
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                           check=True).stdout.splitlines()
    return lines[0].split(), lines[1].split(), lines[2].split(), lines[3].strip()


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs, vt_tags, allow_empty, top = flow_settings()

    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # Cells from the DEF hold only their LEF abstracts; the GDS replaces them
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in vt_tags:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    # The kit ships no GDS for its macros; only they may stay empty
    allowed = re.compile("|".join(f"(?:{pattern})" for pattern in allow_empty))
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} is empty, allowed as a macro without GDS")
            else:
                print(f"gds: {cell.name} has no GDS cell")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} cells missing or orphaned")
    merged.write(gds_file + ".tmp", db.SaveLayoutOptions())
    os.replace(gds_file + ".tmp", gds_file)
    print(f"gds: {gds_file} written, {merged.cells()} cells")


if __name__ == "__main__":
    main()
