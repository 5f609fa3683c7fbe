import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="root of the patched copy")
parser.add_argument("output")
parser.add_argument("--base-rtl", action="store_true", help="keep the RTL of the checkout")
args = parser.parse_args()

with open(os.path.join(args.copy, "designs/paca_vmu.json")) as channel:
    design = json.load(channel)


# paths that the copy holds point into it, the others stay in the checkout
def located(path):
    copied = os.path.join(args.copy, path)
    return copied if os.path.exists(copied) else path


if not args.base_rtl:
    design["files"] = [located(path) for path in design["files"]]
    design["inc"] = [located(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = [located(path) for path in bench[key]]
design["model"] = located(design["model"])
design["flow"]["sdc"] = [located(path) for path in design["flow"]["sdc"]]

with open(args.output, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
