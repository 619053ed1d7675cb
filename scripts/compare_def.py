#!/usr/bin/env python3
# Compare two routed DEFs but for names
import argparse
import collections
import re
import sys


def read_def(path):
    components = {}
    nets = []
    section = None
    net = None
    for line in open(path):
        text = line.strip()
        if text.startswith("END "):
            section = None
            continue
        if text.startswith("COMPONENTS"):
            section = "components"
            continue
        if text.startswith("NETS") or text.startswith("SPECIALNETS"):
            section = "nets"
            continue
        if section == "components" and text.startswith("- "):
            fields = text.split()
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text)
            components[fields[1]] = (fields[2], place.groups() if place else None)
        elif section == "nets":
            if text.startswith("- "):
                net = {"pins": [], "wires": []}
                nets.append(net)
            if net is None:
                continue
            if re.search(r"ROUTED|NEW", text):
                net["wires"].append(re.sub(r"^.*?(li1|met\d)", r"\1", text))
            else:
                net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
    return components, nets


def net_key(net, rename):
    pins = tuple(sorted((rename.get(inst, inst), pin) for inst, pin in net["pins"]))
    return pins, tuple(sorted(net["wires"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    # Read both layouts
    print(f"compare_def: reading {args.reference}")
    old_cells, old_nets = read_def(args.reference)
    print(f"compare_def: reading {args.candidate}")
    new_cells, new_nets = read_def(args.candidate)

    # Match cells by master, place and orientation
    by_place = {value: name for name, value in new_cells.items()}
    failed = False
    if len(by_place) != len(new_cells):
        print("compare_def: cells: fail (two cells of the candidate share a master and place)")
        failed = True
    rename = {}
    unmatched = []
    for name, value in old_cells.items():
        if value in by_place:
            rename[name] = by_place[value]
        else:
            unmatched.append(name)
    extra = len(new_cells) - len(old_cells) + len(unmatched)
    if unmatched or extra:
        print(f"compare_def: cells: fail ({len(unmatched)} reference cells without a match, "
              f"{extra} candidate cells left over, first {unmatched[:3]})")
        failed = True
    else:
        renamed = sum(1 for old, new in rename.items() if old != new)
        print(f"compare_def: cells: pass ({len(old_cells)} cells matched, {renamed} under another name)")

    # Compare every net's pins and wires under the matched names
    old_keys = collections.Counter(net_key(net, rename) for net in old_nets)
    new_keys = collections.Counter(net_key(net, {}) for net in new_nets)
    missing = sum((old_keys - new_keys).values())
    added = sum((new_keys - old_keys).values())
    if missing or added:
        print(f"compare_def: nets: fail ({missing} reference nets differ, {added} candidate nets differ)")
        failed = True
    else:
        print(f"compare_def: nets: pass ({len(old_nets)} nets with the same pins and wires)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
