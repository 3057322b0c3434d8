"""A bad input for the drc windows check: the engine's stream with an M3 square
of 18 nm, under the layer's least width, at the centre of the first window that
sign-off's draws left out. The check must fail on that window."""

import argparse
import glob
import os
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import drc_windows  # noqa: E402

parser = argparse.ArgumentParser(prog="drc_windows_bad_metal.py")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro-lef", nargs="+", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--signoff-drc", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                    "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layer_compare import layer_names  # noqa: E402

die, macros = drc_windows.read_def(arguments.def_file, drc_windows.macro_sizes(arguments.macro_lef))
windows, width, height = drc_windows.grid(die)
drawn = set()
for run in arguments.signoff_drc:
    drawn |= {drc_windows.locate(path, windows, width, height) for path in glob.glob(os.path.join(run, "drc", "window*.gds"))}
key = next(key for key in sorted(windows) if key not in drawn)
box = windows[key]

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]
m3 = next(layer for layer, name in layer_names(arguments.layer_properties).items() if name == "M3 drawing")
x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
top.shapes(layout.layer(*m3)).insert(db.DBox(x, y, x + 0.018, y + 0.018))
bad = os.path.join(arguments.out, "bad_metal.gds")
layout.write(bad)
print("bad_metal.gds: an M3 square of 18 nm at (%.3f, %.3f), window %d,%d" % ((x, y) + key))

command = [sys.executable, os.path.join(os.path.dirname(drc_windows.__file__), "drc_windows.py"),
           "--gds", bad, "--def", arguments.def_file, "--macro-lef", *arguments.macro_lef, "--deck", arguments.deck,
           "--signoff-drc", *arguments.signoff_drc, "--out", os.path.join(arguments.out, "run"),
           "--jobs", "1", "--only-windows", "%d,%d" % key]
result = subprocess.run(command, capture_output=True, text=True)
print(result.stdout.strip())
if result.returncode == 1 and "drc windows: FAIL" in result.stdout and "M3." in result.stdout.split("beyond a stock block's:")[-1]:
    print("drc windows case: the check fails on the bad metal, as it must")
    sys.exit(0)
print("drc windows case: the check did not fail on the bad metal")
sys.exit(1)
