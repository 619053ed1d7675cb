#!/usr/bin/env python3
"""Clock gate check over the bench runs"""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_LIBERTY = KIT / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
CELL_MODELS = KIT / "sky130_fd_sc_hd" / "verilog"
MACRO_LIBERTY = KIT / "sky130_sram_macros" / "lib" / "{}_TT_1p8V_25C.lib"
SIMULATOR = ROOT / "tools" / "simulate.sh"

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
RESET_PINS = {"ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY", "SET": "SET_POLARITY",
              "CLR": "CLR_POLARITY"}
SNAPSHOT_NS = 1000
PRINTED_CHANGES = 3
MONITOR_TOP = "gate_check_monitor"

# Bench runs beside the design description's list, which the sign-off command holds to twelve:
# the core reset in mid-transform, the runs of the release 1.4 faults T2, T4 and T3, the clk_fe
# stops while searching, the fade of the first decoded window, without and with noise, a fade
# in noise later in decode, and a front-end reset during a decoder stall in a lower packet and
# in an upper one
MORE_RUNS = ["+test=reset_transform", "+test=window_advance", "+test=noise_fade", "+test=sideband_return",
             "+test=fe_reset_search", "+test=search_gap_decision", "+test=search_gap_average",
             "+test=search_gap_skipped", "+test=search_gap_period", "+test=search_gap_wrap",
             "+test=first_fade", "+test=first_fade_noise", "+test=middle_fade_noise", "+test=fe_reset_stall",
             "+test=fe_reset_stall_upper"]

AND_TYPES = {"$and", "$logic_and", "$reduce_and"}


def log_tail(path, lines=12):
    text = path.read_text(errors="replace").splitlines() if path.is_file() else []
    picked = [line for line in text if re.search(r"error|fatal", line, re.I)][:lines]
    return picked or text[-lines:]


# RTL copy and mutation

def copy_rtl(design, out, revision, source_folder=None):
    """Copy the design files into the build folder, from the work tree, another folder or a git revision."""
    folder = out / "rtl"
    if source_folder and source_folder.resolve() == folder.resolve():
        raise RuntimeError(f"{source_folder} is the work folder's own copy; give another folder")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    copies = []
    for name in design["files"]:
        target = folder / Path(name).name
        if revision:
            shown = subprocess.run(["git", "show", f"{revision}:{name}"], cwd=ROOT, capture_output=True)
            if shown.returncode != 0:
                raise RuntimeError(f"{name} is not in {revision}: {shown.stderr.decode().strip()}")
            target.write_bytes(shown.stdout)
        elif source_folder:
            source = source_folder / Path(name).name
            if not source.is_file():
                raise RuntimeError(f"{name} has no copy {source}")
            shutil.copyfile(source, target)
        else:
            shutil.copyfile(ROOT / name, target)
        copies.append(target)
    return copies


def connection(text, start, pin):
    """Return the span of a named connection's expression inside an instance that begins at start."""
    found = re.compile(r"\.\s*" + pin + r"\s*\(").search(text, start)
    if not found:
        return None
    depth = 1
    position = found.end()
    while depth and position < len(text):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return found.end(), position - 1


def mutate(copies, mutation):
    """Change one gate's enable in the RTL copy: one cycle late, closed on one edge in eight, or the FFT
    engine's request closing one cycle early."""
    kind, _, target = mutation.partition(":")
    if kind == "early":
        return early_request(copies)
    if kind not in ("delay", "hole") or not target:
        raise RuntimeError(f"unknown mutation {mutation}, use delay:INSTANCE, hole:INSTANCE "
                           "(INSTANCE may be MODULE.INSTANCE) or early:fft_engine")
    module, _, instance = target.rpartition(".")
    pattern = re.compile(r"^(\s*)clock_gate\s+" + re.escape(instance) + r"\s*\(", re.M)
    hits = []
    for path in copies:
        text = path.read_text()
        if module and not re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M):
            continue
        hits += [(path, text, match) for match in pattern.finditer(text)]
    if len(hits) != 1:
        where = ", ".join(path.name for path, _, _ in hits) or "no file"
        raise RuntimeError(f"{target} names {len(hits)} clock gates ({where}); give MODULE.INSTANCE")

    path, text, match = hits[0]
    enable = connection(text, match.end(), "enable")
    clock = connection(text, match.end(), "clk")
    if not enable or not clock:
        raise RuntimeError(f"no enable or clk connection on {target} in {path.name}")
    expression = text[enable[0]:enable[1]].strip()
    clock_expression = text[clock[0]:clock[1]].strip()
    indent = match.group(1).lstrip("\n")
    if kind == "delay":
        name = f"mutant_{instance}_enable"
        added = [f"logic {name};", "",
                 f"always_ff @(posedge {clock_expression}) begin",
                 f"  {name} <= {expression};",
                 "end"]
        replacement = name
        change = f"delayed one {clock_expression} cycle"
    else:
        # The counter starts at zero by its initializer, which only the simulator needs.
        name = f"mutant_{instance}_count"
        added = [f"logic [2:0] {name} = 3'd0;", "",
                 f"always_ff @(posedge {clock_expression}) begin",
                 f"  {name} <= {name} + 3'd1;",
                 "end"]
        replacement = f"({expression}) & ({name} != 3'd0)"
        change = f"held low on one {clock_expression} edge in eight"
    block = "".join(f"{indent}{line}\n" if line else "\n" for line in added) + "\n"
    text = text[:enable[0]] + replacement + text[enable[1]:]
    text = text[:match.start()] + "\n" + block + text[match.start():].lstrip("\n")
    path.write_text(text)
    return f"{path.name}: {instance} enable ({expression}) {change}"


def early_request(copies):
    """Shorten the FFT engine's request by one edge after each load and after each burst."""
    edits = [("HoldCycles     = 3'd4;", "HoldCycles     = 3'd3;"),
             ("      hold_count <= 3'd1;\n", "      hold_count <= 3'd0;\n")]
    for path in copies:
        if path.name != "fft_engine.sv":
            continue
        text = path.read_text()
        for old, new in edits:
            if text.count(old) != 1:
                raise RuntimeError(f"early:fft_engine does not match {old.strip()!r} once in {path.name}")
            text = text.replace(old, new)
        path.write_text(text)
        return f"{path.name}: clock_request closes one cycle early after each load and each burst"
    raise RuntimeError("early:fft_engine finds no fft_engine.sv in the RTL copy")


# Registers behind each gate, from the elaborated RTL

def elaborate(design, copies, out, defines):
    """Read the RTL copy into Yosys, flatten it and return the netlist as JSON."""
    folder = out / "elaborate"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "elaborate.ys"
    lines = [f"read_liberty -lib {CELL_LIBERTY}"]
    lines += [f"read_liberty -lib {str(MACRO_LIBERTY).format(macro)}" for macro in design.get("macros", [])]
    flags = "".join(f"-D {name}={value} " for name, value in defines.items())
    lines += [f"read_slang {flags}--top {design['top']} " + " ".join(str(path) for path in copies),
              f"hierarchy -top {design['top']}",
              "proc",
              "flatten",
              "setattr -set keep 1 t:$*ff* t:$mem*",
              "opt_clean",
              f"write_json {folder / 'netlist.json'}"]
    script.write_text("\n".join(lines) + "\n")
    log = folder / "elaborate.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".full.log")), str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (folder / "netlist.json").is_file():
        raise RuntimeError(f"Yosys exited with {status}: " + " | ".join(log_tail(log.with_suffix(".full.log"))))
    netlist = json.loads((folder / "netlist.json").read_text())
    return netlist["modules"][design["top"]], netlist["modules"]


class Netlist:
    def __init__(self, top, modules):
        self.top = top
        self.modules = modules
        self.names = {}
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))

    def public(self, bit, scope=None):
        """Referenceable names of a bit, top-level first, or only those directly in a scope."""
        found = [name for name, _ in self.names.get(bit, []) if not name.startswith("$")]
        if scope is not None:
            prefix = scope + "." if scope else ""
            found = [name for name in found if name.startswith(prefix) and "." not in name[len(prefix):]]
        return sorted(found, key=lambda name: (name.count("."), len(name), name))

    def reference(self, bit, scope=None):
        """A name of one bit that the simulator takes, with its index where the net is wider."""
        found = [(name, index) for name, index in self.names.get(bit, []) if not name.startswith("$")]
        if scope is not None:
            prefix = scope + "." if scope else ""
            found = [entry for entry in found if entry[0].startswith(prefix) and "." not in entry[0][len(prefix):]]
        if not found:
            return None
        name, index = min(found, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))
        net = self.top["netnames"][name]
        if len(net["bits"]) == 1:
            return name
        offset = net.get("offset", 0)
        if net.get("upto", 0):
            return f"{name}[{offset + len(net['bits']) - 1 - index}]"
        return f"{name}[{offset + index}]"

    def pins(self, cell_type):
        module = self.modules.get(cell_type, {})
        return {pin: port["direction"] for pin, port in module.get("ports", {}).items()}


def scope_of(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def register_reference(netlist, cell_name, cell):
    """Name the variable that a flip-flop cell drives, with a part select where it covers only part."""
    bits = cell["connections"]["Q"]
    variable = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else None
    net = netlist.top["netnames"].get(variable) if variable else None
    if variable and net is None:
        return variable, len(bits)
    if net is not None:
        if net["bits"] == bits:
            return variable, len(bits)
        positions = [net["bits"].index(bit) for bit in bits if bit in net["bits"]]
        if len(positions) == len(bits) and positions == list(range(positions[0], positions[0] + len(bits))):
            offset = net.get("offset", 0)
            width = len(net["bits"])
            low, high = positions[0], positions[-1]
            if net.get("upto", 0):
                return f"{variable}[{offset + width - 1 - high}:{offset + width - 1 - low}]", len(bits)
            return f"{variable}[{offset + high}:{offset + low}]", len(bits)
    for name in netlist.public(bits[0]):
        if netlist.top["netnames"][name]["bits"] == bits:
            return name, len(bits)
    raise RuntimeError(f"cannot name the register of cell {cell_name}")


def number(value):
    """A parameter of the netlist, which Yosys writes as binary digits or as an integer."""
    text = str(value)
    return int(text, 2) if text and set(text) <= {"0", "1"} else int(text)


def cone_clocks(netlist, macros):
    """Return a function that gives the clock bits of the registers, memories and macros that reach a bit."""
    top = netlist.top
    drivers = {}
    write_clocks = {}
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions") or netlist.pins(cell["type"])
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = cell
        if cell["type"].startswith("$memwr"):
            write_clocks.setdefault(cell["parameters"]["MEMID"], set()).add(cell["connections"]["CLK"][0])
    found = {}

    def walk(start):
        if start in found:
            return found[start]
        clocks = set()
        seen = {start}
        pending = [start]
        while pending:
            bit = pending.pop()
            cell = drivers.get(bit)
            if cell is None:
                continue
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOP_TYPES:
                clocks.add(connections["CLK"][0])
                continue
            if kind in macros:
                clocks.update(bits[0] for pin, bits in connections.items() if re.fullmatch(r"clk\d+", pin))
                continue
            if netlist.pins(kind).get("GCLK") == "output":
                continue
            inputs = []
            if kind.startswith("$memrd"):
                clocks.update(write_clocks.get(cell["parameters"]["MEMID"], set()))
                if number(cell["parameters"].get("CLK_ENABLE", 0)):
                    clocks.add(connections["CLK"][0])
            directions = cell.get("port_directions") or netlist.pins(kind)
            for pin, bits in connections.items():
                if directions.get(pin) == "input":
                    inputs += [entry for entry in bits if isinstance(entry, int)]
            for entry in inputs:
                if entry not in seen:
                    seen.add(entry)
                    pending.append(entry)
        found[start] = clocks
        return clocks

    return walk, drivers


def state_terms(netlist, walk, drivers, enable_bit, behind):
    """Split a gate's enable into the AND terms whose inputs come from registers behind the gate (its
    own request) and the rest (the state enable). Return the state terms, and whether any term was a
    request."""
    if not behind & walk(enable_bit):
        return [enable_bit], False
    cell = drivers.get(enable_bit)
    if cell is None or cell["type"] not in AND_TYPES:
        return [], True
    terms = []
    for pin in ("A", "B"):
        bits = cell["connections"].get(pin, [])
        if cell["type"] == "$and" and len(bits) != 1:
            return [], True
        for bit in bits:
            if isinstance(bit, str):
                if bit != "1":
                    return [], True
                continue
            found, _ = state_terms(netlist, walk, drivers, bit, behind)
            terms += found
    return terms, True


def find_gates(design, netlist, forced_local=()):
    """Find the clock gates and the registers and macros behind each one."""
    top = netlist.top
    gates = []
    output_gate = {}

    # Find the kit cells with a gated clock output
    for name, cell in sorted(top["cells"].items()):
        pins = netlist.pins(cell["type"])
        if pins.get("GCLK") != "output" or "CLK" not in pins or "GATE" not in pins:
            continue
        scope = scope_of(name)
        connections = cell["connections"]

        def local(pin):
            if pin not in connections:
                return "1'b0"
            bit = connections[pin][0]
            if isinstance(bit, str):
                return f"1'b{bit}"
            names = netlist.public(bit, scope) or netlist.public(bit)
            if not names:
                raise RuntimeError(f"pin {pin} of {name} drives no named net")
            return names[0]

        gate = dict(name=scope or name, clock=local("CLK"), enable=local("GATE"),
                    test_enable=local("SCE"), output=local("GCLK"), clock_bit=connections["CLK"][0],
                    registers=[], macros=[], resets=set(), bits=0)
        # A root gate's output leaves its own unit and is named at the top level
        gate["root"] = any("." not in entry for entry in netlist.public(connections["GCLK"][0]))
        gate["forced"] = gate["root"] or gate["name"] in forced_local
        gate["state"] = None
        gate["enable_bit"] = connections["GATE"][0]
        gate["output_bit"] = connections["GCLK"][0]
        output_gate[connections["GCLK"][0]] = len(gates)
        gates.append(gate)
    if not gates:
        raise RuntimeError("no clock gate cell in the design")

    # Sort the flip-flops by the clock that reaches them
    other_clocks = {}
    unit_resets = {}
    for name, cell in top["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        reference, width = register_reference(netlist, name, cell)
        resets = set()
        for pin, polarity in RESET_PINS.items():
            if pin in connections and isinstance(connections[pin][0], int):
                reset_names = netlist.public(connections[pin][0])
                if not reset_names:
                    raise RuntimeError(f"the {pin} net of {reference} has no name")
                active = cell["parameters"][polarity][-1] == "1"
                resets.add((reset_names[0], active))
        unit = reference.split(".")[0] if "." in reference else ""
        unit_resets.setdefault(unit, set()).update(resets)
        clock = connections["CLK"][0]
        if clock in output_gate:
            gate = gates[output_gate[clock]]
            gate["registers"].append(dict(name=reference, width=width, unit=unit))
            gate["bits"] += width
        else:
            label = (netlist.public(clock) or [str(clock)])[0]
            other_clocks[label] = other_clocks.get(label, 0) + width

    # Add the memories word by word, by their write clock
    for memory, details in top.get("memories", {}).items():
        if details.get("hide_name"):
            continue
        clocks = {cell["connections"]["CLK"][0] for cell in top["cells"].values()
                  if cell["type"].startswith("$memwr") and cell["parameters"]["MEMID"] == "\\" + memory}
        gated = [output_gate[clock] for clock in clocks if clock in output_gate]
        if len(gated) != len(clocks):
            for clock in clocks - set(output_gate):
                label = (netlist.public(clock) or [str(clock)])[0]
                other_clocks[label] = other_clocks.get(label, 0) + details["width"] * details["size"]
            continue
        unit = memory.split(".")[0]
        for index in gated[:1]:
            for word in range(details["start_offset"], details["start_offset"] + details["size"]):
                gates[index]["registers"].append(dict(name=f"{memory}[{word}]", width=details["width"], unit=unit))
                gates[index]["bits"] += details["width"]

    # Add the macro ports behind each gate, with their chip selects
    # The SRAM macros name their ports clkN and csbN, csb active low.
    macros = set(design.get("macros", []))
    for name, cell in top["cells"].items():
        if cell["type"] not in macros:
            continue
        for pin, bits in cell["connections"].items():
            port = re.fullmatch(r"clk(\d+)", pin)
            if port and bits[0] in output_gate:
                select = f"csb{port.group(1)}"
                if select not in cell["connections"]:
                    raise RuntimeError(f"macro {name} has {pin} but no {select}")
                constant = cell["connections"][select][0]
                if constant == "1":
                    continue
                gates[output_gate[bits[0]]]["macros"].append(dict(name=f"{name}.{select}", unit=name.split(".")[0]))

    # Note nested gates and the resets of the units behind each gate
    for gate in gates:
        gate["parent"] = gates[output_gate[gate["clock_bit"]]]["name"] if gate["clock_bit"] in output_gate else ""
        for unit in {entry["unit"] for entry in gate["registers"] + gate["macros"]}:
            gate["resets"].update(unit_resets.get(unit, set()))

    # Note gates whose clock reaches no cell, as the second FFT gate with one engine
    loads = set()
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions") or netlist.pins(cell["type"])
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in top["ports"].values():
        if port["direction"] == "output":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    for gate in gates:
        gate["unloaded"] = gate["output_bit"] not in loads
        if gate["unloaded"]:
            gate["forced"] = False

    # Find each forced gate's state enable: the AND terms of its enable that no register behind
    # the gate reaches. A local gate forced on request is compared with its free input clock.
    walk, drivers = cone_clocks(netlist, set(design.get("macros", [])))
    for gate in gates:
        if not gate["forced"]:
            continue
        if not gate["root"]:
            gate["state"] = []
            continue
        behind = {gate["output_bit"]}
        grown = True
        while grown:
            grown = False
            for other in gates:
                if other["clock_bit"] in behind and other["output_bit"] not in behind:
                    behind.add(other["output_bit"])
                    grown = True
        terms, split = state_terms(netlist, walk, drivers, gate["enable_bit"], behind)
        if not terms and split:
            continue
        names = [netlist.reference(bit) for bit in terms]
        if None in names:
            raise RuntimeError(f"a term of the enable of {gate['name']} has no name")
        gate["state"] = names
    gates.sort(key=lambda gate: (not gate["root"], gate["name"]))
    return gates, other_clocks


# Generated monitor

def generate_monitor(gates, bench_top, dut, path):
    """Write the monitor module that wraps the bench, forces the root gated clocks and counts every gate's edges."""
    lines = ["// Clock gate monitor around the bench", "", "`timescale 1ns / 1ps", "",
             f"module {MONITOR_TOP};", "", f"  {bench_top} bench ();", ""]
    register_total = sum(len(gate["registers"]) for gate in gates if gate["forced"])
    macro_total = sum(len(gate["macros"]) for gate in gates)
    lines += [f"  localparam int Gates = {len(gates)};",
              f"  localparam int Registers = {max(register_total, 1)};",
              f"  localparam int Selects = {max(macro_total, 1)};",
              "",
              "  int open_edges [Gates];",
              "  int closed_edges [Gates];",
              "  int held_edges [Gates];",
              "  int stopped_edges [Gates];",
              "  int unknown_edges [Gates];",
              "  int violation_edges [Gates];",
              "  int register_changes [Registers];",
              "  int select_hits [Selects];",
              "  int snapshot_file;",
              "  string snapshot_path;",
              "",
              "  task automatic note_change(int register, realtime at);",
              "    register_changes[register]++;",
              f"    if (register_changes[register] <= {PRINTED_CHANGES}) begin",
              "      $display(\"GATECHECK change %0d %0.3f\", register, at);",
              "    end",
              "  endtask",
              "",
              "  task automatic note_select(int select, realtime at);",
              "    select_hits[select]++;",
              f"    if (select_hits[select] <= {PRINTED_CHANGES}) begin",
              "      $display(\"GATECHECK select %0d %0.3f\", select, at);",
              "    end",
              "  endtask",
              ""]

    def ref(name):
        return f"{dut}.{name}"

    register_index = 0
    select_index = 0
    for number, gate in enumerate(gates):
        width = max(gate["bits"], 1)
        references = [ref(entry["name"]) for entry in gate["registers"]] or ["1'b0"]
        resets = sorted(gate["resets"])
        held = " || ".join(f"({ref(name)} !== 1'b{0 if active else 1})" for name, active in resets) or "1'b0"
        enable = gate["enable"] if gate["enable"].startswith("1'b") else ref(gate["enable"])
        test_enable = gate["test_enable"] if gate["test_enable"].startswith("1'b") else ref(gate["test_enable"])
        suffix = f"_{number}"
        lines += [f"  // {gate['name']}",
                  f"  logic open{suffix};",
                  f"  byte previous{suffix} = 0;",
                  f"  bit reset_seen{suffix} = 1'b1;"]
        if gate["forced"]:
            terms = [ref(name) for name in gate["state"]]
            state = " & ".join(terms) or "1'b1"
            lines += [f"  logic [{width - 1}:0] now{suffix};",
                      f"  logic [{width - 1}:0] last{suffix};",
                      f"  realtime previous_time{suffix};",
                      f"  logic state_open{suffix};",
                      "",
                      "  // Model the latch of the state enable alone",
                      f"  always @({' or '.join([ref(gate['clock']), *terms, test_enable])}) begin",
                      f"    if ({ref(gate['clock'])} === 1'b0) begin",
                      f"      state_open{suffix} = {state} | {test_enable};",
                      "    end",
                      "  end",
                      "",
                      "  initial begin",
                      f"    force {ref(gate['output'])} = {ref(gate['clock'])} & state_open{suffix};",
                      f"    if ($bits({{{', '.join(references)}}}) != {width}) begin",
                      f"      $error(\"{gate['name']}: the registers are not {width} bits\");",
                      "    end",
                      "  end"]
        lines.append("")

        # Model the gate's latch, transparent while its clock is low
        lines += [f"  always @({ref(gate['clock'])} or {enable} or {test_enable}) begin",
                  f"    if ({ref(gate['clock'])} === 1'b0) begin",
                  f"      open{suffix} = {enable} | {test_enable};",
                  "    end",
                  "  end",
                  ""]
        if resets:
            lines += [f"  always @({' or '.join(ref(name) for name, _ in resets)}) begin",
                      f"    if ({held}) begin",
                      f"      reset_seen{suffix} = 1'b1;",
                      "    end",
                      "  end",
                      ""]

        # Compare each register group with its value one edge earlier
        if gate["forced"]:
            lines.append(f"  task automatic compare{suffix}(realtime at);")
            position = width
            for entry in gate["registers"]:
                high, low = position - 1, position - entry["width"]
                position = low
                lines.append(f"    if (now{suffix}[{high}:{low}] !== last{suffix}[{high}:{low}]) "
                             f"note_change({register_index}, at);")
                entry["index"] = register_index
                register_index += 1
            lines += ["  endtask", ""]

        stopped = f"state_open{suffix} !== 1'b1" if gate["forced"] and gate["state"] else "1'b0"
        lines.append(f"  always @(posedge {ref(gate['clock'])}) begin")
        if gate["forced"]:
            lines += [f"    now{suffix} = {{{', '.join(references)}}};",
                      f"    if (previous{suffix} == 2 && !reset_seen{suffix} && !({held}) && now{suffix} !== last{suffix}) begin",
                      f"      violation_edges[{number}]++;",
                      f"      compare{suffix}(previous_time{suffix});",
                      "    end"]
        lines += [f"    reset_seen{suffix} = 1'b0;",
                  f"    if ({held}) begin",
                  f"      previous{suffix} = 0;",
                  f"      held_edges[{number}]++;",
                  f"    end else if (open{suffix} === 1'b1) begin",
                  f"      previous{suffix} = 1;",
                  f"      open_edges[{number}]++;",
                  f"    end else if (open{suffix} === 1'b0 && {stopped}) begin",
                  f"      previous{suffix} = 4;",
                  f"      closed_edges[{number}]++;",
                  f"      stopped_edges[{number}]++;"]
        for offset, macro in enumerate(gate["macros"]):
            lines.append(f"      if ({ref(macro['name'])} !== 1'b1) note_select({select_index + offset}, $realtime);")
        lines += [f"    end else if (open{suffix} === 1'b0) begin",
                  f"      previous{suffix} = 2;",
                  f"      closed_edges[{number}]++;"]
        for macro in gate["macros"]:
            lines.append(f"      if ({ref(macro['name'])} !== 1'b1) note_select({select_index}, $realtime);")
            macro["index"] = select_index
            select_index += 1
        lines += ["    end else begin",
                  f"      previous{suffix} = 3;",
                  f"      unknown_edges[{number}]++;",
                  "    end"]
        if gate["forced"]:
            lines += [f"    last{suffix} = now{suffix};",
                      f"    previous_time{suffix} = $realtime;"]
        lines += ["  end", ""]

    # Write running counts for the window figures, and the totals at the end
    counts = ", ".join(f"open_edges[{number}], closed_edges[{number}]" for number in range(len(gates)))
    formats = " ".join(["%0d %0d"] * len(gates))
    lines += ["  initial begin",
              "    if ($value$plusargs(\"gate_check_snapshots=%s\", snapshot_path)) begin",
              "      snapshot_file = $fopen(snapshot_path, \"w\");",
              "      forever begin",
              f"        #({SNAPSHOT_NS});",
              f"        $fdisplay(snapshot_file, \"%0.0f {formats}\", $realtime, {counts});",
              "      end",
              "    end",
              "  end",
              "",
              "  final begin",
              "    for (int gate = 0; gate < Gates; gate++) begin",
              "      $display(\"GATECHECK gate %0d open %0d closed %0d held %0d unknown %0d violations %0d stopped %0d\",",
              "               gate, open_edges[gate], closed_edges[gate], held_edges[gate], unknown_edges[gate],",
              "               violation_edges[gate], stopped_edges[gate]);",
              "    end",
              "    for (int register = 0; register < Registers; register++) begin",
              "      if (register_changes[register] > 0) begin",
              "        $display(\"GATECHECK changes %0d %0d\", register, register_changes[register]);",
              "      end",
              "    end",
              "    for (int select = 0; select < Selects; select++) begin",
              "      if (select_hits[select] > 0) begin",
              "        $display(\"GATECHECK selects %0d %0d\", select, select_hits[select]);",
              "      end",
              "    end",
              "    if (snapshot_file != 0) begin",
              f"      $fdisplay(snapshot_file, \"%0.0f {formats}\", $realtime, {counts});",
              "      $fclose(snapshot_file);",
              "    end",
              "    $display(\"GATECHECK done %0.3f\", $realtime);",
              "  end",
              "",
              "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# Runs

def run_one(name, plusargs, file_list, out, timeout):
    """Run one bench case under the monitor and return its parsed results."""
    log = out / "runs" / f"{name}.log"
    snapshots = out / "runs" / f"{name}.snapshots"
    snapshots.unlink(missing_ok=True)
    print(f"gate_check: started {name}", flush=True)
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run([str(SIMULATOR), MONITOR_TOP, str(file_list), *plusargs,
                                     f"+gate_check_snapshots={snapshots}"],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")

    reasons = []
    if status is None:
        reasons.append(f"timed out after {timeout} s")
    elif status != 0:
        reasons.append(f"the simulator exited with {status}")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if not verdicts:
        reasons.append("no bench verdict")
    elif "FAIL" in verdicts:
        first = re.search(r"^.*\bERROR\b.*$", text, re.M)
        reasons.append("BENCH FAIL" + (f", first: {first.group(0).strip()}" if first else ""))
    if not re.search(r"^GATECHECK done", text, re.M):
        reasons.append("the monitor did not finish")
    if reasons and status is not None and status != 0:
        reasons += [f"  {line}" for line in log_tail(log, 6)]

    gates = {int(number): dict(open=int(opened), closed=int(closed), held=int(held), unknown=int(unknown),
                               violations=int(violations), stopped=int(stopped))
             for number, opened, closed, held, unknown, violations, stopped in
             re.findall(r"^GATECHECK gate (\d+) open (\d+) closed (\d+) held (\d+) unknown (\d+) violations (\d+) "
                        r"stopped (\d+)", text, re.M)}
    changes = {int(index): int(count) for index, count in re.findall(r"^GATECHECK changes (\d+) (\d+)", text, re.M)}
    selects = {int(index): int(count) for index, count in re.findall(r"^GATECHECK selects (\d+) (\d+)", text, re.M)}
    first_changes = [(int(index), float(at)) for index, at in
                     re.findall(r"^GATECHECK change (\d+) (\S+)", text, re.M)]
    first_selects = [(int(index), float(at)) for index, at in
                     re.findall(r"^GATECHECK select (\d+) (\S+)", text, re.M)]
    figures = {key: int(value) for key, value in re.findall(r"^FIGURE (\w+_ns) (-?\d+)", text, re.M)}
    return dict(name=name, reasons=reasons, seconds=seconds, gates=gates, changes=changes, selects=selects,
                first_changes=first_changes, first_selects=first_selects, figures=figures, snapshots=snapshots,
                log=log)


def window_duty(snapshots, gate_count, start, end):
    """Open fraction of each gate's edges between two times, from the running counts."""
    rows = []
    for line in snapshots.read_text().splitlines() if snapshots.is_file() else []:
        fields = [int(float(value)) for value in line.split()]
        if len(fields) == 1 + 2 * gate_count:
            rows.append(fields)
    if not rows:
        return None

    def at(moment):
        before = [row for row in rows if row[0] <= moment]
        return before[-1] if before else [0] * (1 + 2 * gate_count)

    first, last = at(start), at(end)
    duties = []
    for number in range(gate_count):
        opened = last[1 + 2 * number] - first[1 + 2 * number]
        closed = last[2 + 2 * number] - first[2 + 2 * number]
        duties.append(opened / (opened + closed) if opened + closed else None)
    return duties


def percent(value):
    if value is None:
        return "-"
    return f"{100.0 * value:.2f}%" if value == 0 or value >= 1e-4 else f"{100.0 * value:.4f}%"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/gate_check", help="work folder")
    parser.add_argument("--design", default="design.json",
                        help="design description with the bench's runs and defines (design_one_engine.json for "
                             "the one-engine derivative)")
    parser.add_argument("--defines", nargs="*", default=[], metavar="NAME=VALUE",
                        help="defines added to those of the design description, as PENNON_FFT_ENGINES=1")
    parser.add_argument("--force", nargs="*", action="extend", default=[], metavar="INSTANCE",
                        help="local gates to force to their input clock and judge as the root gates are "
                             "(repeat the option or list several)")
    origin = parser.add_mutually_exclusive_group()
    origin.add_argument("--revision", help="take the RTL from this git revision instead of the work tree")
    origin.add_argument("--rtl", metavar="FOLDER",
                        help="take the design's RTL files by name from this folder instead of the work tree")
    parser.add_argument("--mutate", metavar="KIND:INSTANCE",
                        help="change one clock gate's enable in the RTL copy to see the check fail: delay (one "
                             "cycle late), hole (low on one edge in eight) or early:fft_engine (the engine's "
                             "request closing one cycle early)")
    parser.add_argument("--only", nargs="*", help="run only these bench runs")
    parser.add_argument("--jobs", type=int, default=8, help="runs at a time (at most 8)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    began = time.monotonic()

    results = []

    def check(name, passed, detail=""):
        results.append(passed)
        print(f"gate_check: {name}: {'pass' if passed else 'FAIL'}{f' ({detail})' if detail else ''}", flush=True)

    def finish():
        passed = sum(results)
        print(f"gate_check: {time.monotonic() - began:.0f} s in all", flush=True)
        print(f"{passed} passed, {len(results) - passed} failed", flush=True)
        return 1 if len(results) > passed or not results else 0

    out = Path(arguments.build).resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(arguments.design).read_text())
        bench = design["bench"]
        runs = [(argument.split("=", 1)[1], [argument]) for argument in bench["plusargs"]]
        runs += [(argument.split("=", 1)[1], [argument]) for argument in MORE_RUNS
                 if argument not in bench["plusargs"]]
        defines = {**(design.get("defines") or {}), **(bench.get("defines") or {})}
        for entry in arguments.defines:
            name, equals, value = entry.partition("=")
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ValueError(f"bad define {entry}")
            defines[name] = value if equals else "1"
    except (OSError, ValueError, KeyError) as problem:
        check("design", False, f"cannot read the bench runs from {arguments.design}: {problem}")
        return finish()
    more = [name for name, _ in runs[len(bench["plusargs"]):]]
    print(f"gate_check: {len(bench['plusargs'])} runs of {arguments.design} and {len(more)} more "
          f"({', '.join(more) or 'none'})", flush=True)
    print(f"gate_check: design {arguments.design}, defines "
          f"{' '.join(f'{name}={value}' for name, value in defines.items()) or 'none'}", flush=True)
    if arguments.only:
        unknown = sorted(set(arguments.only) - {name for name, _ in runs})
        if unknown:
            check("runs", False, f"no run named {', '.join(unknown)}")
            return finish()
        runs = [run for run in runs if run[0] in arguments.only]

    # Copy the RTL, and mutate the copy when asked
    source = "the work tree"
    if arguments.revision:
        source = f"revision {arguments.revision}"
    elif arguments.rtl:
        source = f"folder {Path(arguments.rtl).resolve()}"
    state = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    print(f"gate_check: RTL from {source}, checkout {state.stdout.strip() or 'unknown'}", flush=True)
    try:
        copies = copy_rtl(design, out, arguments.revision, Path(arguments.rtl) if arguments.rtl else None)
        digest = hashlib.sha1(b"".join(path.read_bytes() for path in copies)).hexdigest()[:12]
        print(f"gate_check: RTL digest {digest} over {len(copies)} files", flush=True)
        if arguments.mutate:
            print(f"gate_check: mutation {mutate(copies, arguments.mutate)}", flush=True)
    except RuntimeError as problem:
        check("RTL copy", False, str(problem))
        return finish()

    # Find the registers behind each gate
    print("gate_check: elaborating the RTL copy", flush=True)
    try:
        top, modules = elaborate(design, copies, out, defines)
        gates, other_clocks = find_gates(design, Netlist(top, modules), set(arguments.force))
    except (RuntimeError, KeyError, ValueError) as problem:
        check("elaboration", False, str(problem))
        return finish()

    listing = []
    missing = sorted(set(arguments.force) - {gate["name"] for gate in gates if not gate["root"]})
    if missing:
        check("gates to force", False, f"no local gate named {', '.join(missing)}")
        return finish()
    for gate in gates:
        kind = "root" if gate["root"] else f"local{', behind ' + gate['parent'] if gate['parent'] else ''}"
        kind += ", forced" if gate["forced"] else ", drives nothing" if gate["unloaded"] else ""
        print(f"gate_check: {gate['name']} ({kind}): {gate['bits']} register bits in {len(gate['registers'])} "
              f"registers, {len(gate['macros'])} macro ports, enable {gate['enable']}", flush=True)
        listing.append(f"{gate['name']} enable={gate['enable']} clock={gate['clock']} "
                       f"resets={','.join(name for name, _ in sorted(gate['resets'])) or '-'}")
        listing += [f"  {entry['name']} {entry['width']}" for entry in gate["registers"]]
        listing += [f"  {entry['name']} select" for entry in gate["macros"]]
    for label, bits in sorted(other_clocks.items()):
        print(f"gate_check: on {label}, not gated: {bits} register bits", flush=True)
    (out / "registers.txt").write_text("\n".join(listing) + "\n")
    unknown = [gate["name"] for gate in gates if gate["forced"] and gate["state"] is None]
    check("state enable of every forced gate", not unknown,
          f"no term of the enable is free of the gate's own registers for {', '.join(unknown)}" if unknown
          else ", ".join(f"{gate['name']} {' & '.join(gate['state']) or 'always'}" for gate in gates
                         if gate["forced"]))
    if unknown:
        return finish()
    empty = [gate["name"] for gate in gates if not gate["registers"] and not gate["macros"] and not gate["unloaded"]]
    check("registers behind every gate", not empty,
          f"none behind {', '.join(empty)}" if empty else f"{len(gates)} gates, list in {out / 'registers.txt'}")
    if empty:
        return finish()

    # Write the monitor and the file list
    bench_text = "\n".join((ROOT / path).read_text() for path in bench["files"])
    dut = re.search(r"\b" + re.escape(design["top"]) + r"\b(?:\s*#\s*\([^;]*?\))?\s+(\w+)\s*\(", bench_text)
    if not dut:
        check("bench", False, f"no instance of {design['top']} in the bench")
        return finish()
    monitor = out / "gate_check_monitor.sv"
    generate_monitor(gates, bench["top"], f"bench.{dut.group(1)}", monitor)
    sources = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v", *copies]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [ROOT / path for path in bench["files"]] + [monitor]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        check("inputs", False, f"missing {', '.join(missing)}")
        return finish()
    file_list = out / "gate_check.f"
    options = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [f"-D{name}={value}" for name, value in defines.items()]
    options += [f"+incdir+{ROOT / path}" for path in design.get("inc", []) + bench.get("inc", [])]
    file_list.write_text("\n".join(options + [str(path) for path in sources]) + "\n")

    # Run the bench cases side by side
    jobs = max(1, min(arguments.jobs, 8, len(runs)))
    print(f"gate_check: {len(runs)} runs, {jobs} at a time, logs in {out / 'runs'}", flush=True)
    finished = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, name, plusargs, file_list, out, arguments.timeout)
                   for name, plusargs in runs]
        for future in as_completed(futures):
            result = future.result()
            finished.append(result)
            total = sum(gate["violations"] for gate in result["gates"].values())
            verdict = "FAIL: " + "; ".join(result["reasons"][:1]) if result["reasons"] else "bench passed"
            print(f"[{len(finished)}/{len(runs)}] {result['name']}: {verdict}, {total} violating edges "
                  f"({result['seconds']:.0f} s)", flush=True)
    order = [name for name, _ in runs]
    finished.sort(key=lambda result: order.index(result["name"]))

    # Judge each run
    for result in finished:
        complete = len(result["gates"]) == len(gates)
        if not result["reasons"] and not complete:
            result["reasons"].append(f"counts for {len(result['gates'])} of {len(gates)} gates")
        detail = "; ".join(result["reasons"] + [f"see {result['log']}"]) if result["reasons"] else ""
        check(f"run {result['name']}", not result["reasons"], detail)

    # Gather the figures of each gate
    registers = {entry["index"]: (gate["name"], entry["name"]) for gate in gates if gate["forced"]
                 for entry in gate["registers"]}
    selects = {entry["index"]: (gate["name"], entry["name"]) for gate in gates for entry in gate["macros"]}
    workload = next((result for result in finished if result["name"] == "workload"), None)
    windows = {}
    if workload:
        figures = workload["figures"]
        for window in ("search", "decode"):
            start, end = figures.get(f"{window}_start_ns", -1), figures.get(f"{window}_end_ns", -1)
            if 0 <= start < end:
                windows[window] = window_duty(workload["snapshots"], len(gates), start, end)

    summary = []
    header = (f"{'gate':<34} {'bits':>6} {'macros':>6} {'stopped':>10} {'closed':>10} {'open':>10} {'duty':>8} "
              f"{'workload':>8} {'search':>8} {'decode':>8} {'violations':>10}")
    summary.append(header)
    duty_rows = []
    for number, gate in enumerate(gates):
        counts = [result["gates"].get(number) for result in finished]
        counts = [entry for entry in counts if entry]
        closed = sum(entry["closed"] for entry in counts)
        stopped = sum(entry["stopped"] for entry in counts)
        opened = sum(entry["open"] for entry in counts)
        unknown = sum(entry["unknown"] for entry in counts)
        violations = sum(entry["violations"] for entry in counts)
        violations += sum(count for result in finished for index, count in result["selects"].items()
                          if selects.get(index, ("", ""))[0] == gate["name"])
        work = workload["gates"].get(number) if workload else None
        work_duty = work["open"] / (work["open"] + work["closed"]) if work and work["open"] + work["closed"] else None
        search = windows.get("search")[number] if windows.get("search") else None
        decode = windows.get("decode")[number] if windows.get("decode") else None
        summary.append(f"{gate['name']:<34} {gate['bits']:>6} {len(gate['macros']):>6} {stopped:>10} "
                       f"{closed - stopped:>10} {opened:>10} "
                       f"{percent(opened / (opened + closed) if opened + closed else None):>8} "
                       f"{percent(work_duty):>8} {percent(search):>8} {percent(decode):>8} {violations:>10}")
        duty_rows.append((gate["name"], [percent(entry["open"] / (entry["open"] + entry["closed"]))
                                         if entry["open"] + entry["closed"] else "-" for entry in
                                         (result["gates"].get(number, dict(open=0, closed=0))
                                          for result in finished)]))

        # List the registers that changed behind a closed gate, worst first
        found = {}
        for result in finished:
            hits = [(registers, result["changes"], result["first_changes"], ""),
                    (selects, result["selects"], result["first_selects"], " selected")]
            for names, tallies, firsts, label in hits:
                for index, count in tallies.items():
                    if names.get(index, ("", ""))[0] != gate["name"]:
                        continue
                    entry = found.setdefault(names[index][1] + label, dict(count=0, runs=[], first=None))
                    entry["count"] += count
                    entry["runs"].append(result["name"])
                    if entry["first"] is None:
                        entry["first"] = (result["name"], [at for hit, at in firsts if hit == index])
        detail = f"{violations} violations, {len(found)} registers or macro ports" if violations or found else ""
        if unknown:
            detail += f"{', ' if detail else ''}{unknown} edges with an unknown enable outside reset"
        if len(counts) < len(finished):
            detail += f"{', ' if detail else ''}counted in {len(counts)} of {len(finished)} runs"
        scope = "registers and macros" if gate["forced"] else "macro selects"
        check(f"gate {gate['name']} ({scope})",
              not violations and not found and not unknown and len(counts) == len(finished), detail)
        ranked = sorted(found.items(), key=lambda item: (-item[1]["count"], item[0]))
        for register, entry in ranked[:8]:
            run, times = entry["first"]
            runs_hit = f"{len(entry['runs'])} run{'s' if len(entry['runs']) != 1 else ''}"
            print(f"    {register}: {entry['count']} closed edges in {runs_hit}, first in {run} at "
                  f"{', '.join(f'{at / 1000:.3f}' for at in times)} us", flush=True)
        if len(ranked) > 8:
            print(f"    and {len(ranked) - 8} more", flush=True)

    # Print the tables
    column = max([len(result["name"]) for result in finished] + [8])
    runs_header = f"{'gate':<34} " + " ".join(f"{result['name']:>{column}}" for result in finished)
    table = summary + ["", "Duty by run (open edges over open and closed edges, outside reset)", runs_header]
    table += [f"{name:<34} " + " ".join(f"{value:>{column}}" for value in values) for name, values in duty_rows]
    if workload:
        spans = ", ".join(f"{window} {workload['figures'].get(f'{window}_start_ns', 0) / 1e3:.1f} to "
                          f"{workload['figures'].get(f'{window}_end_ns', 0) / 1e3:.1f} us" for window in windows)
        table.append(f"Workload windows from the bench figures: {spans or 'none'}")
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table), flush=True)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
