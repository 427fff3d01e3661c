#!/usr/bin/env python3
"""Fan-in cones of the changed registers, from the patched netlist, as a list of edits for the ECO.

usage: functional_eco_cones.py PATCHED_NETLIST RELEASE_NETLIST REGISTERS_FILE OUTPUT

REGISTERS_FILE names the changed registers of release 1.1 as the netlists name them, one per line (# starts
a comment). A line of two names gives a release register and the patched register that replaces it: the new
one takes the old one's place, clock and output nets.
Registers that the release netlist lacks are new and are always taken. Every cone is traced back to
registers, input ports and tie cells. Net and gate names of the two netlists differ, so a cone input is
named by the register pin or port that drives it, which keeps its name in the routed database.
"""

import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
KEYWORDS = ("module", "input", "output", "wire", "assign", "endmodule")


def read_netlist(path):
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("assign"):
                sys.exit(f"cones: {path} has an assign statement, which this reader does not take: {line.strip()}")
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith(KEYWORDS):
                current = {"cell": match.group(1), "pins": {}}
                instances[match.group(2).lstrip("\\")] = current
                continue
            if current is None:
                continue
            match = CONNECTION.match(line)
            if match:
                net = match.group(2).strip()
                if not net:
                    continue
                if "'" in net:
                    sys.exit(f"cones: constant {net} on a pin, which this reader does not take")
                current["pins"][match.group(1)] = net.replace("\\", "").replace(" ", "")
            elif line.strip().startswith(");"):
                current = None
    if not instances:
        sys.exit(f"cones: no cells read from {path}")
    return instances


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("rd_out")


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_boundary(cell):
    return is_register(cell) or cell.startswith(("ICG", "fakeram"))


def database_name(name):
    # The routed database keeps a bus bit's brackets escaped.
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_path, release_path, registers_path, output_path = sys.argv[1:]
    patched = read_netlist(patched_path)
    release = read_netlist(release_path)

    drivers = {}
    for name, instance in patched.items():
        for pin, net in instance["pins"].items():
            if is_output(pin):
                drivers[net] = (name, pin)

    # Changed registers: new ones, and release registers named in the list
    changed = set()
    replaced = {}
    with open(registers_path) as registers:
        for line in registers:
            words = line.split("#")[0].split()
            if len(words) == 1:
                changed.add(words[0])
            elif len(words) == 2:
                replaced[words[1]] = words[0]
            elif words:
                sys.exit(f"cones: {registers_path} line not understood: {line.strip()}")
    for new, old in sorted(replaced.items()):
        if old not in release or old in patched or new not in patched or new in release:
            sys.exit(f"cones: {old} -> {new} is not a release register replaced by a patched one")
        if not is_register(patched[new]["cell"]):
            sys.exit(f"cones: {new} is no register")
    targets = []
    new_registers = []
    for name, instance in sorted(patched.items()):
        if not is_register(instance["cell"]):
            continue
        if name not in release:
            new_registers.append(name)
            targets.append(name)
        elif name in changed:
            targets.append(name)
    for name in sorted(changed):
        if name not in release or name not in patched:
            sys.exit(f"cones: {name} is not a register of both netlists")

    # A replacing register drives the nets of the register that it replaces
    references = {}
    for new, old in replaced.items():
        for pin, net in patched[new]["pins"].items():
            if is_output(pin):
                if pin not in release[old]["pins"]:
                    sys.exit(f"cones: {old} has no pin {pin} for {new}")
                references[net] = f"pin {database_name(old)} {pin}"

    # Trace every cone back to registers, ports and ties
    gates = []
    pending = [patched[target]["pins"]["D"] for target in targets]
    while pending:
        net = pending.pop()
        if net in references:
            continue
        driver = drivers.get(net)
        if driver is None:
            references[net] = f"port {net}"
            continue
        name, pin = driver
        cell = patched[name]["cell"]
        if is_boundary(cell):
            if name in release:
                references[net] = f"pin {database_name(name)} {pin}"
            else:
                references[net] = f"net eco_{net}"
            continue
        if cell.startswith("BUF"):
            # Synthesis buffers high-fanout nets. A buffer only passes its input on, so the cone takes the
            # net before it, and the buffer tree stays out of the copy.
            source = patched[name]["pins"]["A"]
            if source not in references:
                pending.extend([net, source])
                continue
            references[net] = references[source]
            continue
        references[net] = f"net eco_{net}"
        gates.append(name)
        for input_pin, input_net in patched[name]["pins"].items():
            if not is_output(input_pin):
                pending.append(input_net)

    # New registers' outputs may feed only the new cones
    for name in new_registers:
        for pin, net in patched[name]["pins"].items():
            if is_output(pin):
                references.setdefault(net, f"net eco_{net}")

    with open(output_path, "w") as output:
        output.write(f"# Cone edits for the functional ECO, written by flow/functional_eco_cones.py from {patched_path}\n")
        output.write(f"# {len(targets)} registers ({len(new_registers)} new, {len(replaced)} of them replacing), "
                     f"{len(gates)} gates\n")
        for name in sorted(gates):
            instance = patched[name]
            output.write(f"gate eco_{name} {instance['cell']}\n")
            for pin, net in sorted(instance["pins"].items()):
                output.write(f"connect eco_{name} {pin} {references[net]}\n")
        for name in new_registers:
            instance = patched[name]
            if name in replaced:
                output.write(f"replace {database_name(replaced[name])} {database_name(name)} {instance['cell']}\n")
            else:
                clock_net = instance["pins"]["CLK"]
                clock_driver = drivers.get(clock_net)
                clock = "port clk" if clock_driver is None else f"gate {database_name(clock_driver[0])}"
                output.write(f"register {database_name(name)} {instance['cell']} {clock}\n")
            for pin, net in sorted(instance["pins"].items()):
                if pin != "CLK":
                    output.write(f"connect {database_name(name)} {pin} {references[net]}\n")
        for name in targets:
            if name in release:
                output.write(f"reconnect {database_name(name)} D {references[patched[name]['pins']['D']]}\n")
    print(f"cones: {len(targets)} registers ({len(new_registers)} new, {len(replaced)} of them replacing), "
          f"{len(gates)} gates -> {output_path}")


if __name__ == "__main__":
    main()
