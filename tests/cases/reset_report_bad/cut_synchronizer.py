#!/usr/bin/env python3
"""Copy a routed DEF without a reset synchronizer"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("--prefix", default="u_clk_rst.u_core_reset.",
                        help="instance name prefix of the synchronizer's cells")
    arguments = parser.parse_args()

    # Drop the cells from the components and their pins from the nets
    # The wires stay as they were, so that only the netlist changes.
    pin = re.compile(r"\(\s*" + re.escape(arguments.prefix) + r"\S*\s+\S+\s*\)\s?")
    removed = []
    lines = []
    section = None
    skipping = False
    with open(arguments.source) as source:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and len(words) >= 2 and words[0] == "-":
                skipping = words[1].replace("\\", "").startswith(arguments.prefix)
                if skipping:
                    removed.append(words[1])
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            lines.append(pin.sub("", line) if section == "NETS" else line)
    if not removed:
        print(f"cut_synchronizer: no component starts with {arguments.prefix}")
        return 1

    # Write the component count again
    for index, line in enumerate(lines):
        match = re.match(r"^COMPONENTS (\d+) ;", line)
        if match:
            lines[index] = f"COMPONENTS {int(match.group(1)) - len(removed)} ;\n"
            break
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.target).write_text("".join(lines))
    print(f"cut_synchronizer: {len(removed)} components removed: {' '.join(removed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
