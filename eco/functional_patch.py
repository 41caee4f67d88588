#!/usr/bin/env python3
"""Functional patch between two synthesized netlists"""

import argparse
import fnmatch
import hashlib
import re
import json
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_dlh",
                       "sg13g2_dll", "sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_sdfbbp", "sg13g2_dfbbp", "RM_IHPSG13")
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", "1"), "sg13g2_tielo": ("L_LO", "0")}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
BUFFER_CELLS = re.compile(r"sg13g2_(buf_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$")


def sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL_PREFIXES)


def register_kind(cell_type):
    """A register's cell family: a scan flop counts as the flop it replaced, at any drive"""
    kind = re.sub(r"_[0-9]+$", "", cell_type)
    return kind.replace("sg13g2_sdf", "sg13g2_df", 1) if kind.startswith("sg13g2_sdf") else kind


def db_escape(local):
    """Escape brackets as the database does inside hierarchical names"""
    return local.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    """A hierarchical Yosys JSON netlist, flattened with '/' as the database does"""

    def __init__(self, path, top):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.top = top
        self.cells = {}          # database name -> (type, {pin: net}, {pin: direction})
        self.drivers = {}        # net -> (cell, pin) or ("PORT", name)
        self.names = {}          # net -> [(depth, name)]
        self.outputs = {}        # port bit name -> net
        self.next_net = 0
        self.flatten()

    def new_net(self):
        self.next_net += 1
        return self.next_net

    def flatten(self):
        module = self.modules[self.top]
        mapping = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                bit_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, str):
                    continue
                if bit not in mapping:
                    mapping[bit] = self.new_net()
                net = mapping[bit]
                if port["direction"] == "input":
                    self.drivers[net] = ("PORT", bit_name)
                else:
                    self.outputs[bit_name] = net
                self.names.setdefault(net, []).append((0, bit_name))
        self.expand(self.top, "", mapping, 0)

    def expand(self, module_name, prefix, mapping, depth):
        module = self.modules[module_name]

        # Map every local bit to a global net
        def net_of(bit):
            if isinstance(bit, str):
                return "CONST" + bit
            if bit not in mapping:
                mapping[bit] = self.new_net()
            return mapping[bit]

        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, str) or isinstance(net_of(bit), str):
                    continue
                local = name if len(bits) == 1 else f"{name}[{index}]"
                full = local if not prefix else prefix + "/" + db_escape(local)
                self.names.setdefault(net_of(bit), []).append((depth, full))
        for cell_name, cell in module["cells"].items():
            cell_type = cell["type"]
            full = db_escape(cell_name) if not prefix else prefix + "/" + db_escape(cell_name)
            child = self.modules.get(cell_type)
            if child is not None and not child["attributes"].get("blackbox"):
                child_mapping = {}
                for port, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][port]["bits"], bits):
                        if not isinstance(child_bit, str):
                            child_mapping[child_bit] = net_of(bit)
                self.expand(cell_type, full, child_mapping, depth + 1)
                continue
            pins = {}
            directions = {}
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[pin] = net_of(bit)
                    directions[pin] = direction
                    if direction == "output" and not isinstance(pins[pin], str):
                        self.drivers[pins[pin]] = (full, pin)
            self.cells[full] = (cell_type, pins, directions)

    def preferred_names(self, net):
        names = []
        for depth, name in sorted(self.names.get(net, [])):
            names.append(name)
            if depth == 0 and "[" in name:
                names.append(db_escape(name))
        return names


class Signatures:
    """Structural hash of each net's fan-in cone, ending at registers, ports and constants"""

    def __init__(self, netlist, transparent=False):
        self.netlist = netlist
        self.transparent = transparent
        self.memo = {}

    def of(self, net):
        if isinstance(net, str):
            return net
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            text = "UNDRIVEN:" + "|".join(self.netlist.preferred_names(net)[:1])
        elif driver[0] == "PORT":
            text = "PORT:" + driver[1]
        else:
            cell, pin = driver
            cell_type, pins, directions = self.netlist.cells[cell]
            base = cell_type.rsplit("_", 1)[0]
            if base in TIE_CELLS:
                text = "CONST" + TIE_CELLS[base][1]
            elif sequential(cell_type):
                text = f"REG:{cell}:{pin}"
            elif self.transparent and BUFFER_CELLS.match(cell_type):
                self.memo[net] = self.of(pins["A"])
                return self.memo[net]
            else:
                inputs = ",".join(f"{p}={self.of(pins[p])}" for p in sorted(pins) if directions[p] == "input")
                text = f"GATE:{cell_type}:{pin}({inputs})"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest


def pair_by_name(old, new):
    """Give each register that only changed its kind its release name

    Yosys names a register after its signal and its cell kind, so a register
    that loses its reset or enable comes back under another name. A register
    of the changed netlist takes the name of the release register of the same
    unit, signal and master, where exactly one of each is left unmatched.
    """
    def base(cell):
        return cell.split("$", 1)[0]

    new_only = {}
    old_only = {}
    for cell, (cell_type, pins, directions) in new.cells.items():
        if sequential(cell_type) and cell not in old.cells and "$" in cell:
            new_only.setdefault((base(cell), register_kind(cell_type)), []).append(cell)
    for cell, (cell_type, pins, directions) in old.cells.items():
        if sequential(cell_type) and cell not in new.cells and "$" in cell:
            old_only.setdefault((base(cell), register_kind(cell_type)), []).append(cell)
    renamed = {}
    for key, cells in sorted(new_only.items()):
        if len(cells) == 1 and len(old_only.get(key, [])) == 1:
            renamed[cells[0]] = old_only[key][0]
    for new_cell, old_cell in sorted(renamed.items()):
        new.cells[old_cell] = new.cells.pop(new_cell)
        print(f"functional_patch:   {new_cell} keeps the release's name {old_cell}")
    for net, driver in new.drivers.items():
        if driver[0] in renamed:
            new.drivers[net] = (renamed[driver[0]], driver[1])
    return renamed


def endpoints(netlist):
    """Register and macro input pins, and output ports"""
    result = {}
    for cell, (cell_type, pins, directions) in netlist.cells.items():
        if sequential(cell_type):
            for pin, net in pins.items():
                if directions[pin] == "input":
                    result[(cell, pin)] = net
    for name, net in netlist.outputs.items():
        result[("PORT", name)] = net
    return result


def cone_cells(netlist, nets):
    """Combinational cells in the fan-in cones of some nets, ending at registers, ports and ties"""
    cells = set()
    stack = [net for net in nets if not isinstance(net, str)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        cell, pin = driver
        cell_type, pins, directions = netlist.cells[cell]
        if sequential(cell_type):
            continue
        cells.add(cell)
        for input_pin, input_net in pins.items():
            if directions[input_pin] == "input" and not isinstance(input_net, str):
                stack.append(input_net)
    return cells


def cone_registers(netlist, net):
    """Registers in the fan-in cone of a net"""
    registers = set()
    for cell in cone_cells(netlist, [net]):
        cell_type, pins, directions = netlist.cells[cell]
        for pin, input_net in pins.items():
            if directions[pin] != "input" or isinstance(input_net, str):
                continue
            driver = netlist.drivers.get(input_net)
            if driver and driver[0] != "PORT" and sequential(netlist.cells[driver[0]][0]):
                registers.add(driver[0])
    driver = netlist.drivers.get(net)
    if driver and driver[0] != "PORT" and sequential(netlist.cells[driver[0]][0]):
        registers.add(driver[0])
    return registers


def endpoints_reached(netlist, net):
    """Register and macro input pins that a net reaches through combinational cells"""
    loads = {}
    for cell, (cell_type, pins, directions) in netlist.cells.items():
        for pin, load_net in pins.items():
            if directions[pin] == "input":
                loads.setdefault(load_net, []).append((cell, pin))
    reached = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in loads.get(current, []):
            cell_type, pins, directions = netlist.cells[cell]
            if sequential(cell_type):
                reached.add((cell, pin))
                continue
            stack += [out for out_pin, out in pins.items() if directions[out_pin] == "output"]
    for name, port_net in netlist.outputs.items():
        if port_net in seen:
            reached.add(("PORT", name))
    return reached


def write_cut_design(handle, module, netlist, outputs, input_name):
    """A combinational copy of some cones, each register made an input"""
    inputs = {}
    body = []
    local = {}

    def wire(net):
        if isinstance(net, str):
            return "1'b" + net[-1]
        driver = netlist.drivers.get(net)
        if driver is None:
            return "1'b0"
        if driver[0] == "PORT" or sequential(netlist.cells[driver[0]][0]):
            name = input_name(driver)
            inputs.setdefault(name, f"i_{len(inputs)}_{module}")
            return inputs[name]
        if net not in local:
            local[net] = f"{module}_n{net}"
        return local[net]

    for cell in sorted(cone_cells(netlist, [net for name, net in outputs])):
        cell_type, pins, directions = netlist.cells[cell]
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {cell_type} {module}_c{len(body)} ({connections});")
    assigns = [f"  assign {name} = {wire(net)};" for name, net in outputs]
    return inputs, body, assigns


def prove_outputs(old, new, pairs, liberty, work):
    """Indices of the output pairs that a combinational proof does not show equal

    equiv_make merges each output's $equiv cell into the logic that reads the
    output's net, and equiv_simple proves each cell with the others as cut
    points, so a cell reads as proven only on the condition that the cells
    in its cones hold. One unequal output can thus make another read as
    proven (a release net of the scrambler was taken for a new one so). The
    proof therefore runs again on the outputs that it proved, until it proves
    every one of them: each is then proven on conditions that are proven in
    turn, since the cones hold no loop.
    """
    outputs = pairs["outputs"]
    active = list(range(len(outputs)))
    while active:
        subset = dict(pairs, outputs=[outputs[index] for index in active])
        unproven, count = prove_once(old, new, subset, liberty, work)
        if not unproven:
            break
        active = [index for position, index in enumerate(active) if position not in unproven]
    return set(range(len(outputs))) - set(active), len(outputs)


def prove_once(old, new, pairs, liberty, work):
    """Indices of the output pairs that one run of equiv_simple leaves unproven"""
    import os
    import subprocess

    def old_input(driver):
        name = driver[1] if driver[0] == "PORT" else f"{driver[0]}/{driver[1]}"
        return pairs.get("gold_rename", {}).get(name, name)

    def new_input(driver):
        if driver[0] == "PORT":
            return driver[1]
        return f"{pairs.get('register_map', {}).get(driver[0], driver[0])}/{driver[1]}"

    outputs = pairs["outputs"]
    names = [f"o{index}" for index in range(len(outputs))]
    gold_inputs, gold_body, gold_assigns = write_cut_design(None, "gold", old,
                                                            [(name, pair[1]) for name, pair in zip(names, outputs)],
                                                            old_input)
    gate_inputs, gate_body, gate_assigns = write_cut_design(None, "gate", new,
                                                            [(name, pair[2]) for name, pair in zip(names, outputs)],
                                                            new_input)

    # A substituted input of the release's cones is driven by the changed
    # netlist's cone of its new net, so that both sides read the same registers
    substitutes = pairs.get("substitutes", {})
    sub_names = {name: f"sub_o{index}" for index, name in enumerate(sorted(substitutes))}
    sub_inputs, sub_body, sub_assigns = write_cut_design(None, "sub", new,
                                                         [(sub_names[name], substitutes[name])
                                                          for name in sorted(substitutes)], new_input)

    # Give both designs the same input ports
    ports = sorted((set(gold_inputs) - set(substitutes)) | set(sub_inputs) | set(gate_inputs))
    port_names = {name: f"in{index}" for index, name in enumerate(ports)}
    path = os.path.join(work, "eco_proof.v")
    with open(path, "w") as handle:
        for module, inputs, body, assigns in (("gold", gold_inputs, gold_body, gold_assigns),
                                              ("gate", gate_inputs, gate_body, gate_assigns)):
            handle.write(f"module {module} (" + ", ".join(
                [f"input {port_names[name]}" for name in ports] + [f"output {name}" for name in names]) + ");\n")
            prefixes = [f"{module}_n"]
            if module == "gold" and substitutes:
                prefixes.append("sub_n")
                for name, wire_name in sub_inputs.items():
                    handle.write(f"  wire {wire_name} = {port_names[name]};\n")
                for wire_name in sub_names.values():
                    handle.write(f"  wire {wire_name};\n")
                body = sub_body + body
                assigns = sub_assigns + assigns
            for name, wire_name in inputs.items():
                source = sub_names[name] if name in sub_names else port_names[name]
                handle.write(f"  wire {wire_name} = {source};\n")
            wires = set()
            for line in body + assigns:
                for token in line.replace("(", " ").replace(")", " ").replace(",", " ").replace(";", " ").split():
                    if token.startswith(tuple(prefixes)):
                        wires.add(token)
            for wire_name in sorted(wires):
                handle.write(f"  wire {wire_name};\n")
            handle.write("\n".join(body + assigns) + "\nendmodule\n")
    status = os.path.join(work, "eco_proof_status.txt")
    log = os.path.join(work, "eco_proof.log")
    script = (f"read_liberty -ignore_miss_func {liberty}; read_verilog {path}; hierarchy; flatten; "
              f"equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; tee -o {status} equiv_status")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"functional_patch: the proof did not run, see {log}")
    unproven = set()
    with open(status) as handle:
        text = handle.read()
    if "Found a total of" not in text and "Equivalence successfully proven" not in text:
        raise SystemExit(f"functional_patch: no proof status in {status}")
    for line in text.splitlines():
        if line.strip().startswith("Unproven $equiv"):
            name = line.split()[-1].lstrip("\\").rsplit("_gate", 1)[0]
            if name in names:
                unproven.add(names.index(name))
    return unproven, len(outputs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release netlist as Yosys JSON")
    parser.add_argument("new", help="changed netlist as Yosys JSON")
    parser.add_argument("database_names", help="net names of the start database, one a line")
    parser.add_argument("output", help="patch as JSON")
    parser.add_argument("--top", default="wrench_duc")
    parser.add_argument("--liberty", required=True, help="cell Liberty with functions, for the proof")
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives and the RTL only declares, such as scan outputs")
    parser.add_argument("--spares", help="spare cells of the start layout, one a line, which the patch leaves alone")
    parser.add_argument("--transparent", action="store_true",
                        help="hash through buffers and delay cells, for a release netlist taken from a layout")
    parser.add_argument("--pair-by-name", action="store_true",
                        help="keep a register that changed only its kind under its release name")
    arguments = parser.parse_args()

    print("functional_patch: reading the netlists")
    old = Netlist(arguments.old, arguments.top)
    new = Netlist(arguments.new, arguments.top)
    if arguments.pair_by_name:
        renamed = pair_by_name(old, new)
        print(f"functional_patch: {len(renamed)} registers of a changed kind keep their release names")
    old_signatures = Signatures(old, arguments.transparent)
    new_signatures = Signatures(new, arguments.transparent)
    with open(arguments.database_names) as handle:
        database_nets = set(line.rstrip("\n") for line in handle)

    # Index the old nets that the database still holds by their cone
    print("functional_patch: hashing the release netlist's cones")
    reusable = {}
    for net in sorted(old.names):
        for name in old.preferred_names(net):
            if name in database_nets:
                reusable.setdefault(old_signatures.of(net), name)
                break

    # Compare the endpoints by structure
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    for key in [key for key in new_endpoints if key[0] == "PORT"
                and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted)]:
        del new_endpoints[key]
    new_only = sorted({cell for cell, pin in new_endpoints if cell != "PORT" and cell not in old.cells})
    spares = set()
    if arguments.spares:
        with open(arguments.spares) as handle:
            spares = {db_escape(line.split()[0]) for line in handle if line.strip()}
    old_only = sorted({cell for cell, pin in old_endpoints
                       if cell != "PORT" and cell not in new.cells and cell not in spares})
    suspects = []
    for key, net in sorted(new_endpoints.items()):
        cell, pin = key
        if key in old_endpoints and new_signatures.of(net) != old_signatures.of(old_endpoints[key]):
            suspects.append(key)
    print(f"functional_patch: {len(suspects)} endpoint pins differ in structure, "
          f"{len(new_only)} registers only in the changed netlist, {len(old_only)} only in the release")

    # Pair the registers that synthesis merged under other names
    # Equal registers are merged into one, whose name can differ between two
    # runs. A new register takes the place of a release register of the same
    # unit and master whose every input is proven equal.
    candidates = []
    for new_cell in new_only:
        for old_cell in old_only:
            if new_cell.split("/")[0] != old_cell.split("/")[0]:
                continue
            if register_kind(new.cells[new_cell][0]) != register_kind(old.cells[old_cell][0]):
                continue
            for pin, direction in new.cells[new_cell][2].items():
                if direction == "input" and pin not in CLOCK_PINS:
                    candidates.append((("PAIR", new_cell, old_cell, pin), old.cells[old_cell][1][pin],
                                       new.cells[new_cell][1][pin]))
    unproven, count = prove_outputs(old, new, {"outputs": candidates}, arguments.liberty, arguments.work)
    failed_pairs = {(key[1], key[2]) for index, (key, old_net, new_net) in enumerate(candidates) if index in unproven}
    register_map = {}
    for new_cell in new_only:
        for old_cell in old_only:
            if old_cell in register_map.values():
                continue
            pins = [key for key, old_net, new_net in candidates if key[1] == new_cell and key[2] == old_cell]
            if pins and (new_cell, old_cell) not in failed_pairs:
                register_map[new_cell] = old_cell
                break

    # Prove the cones that differ in structure
    # Each register's output is cut into an input of both copies, and a
    # paired register takes its release name.
    outputs = [(key, old_endpoints[key], new_endpoints[key]) for key in suspects]
    unproven, count = prove_outputs(old, new, {"outputs": outputs, "register_map": register_map},
                                    arguments.liberty, arguments.work)
    print(f"functional_patch: {count} cones compared by proof, {len(unproven)} not equal")
    changed = []
    clock_changes = []
    for index, (key, old_net, new_net) in enumerate(outputs):
        if index not in unproven:
            continue
        if key[1] in CLOCK_PINS:
            clock_changes.append(key)
        else:
            changed.append(key)
    new_registers = [cell for cell in new_only if cell not in register_map]
    removed_registers = [cell for cell in old_only if cell not in register_map.values()]
    for new_cell, old_cell in sorted(register_map.items()):
        print(f"functional_patch:   {new_cell} is the release's {old_cell}")
    print(f"functional_patch: {len(new_registers)} new registers, {len(removed_registers)} removed, "
          f"{len(changed)} endpoint pins with a changed function, {len(clock_changes)} with a changed clock")
    if clock_changes:
        sys.exit("functional_patch: the clock of a kept register changed: " + ", ".join(map(str, clock_changes[:5])))
    if any(key[0] not in old.cells for key in changed if key[0] != "PORT"):
        sys.exit("functional_patch: a changed endpoint of a register that the release lacks")

    # Feed the release's cones from the changed netlist's new nets
    # A changed input cone can be the release's own cone with some register
    # outputs replaced by new nets, as when a unit inserts logic between a
    # register and the logic that reads it. A new named net of a unit is
    # paired with the unit's register of the same bit index in its fan-in,
    # and each changed input of the unit is proven equal to the release's
    # cone with those outputs replaced. Such an input keeps the release's
    # cone, and the register's loads move onto the new net in the database.
    transfers = {}
    old_names = {name for net in old.names for name in old.preferred_names(net)}
    units = sorted({cell.split("/")[0] for cell, pin in changed if cell != "PORT" and "/" in cell})
    for unit in units:
        groups = {}
        for net, entries in new.names.items():
            for depth, name in entries:
                if not name.startswith(unit + "/") or name in old_names or "\\[" not in name:
                    continue
                base, index = name.rsplit("\\[", 1)
                index = index.rstrip("]\\")
                matches = [cell for cell in cone_registers(new, net)
                           if cell.startswith(unit + "/") and cell in old.cells and f"\\[{index}\\]" in cell]
                if len(matches) == 1 and new.drivers.get(net) and new.drivers[net][0] != "PORT":
                    groups.setdefault(base, {})[net] = matches[0]
                break
        targets = [key for key in changed if key[0].startswith(unit + "/")]
        pairs_of_unit = {}
        proven = set()
        count = 0
        for base, candidates in sorted(groups.items()):
            if len(set(candidates.values())) != len(candidates):
                continue
            rename = {f"{cell}/Q": f"substitute/{new.preferred_names(net)[0]}" for net, cell in candidates.items()}
            substitutes = {f"substitute/{new.preferred_names(net)[0]}": net for net in candidates}
            outputs = [(key, old_endpoints[key], new_endpoints[key]) for key in targets]
            unproven, count = prove_outputs(old, new, {"outputs": outputs, "register_map": register_map,
                                                       "gold_rename": rename, "substitutes": substitutes},
                                            arguments.liberty, arguments.work)
            proven = {key for index, (key, old_net, new_net) in enumerate(outputs) if index not in unproven}
            if proven:
                pairs_of_unit = candidates
                print(f"functional_patch: {unit}: the new nets {base.split('/')[-1]} replace "
                      f"{len(candidates)} register outputs in {len(proven)} of {count} changed inputs")
                break
        if not pairs_of_unit:
            continue

        # Keep the release's cones only where every load of the paired registers leads to a proven input
        reached = set()
        for net, cell in pairs_of_unit.items():
            reached |= endpoints_reached(old, old.cells[cell][1]["Q"])
        reached = {key for key in reached if key[1] not in ("SCD", "SCE")}
        if proven and reached <= proven:
            for net, cell in pairs_of_unit.items():
                transfers[cell] = net
            changed = [key for key in changed if key not in proven]
            print(f"functional_patch: {unit}: {len(proven)} of {count} changed inputs keep the release's cone, "
                  f"fed from {len(pairs_of_unit)} new nets")
        else:
            print(f"functional_patch: {unit}: no substitution, {len(proven)} of {count} proven, "
                  f"{len(reached - proven)} other inputs reached")
            for key in sorted(set(targets) - proven):
                print(f"functional_patch:   not proven {key[0]} {key[1]}")
            for key in sorted(reached - proven):
                print(f"functional_patch:   reached {key[0]} {key[1]}")

    # Reuse the named nets of the changed cones that are proven equal
    # Synthesis maps a unit again when another unit changes, so a net can
    # keep its function and name under another structure.
    old_by_name = {}
    for net in old.names:
        for name in old.preferred_names(net):
            old_by_name.setdefault(name, net)
    roots = [new_endpoints[key] for key in changed]
    for cell in new_registers:
        cell_type, pins, directions = new.cells[cell]
        roots += [net for pin, net in pins.items() if directions[pin] == "input" and pin not in CLOCK_PINS]
    named = []
    for cell in sorted(cone_cells(new, roots)):
        cell_type, pins, directions = new.cells[cell]
        for pin, net in pins.items():
            if directions[pin] != "output" or isinstance(net, str):
                continue
            for name in new.preferred_names(net):
                if name in database_nets and name in old_by_name:
                    if new_signatures.of(net) != old_signatures.of(old_by_name[name]):
                        named.append((name, old_by_name[name], net))
                    break
    proven_names = {}
    if named:
        unproven, count = prove_outputs(old, new, {"outputs": named, "register_map": register_map},
                                        arguments.liberty, arguments.work)
        proven_names = {net: name for index, (name, old_net, net) in enumerate(named) if index not in unproven}
        print(f"functional_patch: {len(proven_names)} of {count} named nets in the changed cones proven equal")

    # Copy the changed cones, reusing every net whose cone the database already has
    cells = {}
    nets = {}
    ties = set()

    def tie_of(net):
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            return None
        cell_type = new.cells[driver[0]][0]
        return TIE_CELLS.get(cell_type, TIE_CELLS.get(cell_type.rsplit("_", 1)[0]))

    # Give each tied pin a tie cell of its own, as the flow does, rather than
    # a release tie net that another unit's pins share
    def resolve(net):
        if isinstance(net, str):
            ties.add(net[-1])
            return {"tie": net[-1]}
        tie = tie_of(net)
        if tie is not None:
            ties.add(tie[1])
            return {"tie": tie[1]}
        if net in proven_names:
            return {"net": proven_names[net]}
        signature = new_signatures.of(net)
        if signature in reusable:
            return {"net": reusable[signature]}
        if net in nets:
            return nets[net]
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"functional_patch: no driver for {new.preferred_names(net)[:1]}")
        if driver[0] == "PORT":
            return {"port": driver[1]}
        cell, pin = driver
        cell_type, pins, directions = new.cells[cell]
        if sequential(cell_type):
            if cell in new_registers:
                nets[net] = {"new": f"{cell}/{pin}"}
            else:
                nets[net] = {"pin": register_map.get(cell, cell), "terminal": pin}
            return nets[net]
        nets[net] = {"new": f"{cell}/{pin}"}
        if cell not in cells:
            cells[cell] = {"master": cell_type, "pins": {}}
            for input_pin in sorted(pins):
                if directions[input_pin] == "input":
                    cells[cell]["pins"][input_pin] = resolve(pins[input_pin])
                else:
                    cells[cell]["pins"][input_pin] = {"new": f"{cell}/{input_pin}"}
        return nets[net]

    registers = []
    for cell in new_registers:
        cell_type, pins, directions = new.cells[cell]
        entry = {"name": cell, "master": cell_type, "pins": {}}
        for pin, net in sorted(pins.items()):
            if directions[pin] == "input":
                entry["pins"][pin] = resolve(net) if pin not in CLOCK_PINS else {
                    "clock": new.preferred_names(net)[0], "source": clock_source(new, net)}
            else:
                nets[net] = {"new": f"{cell}/{pin}"}
                entry["pins"][pin] = nets[net]
        registers.append(entry)
    transfer_list = []
    for cell, net in sorted(transfers.items()):
        transfer_list.append({"cell": cell, "terminal": "Q", "to": resolve(net)})
    reconnect = []
    for cell, pin in changed:
        reconnect.append({"cell": register_map.get(cell, cell), "pin": pin, "to": resolve(new_endpoints[(cell, pin)])})

    # Give the copied cells database names of their own
    patch = {
        "new_registers": registers,
        "removed_registers": removed_registers,
        "cells": [{"name": name, **entry} for name, entry in sorted(cells.items())],
        "reconnect": reconnect,
        "transfers": transfer_list,
        "ties": sorted(ties),
    }
    with open(arguments.output, "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"functional_patch: {len(cells)} cells copied from the changed netlist, {len(reconnect)} pins reconnected")
    for entry in reconnect:
        print(f"functional_patch:   changed {entry['cell']} {entry['pin']}")


def clock_source(netlist, net):
    """The clock gate or port that a clock net comes from"""
    for depth in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PORT":
            return "PORT:" + driver[1]
        cell, pin = driver
        cell_type, pins, directions = netlist.cells[cell]
        if "lgcp" in cell_type:
            return "GATE:" + cell
        if "A" in pins:
            net = pins["A"]
            continue
        return "CELL:" + cell
    return None


if __name__ == "__main__":
    main()
