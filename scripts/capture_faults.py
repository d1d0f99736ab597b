#!/usr/bin/env python3
"""Clock gates of a stitched netlist, the chain position of every flop and the capture faults.

The testbench gives one capture pulse per load, so a fault on a clock gate's enable can only
change what the flops clocked behind that gate capture. Faults on gates whose flop sets are
disjoint are therefore injected together in one capture, and each difference in the unload is
put down to the gate behind which its flop sits. The testbench fails on a difference at a flop
that no faulted gate of the capture clocks. Faults given with --alone also run one at a time
on the same patterns, and the testbench fails where the two verdicts disagree.

Random loads seldom make the crossing controller update a written flag, so each flag-group
gate given with --directed also gets a load of its own, in which the controller's flops are
set to update a flag behind that gate with a new value. That pattern runs fault-free and with
the gate's enable stuck at 0 alone.
"""

import argparse
import fnmatch
import re
import sys

import netlist
import scan_chains

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
SRAM_OUTPUT = "A_DOUT"
CHAIN_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
DATA_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")
CLOCK_CELLS = ("sg13g2_buf_", "sg13g2_inv_")

# flag-update patterns of the crossing controller
FLAG_GATE = re.compile(r".*\bg_flag_group\[(\d+)\]\..*")
FLAG_FLOP = re.compile(r"u_xing_ctrl\.written\[(\d+)\]")
COUNTER_FLOP = re.compile(r"u_xing_ctrl\.cc_copy\[\d+\]\[(\d+)\]")
COPIES = 3
REGISTER_COPIES = "u_reg_file.copy["
# Phase 2 of a framed crossing with no first input (so no re-alignment), the whole crossing
# before it and the core out of reset, so that the capture writes flag cc - 1
UPDATE_STATE = (
    (r"u_xing_ctrl\.cl_phase_copy\[\d+\]\[1\]", 1, 3),
    (r"u_xing_ctrl\.cl_phase_copy\[\d+\]\[0\]", 0, 3),
    (r"u_xing_ctrl\.cl_framed_copy\[\d+\]", 1, 3),
    (r"u_xing_ctrl\.cl_first_history\[2\]", 0, 1),
    (r"u_in_stage\.cl_first_q", 0, 1),
    (r"u_xing_ctrl\.prior_whole", 1, 1),
    (r"u_core_reset\.g_copy\[\d+\]\.u_sync/q", 1, 3),
)


def bus_nets(connection):
    """Nets of a pin connection, most significant first."""
    if connection.startswith("{") and connection.endswith("}"):
        return connection[1:-1].split(",")
    return [connection]


def drivers(module, macros):
    driven = module.drivers(scan_chains.output_pins(module, macros))
    for name, (cell, pins) in module.instances.items():
        if SRAM_OUTPUT in pins and cell not in macros:
            nets = bus_nets(pins[SRAM_OUTPUT])
            for bit, net in enumerate(reversed(nets)):
                driven[net] = (name, f"{SRAM_OUTPUT}[{bit}]")
    return driven


def trace(module, driven, net, through, inversions=None):
    """Driver of a net behind buffers of the given kinds: (instance, pin), or (None, net) at a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        net = module.aliases.get(net, net)
        if net not in driven:
            return None, net
        name, pin = driven[net]
        cell, pins = module.instances[name]
        if cell.startswith(through) and "A" in pins and pin in ("X", "Y"):
            if inversions is not None and pin == "Y":
                inversions.append(name)
            net = pins["A"]
        else:
            return name, pin
    return None, net


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def chain_order(module, driven, chain, chains, macro_orders):
    """Flops of one chain, the one at scan_out first."""
    scan_out = "scan_out" if chains == 1 else f"scan_out[{chain}]"
    scan_in = "scan_in" if chains == 1 else f"scan_in[{chain}]"
    order, own, inversions = [], 0, []
    net = scan_out
    while True:
        name, pin = trace(module, driven, net, CHAIN_CELLS, inversions)
        if name is None:
            if pin != scan_in:
                sys.exit(f"capture_faults: chain {chain} starts at {pin}, not at {scan_in}")
            if len(inversions) % 2:
                sys.exit(f"capture_faults: chain {chain} inverts, through {len(inversions)} inverters")
            return order, own
        cell, pins = module.instances[name]
        if "SCD" in pins and pin == "Q":
            order.append(plain(name))
            own += 1
            net = pins["SCD"]
        elif cell in macro_orders and pin == "scan_out":
            order += [f"{plain(name)}.{flop}" for flop in macro_orders[cell]]
            net = pins["scan_in"]
        else:
            sys.exit(f"capture_faults: chain {chain} passes through {plain(name)} ({cell} pin {pin})")
        if len(order) > 10 ** 6:
            sys.exit(f"capture_faults: chain {chain} does not end")


def clock_gate_of(module, driven, net, gates):
    """Clock gate that drives a clock pin through the clock tree, or None."""
    name, pin = trace(module, driven, net, CLOCK_CELLS)
    return name if name in gates and pin == "GCLK" else None


def enable_cone(module, driven, net):
    """Flops, SRAM outputs and input ports that a gate's enable depends on, back to the flops."""
    flops, ports, seen = set(), set(), set()
    nets = [net]
    while nets:
        net = nets.pop()
        net = module.aliases.get(net, net)
        if net in seen:
            continue
        seen.add(net)
        if net not in driven:
            if not net.startswith(("1'b", "1'h")):
                ports.add(net)
            continue
        name, pin = driven[net]
        cell, pins = module.instances[name]
        if "SCD" in pins or pin.startswith(SRAM_OUTPUT) or not cell.startswith("sg13g2_"):
            flops.add(name)
        elif pin not in ("L_HI", "L_LO"):
            nets += [other for input_pin, other in pins.items() if input_pin not in scan_chains.CELL_OUTPUTS]
    return flops, sorted(ports)


def unit_of(flop):
    """Block of a flop for the counts of unknown bits: its first two levels."""
    parts = flop.replace("$", ".").split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def register_name(flop):
    """A flop's name without the cell suffix that synthesis appends."""
    return flop.split("$", 1)[0]


def matching(names, pattern, count):
    found = [flop for name, flop in names if re.fullmatch(pattern, name)]
    if len(found) != count:
        sys.exit(f"capture_faults: {len(found)} flops match {pattern}, not {count}")
    return found


def flag_updates(module, driven, gates, targets, cones, flops_behind, position, offset):
    """One load per target gate that updates a flag behind the gate aimed at.

    The aimed gate is the target itself, or the one offset groups on. Each load is a dict of
    flop name to value, and the flops it leaves out stay random.
    """
    if not targets:
        return []
    names = [(register_name(flop), flop) for flop in position]
    state = {}
    for pattern, value, count in UPDATE_STATE:
        state.update((flop, value) for flop in matching(names, pattern, count))
    counter = {}
    for name, flop in names:
        match = COUNTER_FLOP.fullmatch(name)
        if match:
            counter[flop] = int(match.group(1))
    width = max(counter.values(), default=-1) + 1
    if not width or len(counter) != COPIES * width:
        sys.exit(f"capture_faults: {len(counter)} crossing counter flops, not {COPIES} copies of a count")
    instance = {plain(name): name for name in module.instances}

    # The register file keeps its fields in three packed copies, so bist_run and run are
    # found by the cones they feed, not by a bit index.
    loads = []
    for number, target in enumerate(targets):
        aimed = targets[(number + offset) % len(targets)]
        flags = sorted((int(FLAG_FLOP.fullmatch(register_name(flop)).group(1)), flop)
                       for flop in flops_behind[aimed] if FLAG_FLOP.fullmatch(register_name(flop)))
        if not flags:
            sys.exit(f"capture_faults: no written flag behind {plain(gates[aimed])}")
        address, flag = flags[number % len(flags)]
        load = dict(state)
        load.update((flop, ((address + 1) >> bit) & 1) for flop, bit in counter.items())
        load[flag] = 0

        enable = {plain(flop) for flop in cones[target][0]}
        data, _ = enable_cone(module, driven, module.instances[instance[flag]][1]["D"])
        data = {plain(flop) for flop in data}
        self_test = sorted(flop for flop in enable if flop.startswith(REGISTER_COPIES))
        run = sorted(flop for flop in data - enable if flop.startswith(REGISTER_COPIES))
        if len(self_test) != COPIES or len(run) != COPIES:
            sys.exit(f"capture_faults: {len(self_test)} register flops in the enable of {plain(gates[target])}"
                     f" and {len(run)} more at the flag {flag}, not {COPIES} of each")
        load.update((flop, 0) for flop in self_test)
        load.update((flop, 1) for flop in run)

        left = sorted((enable | data) - set(load))
        if left:
            sys.exit(f"capture_faults: the pattern for {plain(gates[target])} leaves {len(left)} flops"
                     f" of its cones random, such as {left[0]}")
        loads.append((target, address, load))
    return loads


def groups_of(faults, flops_behind, alone):
    """Faults in captures of disjoint flop sets, then the faults run alone."""
    groups = []
    for fault in faults:
        gate = fault // 2
        for group in groups:
            if all(other // 2 != gate and not (flops_behind[gate] & flops_behind[other // 2]) for other in group):
                group.append(fault)
                break
        else:
            groups.append([fault])
    return [(group, 0) for group in groups] + [([fault], 1) for fault in alone]


def sv_list(values):
    values = list(values) or [0]
    lines, line = [], []
    for value in values:
        line.append(str(value))
        if len(line) == 32:
            lines.append(", ".join(line))
            line = []
    if line:
        lines.append(", ".join(line))
    return "'{\n    " + ",\n    ".join(lines) + "}"


def sv_name(name):
    return f'"{name}"'


def sv_path(scope, name):
    """Hierarchical reference to an instance of the netlist, escaped where it has to be."""
    if all(char.isalnum() or char in "_$" for char in name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True, help="log of the flow's scan stitching")
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--mask", action="append", default=[], metavar="PATTERN",
                        help="flops whose capture is not compared, by name")
    parser.add_argument("--gates", action="append", default=[], metavar="PATTERN",
                        help="clock gates to fault, by name (all by default)")
    parser.add_argument("--scope", required=True, help="the netlist's instance as the testbench sees it")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--alone", default="", help="faults also run one at a time: all, none or a count")
    parser.add_argument("--alone-patterns", type=int, default=8, help="patterns of the faults run alone")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--map", help="text file of every chain position")
    parser.add_argument("--directed", action="append", default=[], metavar="PATTERN",
                        help="flag-group gates, by name, each with a pattern that updates one of its flags")
    parser.add_argument("--directed-offset", type=int, default=0,
                        help="aim each directed pattern this many groups on, for a failing run")
    args = parser.parse_args()

    # macros and their own chains
    macros, macro_orders = {}, {}
    for item in args.macro:
        name, path = item.split("=", 1)
        macro = netlist.read(path)[name]
        macros[name] = macro
        order, _ = chain_order(macro, drivers(macro, {}), 0, 1, {})
        macro_orders[name] = order
        print(f"macro {name}: chain of {len(order)} flops in {path}")

    module = netlist.read(args.netlist)[args.top]
    driven = drivers(module, macros)
    gates = sorted((name for name, (cell, _) in module.instances.items() if cell in GATE_CELLS), key=plain)
    gate_index = {name: index for index, name in enumerate(gates)}

    # chains against the flow's report
    shares = scan_chains.flow_report(args.report)
    orders = []
    for chain in range(args.chains):
        order, own = chain_order(module, driven, chain, args.chains, macro_orders)
        if own != shares.get(chain):
            sys.exit(f"capture_faults: chain {chain} has {own} own flops, the report {shares.get(chain)}")
        orders.append(order)
        print(f"chain {chain}: {len(order)} flops, {own} own")
    position = {flop: (chain, index) for chain, order in enumerate(orders) for index, flop in enumerate(order)}
    on_chain = set(scan_chains.scan_flops(module, macros))
    missing = [plain(name) for name in on_chain if plain(name) not in position]
    if missing:
        sys.exit(f"capture_faults: {len(missing)} scan flops on no chain, such as {missing[0]}")

    # flops behind each clock gate
    for gate in gates:
        if clock_gate_of(module, driven, module.instances[gate][1]["CLK"], gate_index):
            sys.exit(f"capture_faults: {plain(gate)} is clocked behind another clock gate")
    flops_behind = [set() for _ in gates]
    unobserved = [0] * len(gates)
    for name, (cell, pins) in module.instances.items():
        gate = clock_gate_of(module, driven, pins["CLK"], gate_index) if "SCD" in pins else None
        if gate is None:
            continue
        if plain(name) in position:
            flops_behind[gate_index[gate]].add(plain(name))
        else:
            unobserved[gate_index[gate]] += 1
    for name, (cell, pins) in module.instances.items():
        if cell in macros:
            for pin, net in pins.items():
                if clock_gate_of(module, driven, net, gate_index):
                    sys.exit(f"capture_faults: {plain(name)} pin {pin} is behind a clock gate")

    # flops masked by name, and those that capture SRAM read data
    masked = sorted(flop for flop in position if any(fnmatch.fnmatchcase(flop, pattern) for pattern in args.mask))
    fed = set()
    for name, (cell, pins) in module.instances.items():
        if "SCD" in pins and "D" in pins:
            source, pin = trace(module, driven, pins["D"], DATA_CELLS)
            if source is not None and pin.startswith(SRAM_OUTPUT):
                fed.add(plain(name))
    print(f"{args.top}: {len(masked)} flops masked by name, {len(fed)} flops capture SRAM read data")
    if fed - set(masked):
        sys.exit(f"capture_faults: {len(fed - set(masked))} flops capture SRAM read data unmasked, "
                 f"such as {sorted(fed - set(masked))[0]}")

    # the gates and what their enables depend on
    cones = []
    for index, gate in enumerate(gates):
        cell, pins = module.instances[gate]
        cones.append(enable_cone(module, driven, pins["GATE"]))
        seen = len(flops_behind[index] - set(masked))
        print(f"gate {index}: {plain(gate)} ({cell}), {len(flops_behind[index])} flops on chains,"
              f" {seen} compared" + (f", {unobserved[index]} on no chain" if unobserved[index] else "")
              + f", enable from {len(cones[-1][0])} flops" + (f" and {', '.join(cones[-1][1])}" if cones[-1][1] else ""))

    faults = [fault for fault in range(2 * len(gates))
              if not args.gates or any(fnmatch.fnmatchcase(plain(gates[fault // 2]), pattern) for pattern in args.gates)]
    if not faults:
        sys.exit("capture_faults: no clock gate to fault")
    if args.alone in ("", "none"):
        alone = []
    elif args.alone == "all":
        alone = faults
    else:
        count = int(args.alone)
        alone = faults[::max(1, len(faults) // count)][:count] if count else []
    groups = groups_of(faults, flops_behind, alone)
    print(f"{len(faults)} faults in {sum(1 for _, kind in groups if kind == 0)} captures of disjoint"
          f" flop sets, {len(alone)} faults also alone")

    # directed flag updates, each with its gate's stuck-at-0 fault alone
    targets = [index for index, gate in enumerate(gates)
               if any(fnmatch.fnmatchcase(plain(gate), pattern.replace("[", "[[]")) for pattern in args.directed)]
    if args.directed and not targets:
        sys.exit(f"capture_faults: no clock gate matches {' '.join(args.directed)}")
    for index in targets:
        if not FLAG_GATE.fullmatch(plain(gates[index])):
            sys.exit(f"capture_faults: {plain(gates[index])} is no flag-group gate")
        if 2 * index not in faults:
            sys.exit(f"capture_faults: {plain(gates[index])} stuck at 0 is not among the faults")
    targets.sort(key=lambda index: int(FLAG_GATE.fullmatch(plain(gates[index])).group(1)))
    updates = flag_updates(module, driven, gates, targets, cones, flops_behind, position, args.directed_offset)
    directed_groups = []
    for target, address, load in updates:
        directed_groups.append(len(groups))
        groups.append(([2 * target], 2))
        print(f"directed: {plain(gates[target])}, flag address {address}, {len(load)} flops set")

    # per-bit tables in the testbench's order
    lengths = [len(order) for order in orders]
    offsets = [sum(lengths[:chain]) for chain in range(len(orders))]
    flops = [flop for order in orders for flop in order]
    gate_of = {flop: index for index, behind in enumerate(flops_behind) for flop in behind}
    units = sorted({unit_of(flop) for flop in flops})
    unit_index = {unit: index for index, unit in enumerate(units)}
    mask_set = set(masked)
    if args.map:
        with open(args.map, "w") as text:
            for chain, order in enumerate(orders):
                for index, flop in enumerate(order):
                    gate = gate_of.get(flop)
                    text.write(f"{chain} {index} {flop} {plain(gates[gate]) if gate is not None else '-'}"
                               f"{' masked' if flop in mask_set else ''}\n")

    directed_bits = [[(offsets[position[flop][0]] + position[flop][1], value) for flop, value in sorted(load.items())]
                     for _, _, load in updates]
    directed_first = [0]
    for bits in directed_bits:
        directed_first.append(directed_first[-1] + len(bits))
    rows = max(1, len(updates))
    directed_first += [directed_first[-1]] * (rows + 1 - len(directed_first))

    members = [fault for group, _ in groups for fault in group]
    firsts = [0]
    for group, _ in groups:
        firsts.append(firsts[-1] + len(group))
    with open(args.include, "w") as out:
        out.write(f"// Capture faults of {args.top}, written by capture_faults.py\n")
        out.write(f"localparam int PATTERNS = {args.patterns};\n")
        out.write(f"localparam int ALONE_PATTERNS = {min(args.alone_patterns, args.patterns)};\n")
        out.write(f"localparam int CHAINS = {len(orders)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = {sv_list(lengths)};\n")
        out.write(f"localparam int OFFSET [CHAINS] = {sv_list(offsets)};\n")
        out.write(f"localparam int BITS = {len(flops)};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write(f"localparam string GATE_NAME [GATES] = {sv_list(sv_name(plain(gate)) for gate in gates)};\n")
        out.write(f"localparam int GATE_FLOPS [GATES] = "
                  f"{sv_list(len(behind - mask_set) for behind in flops_behind)};\n")
        out.write(f"localparam int ENABLE_FLOPS [GATES] = {sv_list(len(sources) for sources, _ in cones)};\n")
        out.write(f"localparam string ENABLE_PORTS [GATES] = "
                  f"{sv_list(sv_name(', '.join(ports)) for _, ports in cones)};\n")
        out.write(f"localparam int BIT_GATE [BITS] = {sv_list(gate_of.get(flop, -1) for flop in flops)};\n")
        out.write(f"localparam bit BIT_MASKED [BITS] = {sv_list(int(flop in mask_set) for flop in flops)};\n")
        out.write(f"localparam int UNITS = {len(units)};\n")
        out.write(f"localparam string UNIT_NAME [UNITS] = {sv_list(sv_name(unit) for unit in units)};\n")
        out.write(f"localparam int BIT_UNIT [BITS] = {sv_list(unit_index[unit_of(flop)] for flop in flops)};\n")
        out.write(f"localparam int LISTED = {len(faults)};\n")
        out.write(f"localparam int GROUPS = {len(groups)};\n")
        out.write(f"localparam int GROUP_FIRST [GROUPS + 1] = {sv_list(firsts)};\n")
        out.write(f"localparam int GROUP_FAULT [{len(members)}] = {sv_list(members)};\n")
        out.write(f"localparam int GROUP_KIND [GROUPS] = {sv_list(kind for _, kind in groups)};\n")
        out.write(f"localparam int DIRECTED = {len(updates)};\n")
        out.write(f"localparam int DIRECTED_ROWS = {rows};\n")
        out.write(f"localparam int DIRECTED_GATE [DIRECTED_ROWS] = {sv_list(target for target, _, _ in updates)};\n")
        out.write(f"localparam int DIRECTED_ADDRESS [DIRECTED_ROWS] = "
                  f"{sv_list(address for _, address, _ in updates)};\n")
        out.write(f"localparam int DIRECTED_GROUP [DIRECTED_ROWS] = {sv_list(directed_groups)};\n")
        out.write(f"localparam int DIRECTED_FIRST [DIRECTED_ROWS + 1] = {sv_list(directed_first)};\n")
        out.write(f"localparam int DIRECTED_BIT [{max(1, directed_first[-1])}] = "
                  f"{sv_list(bit for bits in directed_bits for bit, _ in bits)};\n")
        out.write(f"localparam bit DIRECTED_VALUE [{max(1, directed_first[-1])}] = "
                  f"{sv_list(value for bits in directed_bits for _, value in bits)};\n\n")

        # A force on the GATE pin holds the whole enable net in the simulator, so the enable's
        # other loads would see the fault too. The force goes on the model's own copy of the pin.
        out.write("task automatic force_gate(int gate, bit value);\n  case (gate)\n")
        for index, gate in enumerate(gates):
            path = sv_path(args.scope, plain(gate)) + ".delayed_GATE"
            out.write(f"    {index}: if (value) force {path} = 1'b1; else force {path} = 1'b0;\n")
        out.write("  endcase\nendtask\n\n")
        out.write("task automatic release_gate(int gate);\n  case (gate)\n")
        for index, gate in enumerate(gates):
            out.write(f"    {index}: release {sv_path(args.scope, plain(gate))}.delayed_GATE;\n")
        out.write("  endcase\nendtask\n\n")
        out.write("function automatic logic gate_enable(int gate);\n  case (gate)\n")
        for index, gate in enumerate(gates):
            out.write(f"    {index}: return {sv_path(args.scope, plain(gate))}.GATE;\n")
        out.write("  endcase\n  return 1'bx;\nendfunction\n\n")
        out.write("function automatic logic gate_test_enable(int gate);\n  case (gate)\n")
        for index, gate in enumerate(gates):
            if "SCE" in module.instances[gate][1]:
                out.write(f"    {index}: return {sv_path(args.scope, plain(gate))}.SCE;\n")
        out.write("  endcase\n  return 1'b0;\nendfunction\n")


if __name__ == "__main__":
    main()
