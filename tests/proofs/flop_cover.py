#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flop_cover.py
# Every flop of a module named in its reset miter
# ----------------------------------------------------------------------

import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: flop_cover.py MODULE MITER FOLDER RTL_FILE...")
    module, miter, folder, files = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), sys.argv[4:]

    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{module}.json"
    script = (f"read_slang -D SYNTHESIS {' '.join(files)} --top {module}; "
              f"proc; opt_clean; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    netlist = json.loads(path.read_text())["modules"][module]

    flop_bits = set()
    for cell in netlist["cells"].values():
        if "dff" in cell["type"]:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if not isinstance(bit, str))

    # A register is compared through `SAME(name) in the miter
    named = set(re.findall(r"`SAME\((\w+)\)", miter.read_text()))
    unknown = sorted(name for name in named if name not in netlist["netnames"])
    covered = {bit for name in named if name in netlist["netnames"]
               for bit in netlist["netnames"][name]["bits"]}
    missing = sorted({name for name, net in netlist["netnames"].items()
                      if not net.get("hide_name") and set(net["bits"]) & (flop_bits - covered)})

    for name in unknown:
        print(f"flop_cover: FAIL {miter.name} compares {name}, which {module} does not have")
    for name in missing:
        print(f"flop_cover: FAIL {miter.name} leaves out flops of {module}.{name}")
    if unknown or missing or flop_bits - covered:
        sys.exit(1)
    print(f"flop_cover: PASS {miter.name} compares all {len(flop_bits)} flop bits of {module}")


if __name__ == "__main__":
    main()
