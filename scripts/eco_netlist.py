#!/usr/bin/env python3
"""Write the netlist edit of an all-layer ECO from the synthesis of the patched RTL.

Every register and output whose logic the change reaches takes its whole
fan-in cone from the new synthesis, down to registers and input ports. The
routed cones of the same endpoints are removed where nothing else loads them.
Registers keep their cells, under new names where the patched RTL renames
them, and registers that the patch adds are created as scan flops.
"""
import argparse
import collections
import re
import sys

CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def odb_name(token):
    """A netlist name as the database holds it: escaped names keep their
    brackets behind a backslash, bus bits keep them bare."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "ASYNC_DFF", "DHL", "DLL"))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs, self.outputs = set(), set()
        for direction, msb, lsb, name in PORT.findall(text):
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        body = text[text.index(");") + 2:]
        self.cells = {}
        for master, name, pins in CELL.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            self.cells[odb_name(name)] = (master, {pin: odb_name(net) for pin, net in PIN.findall(pins)})
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1].get(pin)

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if is_register(master)}

    def comb_driver(self, net, stops=()):
        if net not in self.driver:
            return None
        name = self.driver[net][0]
        if is_register(self.master(name)) or name in stops:
            return None
        return name

    def cone(self, nets, stops=(), stop_nets=()):
        """Gates in the fan-in of the nets, down to registers, ports and stops."""
        found, todo = set(), list(nets)
        while todo:
            net = todo.pop()
            if net in stop_nets:
                continue
            name = self.comb_driver(net, stops)
            if name is None or name in found:
                continue
            found.add(name)
            todo.extend(net for pin, net in self.cells[name][1].items() if pin not in OUTPUT_PINS)
        return found

    def reach(self, nets, stops=()):
        """Register D pins and output ports in the fan-out of the nets."""
        registers, outputs, seen, todo = set(), set(), set(), list(nets)
        while todo:
            net = todo.pop()
            if net in self.outputs:
                outputs.add(net)
            for name, pin in self.loads.get(net, []):
                if name in stops:
                    continue
                if is_register(self.master(name)):
                    if pin == "D":
                        registers.add(name)
                    continue
                if name in seen:
                    continue
                seen.add(name)
                todo.extend(net for pin, net in self.cells[name][1].items() if pin in OUTPUT_PINS)
        return registers, outputs


def port_buffers(layout):
    """Input ports seen through their input buffer, output ports through their output buffer."""
    inputs, outputs = {}, {}
    for port in layout.inputs:
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and re.match(r"(BUF|HB)", layout.master(loads[0][0])):
            inputs[port] = loads[0][0]
    for port in layout.outputs:
        if port in layout.driver:
            name = layout.driver[port][0]
            if re.match(r"output\d+$", name):
                outputs[port] = name
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed start")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="regular expression on a routed register's name and its new name")
    parser.add_argument("--changed", action="append", default=[],
                        help="regular expression for a register or input port whose loads change")
    parser.add_argument("--endpoint", action="append", default=[],
                        help="regular expression for a further register whose logic changes")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True, help="edit script")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    synth, layout = Netlist(args.synth), Netlist(args.layout)
    input_buffers, output_buffers = port_buffers(layout)
    boundary = set(input_buffers.values()) | set(output_buffers.values())

    # REGISTERS
    renames = {}
    for name in layout.registers():
        new = name
        for pattern, replacement in args.rename:
            new = re.sub(pattern, replacement, new)
        if new != name:
            renames[name] = new
    new_name = lambda name: renames.get(name, name)
    old_name = {new_name(name): name for name in layout.registers()}
    synth_registers = synth.registers()
    created = sorted(name for name in synth_registers if name not in old_name)
    if any(is_register(synth.master(name)) and synth.master(name).startswith("ICG") for name in created):
        sys.exit("the patch adds a clock gate, which this edit does not place")
    missing = sorted(name for name in renames.values() if name not in synth_registers)
    if missing:
        sys.exit(f"renamed registers that the synthesis lacks: {' '.join(missing[:5])}")
    changed = lambda name: any(re.search(pattern, name) for pattern in args.changed)

    # ENDPOINTS
    # Everything that the changed registers or inputs reach, in the routed and
    # in the new netlist, and the registers that the change adds or renames.
    sources_new = [synth.pin_net(name, "QN") for name in synth_registers if changed(name)]
    sources_new += [port for port in synth.inputs if changed(port)]
    sources_old = [layout.pin_net(name, "QN") for name in layout.registers() if changed(new_name(name))]
    sources_old += [layout.pin_net(input_buffers[port], "Y") if port in input_buffers else port
                    for port in layout.inputs if changed(port)]
    registers_new, outputs_new = synth.reach([net for net in sources_new if net])
    registers_old, outputs_old = layout.reach([net for net in sources_old if net], stops=boundary)
    endpoints = registers_new | {new_name(name) for name in registers_old}
    endpoints |= {name for name in synth_registers if changed(name)}
    endpoints |= {name for name in synth_registers if any(re.search(p, name) for p in args.endpoint)}
    endpoints = {name for name in endpoints if not synth.master(name).startswith("ICG")}
    outputs = outputs_new | {port for port in outputs_old}
    gone = sorted(name for name in endpoints if name not in synth_registers)
    if gone:
        sys.exit(f"endpoints without a register in the synthesis: {' '.join(gone[:5])}")

    # NEW CONES
    # A named net that the synthesis kept and the layout holds under the same
    # name (test_mode) ends a cone, so that the constraints that name it still
    # reach every load.
    named = {net for net in synth.driver if not re.match(r"_\d+_$", net) and net in layout.driver
             and net not in synth.outputs and not is_register(synth.master(synth.driver[net][0]))}
    roots_new = [synth.pin_net(name, "D") for name in endpoints] + sorted(outputs)
    cells_new = synth.cone(roots_new, stop_nets=named)

    # ROUTED CONES
    # Gates of the old cones that load nothing outside them go; a gate that
    # also feeds other logic stays.
    def old_root(endpoint):
        if endpoint in outputs:
            return layout.pin_net(output_buffers[endpoint], "A") if endpoint in output_buffers else endpoint
        return layout.pin_net(old_name[endpoint], "D") if endpoint in old_name else None
    roots_old = [net for net in (old_root(name) for name in sorted(endpoints | outputs)) if net]
    cone_old = layout.cone(roots_old, stops=boundary)
    endpoint_pins = {(old_name[name], "D") for name in endpoints if name in old_name}
    endpoint_pins |= {(output_buffers[port], "A") for port in outputs if port in output_buffers}
    kept = set()
    changed_kept = True
    while changed_kept:
        changed_kept = False
        for name in cone_old - kept:
            for pin, net in layout.cells[name][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for load in layout.loads.get(net, []):
                    if load[0] in cone_old and load[0] not in kept:
                        continue
                    if load in endpoint_pins:
                        continue
                    kept.add(name)
                    changed_kept = True
                    break
                if net in layout.outputs and net not in outputs:
                    kept.add(name)
                    changed_kept = True
                if name in kept:
                    break
    removed = sorted(cone_old - kept)

    # NET MAP
    # An output takes a new net into its output buffer, since the old net may
    # still carry a scan link.
    def map_net(net):
        if net in synth.outputs:
            return args.prefix + re.sub(r"\W", "_", net)
        if net in named:
            return net
        if net in synth.inputs:
            return layout.pin_net(input_buffers[net], "Y") if net in input_buffers else net
        if net not in synth.driver:
            sys.exit(f"net {net} of the synthesis has no driver")
        name, pin = synth.driver[net]
        if name in cells_new or name in created:
            return args.prefix + net.lstrip("\\")
        if name in old_name:
            routed = layout.pin_net(old_name[name], pin)
            if routed is None:
                sys.exit(f"{old_name[name]} has no net on {pin}")
            return routed
        sys.exit(f"net {net} is driven by {name}, outside the cones and not a register of the layout")

    # EDIT SCRIPT
    lines = []
    for old, new in sorted(renames.items()):
        lines.append(f"eco_rename {{{old}}} {{{new}}}")
    for name in created:
        master = re.sub(r"^DFFHQN", "SDFH", synth.master(name))
        pins = " ".join(f"{pin} {{{map_net(net)}}}" for pin, net in sorted(synth.cells[name][1].items())
                        if pin in ("D", "QN"))
        lines.append(f"eco_flop {{{name}}} {master} {{{pins}}}")
    for name in sorted(cells_new):
        master, pins = synth.cells[name]
        connections = " ".join(f"{pin} {{{map_net(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {{{args.prefix}{name.lstrip(chr(92))}}} {master} {{{connections}}}")
    for name in sorted(endpoints):
        if name in old_name:
            lines.append(f"eco_hook {{{name}}} D {{{map_net(synth.pin_net(name, 'D'))}}}")
    for port in sorted(outputs):
        if port not in output_buffers:
            sys.exit(f"output {port} has no output buffer in the layout")
        lines.append(f"eco_hook {{{output_buffers[port]}}} A {{{map_net(port)}}}")
    for name in removed:
        lines.append(f"eco_remove {{{name}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    groups = collections.Counter(re.sub(r"\\\[\d+\\\]|\[\d+\]", "[]", name).split("$")[0] for name in endpoints)
    summary = [
        f"renamed registers: {len(renames)}",
        f"added registers: {len(created)}",
        f"endpoints: {len(endpoints)} registers and {len(outputs)} outputs",
        *(f"  {count:4d} {group}" for group, count in sorted(groups.items())),
        f"gates from the synthesis: {len(cells_new)} "
        f"({', '.join(f'{count} {master}' for master, count in collections.Counter(synth.master(name).split('_ASAP7')[0] for name in cells_new).most_common(8))}, ...)",
        f"routed cone gates: {len(cone_old)}, removed {len(removed)}, kept {len(kept)} for other loads",
        f"named nets that end the cones: {' '.join(sorted(named & set(n for c in cells_new for n in synth.cells[c][1].values())))}",
    ]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
