#!/usr/bin/env python3
# Compare two routed DEFs but for names
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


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


def describe(cell):
    master, place = cell
    if not place:
        return f"{master} unplaced"
    x, y, orientation = place
    return f"{master} at ({x} {y}) {orientation}"


def net_key(net, rename):
    pins = tuple(sorted((rename.get(inst, inst), pin) for inst, pin in net["pins"]))
    return pins, tuple(sorted(net["wires"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    # Read both layouts
    layouts = []
    for path in (args.reference, args.candidate):
        print(f"compare_def: reading {path}")
        try:
            cells, nets = read_def(path)
        except OSError as error:
            print(f"compare_def: layout: fail ({error})")
            return 1
        if not cells or not nets:
            print(f"compare_def: layout: fail ({path} has {len(cells)} components and {len(nets)} nets)")
            return 1
        layouts.append((cells, nets))
    (old_cells, old_nets), (new_cells, new_nets) = layouts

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

        # Show where unmatched cells went, by name, logic cells first
        logic = [name for name in unmatched if not PHYSICAL.search(old_cells[name][0])]
        physical = [name for name in unmatched if PHYSICAL.search(old_cells[name][0])]
        print(f"compare_def:   {len(logic)} of them logic or clock cells, "
              f"{len(physical)} fill, decap, tap or antenna cells")
        for name in (logic + physical)[:10]:
            if name in new_cells:
                print(f"compare_def:   {name}: {describe(old_cells[name])} in the reference, "
                      f"{describe(new_cells[name])} in the candidate")
            else:
                print(f"compare_def:   {name}: {describe(old_cells[name])} in the reference, "
                      f"no cell of that name in the candidate")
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
        for pins, wires in list((old_keys - new_keys).keys())[:5]:
            shown = " ".join(f"{inst}/{pin}" for inst, pin in pins[:3])
            print(f"compare_def:   reference net on {shown} ({len(pins)} pins, {len(wires)} wires) "
                  f"has no equal in the candidate")
    else:
        print(f"compare_def: nets: pass ({len(old_nets)} nets with the same pins and wires)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
