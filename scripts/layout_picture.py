#!/usr/bin/env python3
# ============================================================================
# layout_picture.py    PNG of a placed or routed dwp database
# ============================================================================
"""Usage: layout_picture.py DATABASE.odb PICTURE.png

Run with $PYTHON_EXE, which has the klayout module."""

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database, picture = sys.argv[1], sys.argv[2]
    if not os.path.isfile(database):
        sys.exit(f"cannot read {database}")

    # DEF from the database
    work = tempfile.mkdtemp(prefix="dwp_picture_")
    def_file = os.path.join(work, "layout.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as handle:
        # Filler cells would cover the rows of a routed design
        handle.write(f"read_db {database}\nremove_fillers\nwrite_def {def_file}\nexit\n")
    subprocess.run(["openroad", "-no_init", "-exit", script], check=True,
                   stdout=subprocess.DEVNULL)

    # Layout view with the kit's LEF
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [
        platform + "/asap7_tech_1x_201209.lef",
        platform + "/asap7sc7p5t_28_L_1x_220121a.lef",
        platform + "/asap7sc7p5t_28_SL_1x_220121a.lef",
        platform + "/fakeram_256x128.lef",
        platform + "/fakeram7_64x28.lef",
    ]
    options.lefdef_config.macro_resolution_mode = 1
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()

    # Upper metal hides the cells, so only M1 to M3 are drawn
    hidden = re.compile(r"^(M[4-9]|V[3-8])\b")
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        if hidden.match(node.source_name or node.name or ""):
            node.visible = False
        layer.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(picture, 1600, 360)


if __name__ == "__main__":
    main()
