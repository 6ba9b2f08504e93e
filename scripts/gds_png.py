# Layout picture of a routed level from its GDS

import argparse
import sys

import klayout.lay as lay

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# Load the GDS with the viewer's default colours for every layer
print(f"layout picture: reading {arguments.gds_file}", flush=True)
view = lay.LayoutView()
view.load_layout(arguments.gds_file, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
if top is None or layout.layers() == 0:
    sys.exit(f"layout picture: nothing read from {arguments.gds_file}")

# Draw every level of the hierarchy on a white background
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = max(1, round(arguments.width * box.height() / max(box.width(), 1e-9)))
view.save_image(arguments.png_file, arguments.width, height)
print(f"layout picture: {arguments.png_file}, {arguments.width} x {height} px, {box.width():.2f} x {box.height():.2f} um", flush=True)
