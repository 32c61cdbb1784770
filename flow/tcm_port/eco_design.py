"""Design description of an ECO revision, on the sources of its patched tree.

Run as: python3 flow/tcm_port/eco_design.py [--base DESIGN.json] TREE OUT.json [RUN ...]
"""

import json
import os
import sys

arguments = sys.argv[1:]
base = "designs/tcm_port.json"
if arguments[:1] == ["--base"]:
    base, arguments = arguments[1], arguments[2:]
tree, out, runs = arguments[0], arguments[1], arguments[2:]
with open(base) as text:
    design = json.load(text)


def patched(path):
    return os.path.join(tree, path) if path.split("/")[0] in ("rtl", "model", "tb") else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
design["bench"]["plusargs"] += runs
with open(out + ".tmp", "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
os.replace(out + ".tmp", out)
