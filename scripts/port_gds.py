"""Stream tcm_port's final DEF to GDS with the platform's cells.

Run as: python3 scripts/port_gds.py BUILD (the folder of 6_final.def)
"""

import os
import re
import sys

import pya

build = os.path.abspath(sys.argv[1])
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sys.path.insert(0, os.path.join(flow_home, "util"))

import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402


def orfs_variable(name):
    with open(os.path.join(build, "orfs_vars.tcl")) as variables:
        for line in variables:
            found = re.match(rf'set env\({name}\) "(.*)"$', line.strip())
            if found:
                return found.group(1).replace("$::env(FLOW_HOME)", flow_home).split()
    raise SystemExit(f"{name} is not in orfs_vars.tcl")


# Run-time copy of the platform's technology, whose LEF paths count from
# the DEF's folder. Streamed from anywhere else the GDS loses its vias.
work = os.path.join(build, "gds")
os.makedirs(work, exist_ok=True)
platform = os.path.join(flow_home, "platforms", "asap7")
lyt = os.path.join(work, "klayout.lyt")
lefs = orfs_variable("TECH_LEF") + orfs_variable("SC_LEF") + orfs_variable("ADDITIONAL_LEFS")
generate_klayout_tech.generate_klayout_tech(
    template_lyt=os.path.join(platform, "KLayout", "asap7.lyt"),
    output_lyt=lyt,
    lef_files=lefs,
    reference_dir=build,
    map_files=[],
    use_relative_paths=True,
)

# The fakeram and fakeregfile macros ship no layout and stay empty cells,
# as the platform's GDS_ALLOW_EMPTY allows for the fakerams.
output = os.path.join(build, "6_final.gds")
partial = os.path.join(work, "6_final.partial.gds")
errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=lyt,
    layer_map="",
    in_def=os.path.join(build, "6_final.def"),
    design_name="tcm_port",
    in_files=" ".join(orfs_variable("GDS_FILES")),
    seal_file="",
    out_file=partial,
    allow_empty="fake.*",
)
if errors:
    raise SystemExit(f"{errors} errors while streaming")
os.replace(partial, output)

# A via-less GDS is the usual sign of LEF paths that were not found
layout = pya.Layout()
layout.read(output)
vias = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA")]
if not vias:
    raise SystemExit("The GDS has no via cells")
print(f"{output}: {layout.cells()} cells, {len(vias)} via cells")
