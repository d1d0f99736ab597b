#!/usr/bin/env python3
"""Edit the top's netlist, synthesized with release 2.7's register bridge, to the current bridge.

A fresh synthesis of the whole top with the current bridge mapped other units differently,
and the layout of that netlist lost setup to a deeper clock tree. The edit keeps the netlist
of the base bridge and adds the load check: the flops loaded, loaded_last, core_running and
kept, the answered flag set by kept, the acknowledge set by kept or by a completion over an
answered request, and the idle flag held low while a check runs. Sign-off's equivalence check
proves the result equal to the RTL. The anchors are found from the bridge's named flops, and
each must have the shape that the base bridge maps to, so the edit stops on any other netlist.
"""
import argparse
import re

CELL = re.compile(r"  (sg13g2_\w+) (\S+) +\(\n((?:    .*\n)*?)  \);\n")
PIN = re.compile(r"\.(\w+)\((.*?)\)")
OUTPUT_PINS = ("X", "Y", "Q", "L_HI", "L_LO")
ANSWERED_CONE_SIZE = 4


def stop(message):
    raise SystemExit(f"bridge edit: {message}")


def netlist_graph(text):
    start = text.index("\nmodule tof3_top(")
    cells = {}
    driver = {}
    users = {}
    for kind, name, body in CELL.findall(text[start:]):
        pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
        cells[name] = (kind, pins)
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                users.setdefault(net, []).append(name)
    return cells, driver, users


def flop_pins(cells, output):
    found = [pins for kind, pins in cells.values() if ("Q", output) in pins]
    if len(found) != 1:
        stop(f"flop of {output} found {len(found)} times")
    return dict(found[0])


def anchors(text):
    cells, driver, users = netlist_graph(text)
    answered = flop_pins(cells, "\\u_reg_bridge.answered")
    ack = flop_pins(cells, "\\u_reg_bridge.ack")
    idle = [pins for name, (kind, pins) in cells.items() if name.startswith("\\u_reg_bridge.idle$")]
    if len(idle) != 1:
        stop(f"idle flop found {len(idle)} times")

    # the old answered flag's logic: the gates that feed only its D input
    cone = [driver[answered["D"]]]
    grown = True
    while grown:
        grown = False
        for name in list(cone):
            for pin, net in cells[name][1]:
                source = driver.get(net)
                if pin in OUTPUT_PINS or source is None or source in cone:
                    continue
                if cells[source][0].startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_tie")):
                    continue
                if all(user in cone for user in users[net]):
                    cone.append(source)
                    grown = True
    if len(cone) != ANSWERED_CONE_SIZE:
        stop(f"answered's logic has {len(cone)} gates, expected {ANSWERED_CONE_SIZE}")
    cone_nets = [net for name in cone for pin, net in cells[name][1] if pin in OUTPUT_PINS]

    # the idle flag is stored inverted, its D the OR of the request, acknowledge and busy
    busy_next = dict(idle[0])["D"]
    busy_gate = driver[busy_next]
    if cells[busy_gate][0] != "sg13g2_or3_1":
        stop(f"idle's D comes from {cells[busy_gate][0]}, expected sg13g2_or3_1")
    return {"core_reset": ack["RESET_B"], "tie_high": answered["RESET_B"], "answered_d": answered["D"],
            "cone": cone, "cone_nets": cone_nets, "busy_next": busy_next, "busy_gate": busy_gate}


NEW_NETS = ["_bridge_answered_next_", "_bridge_ack_set_", "_bridge_busy_base_", "_bridge_checking_",
            "_bridge_loaded_next_", "_bridge_kept_next_", "\\u_reg_bridge.loaded ", "\\u_reg_bridge.loaded_last ",
            "\\u_reg_bridge.core_running ", "\\u_reg_bridge.kept "]


def flop(name, data, tie_high):
    return f"""  sg13g2_dfrbpq_1 \\u_reg_bridge.{name}$_DFF_P_  (
    .Q(\\u_reg_bridge.{name} ),
    .CLK(clk),
    .D({data}),
    .RESET_B({tie_high})
  );
"""


LOADED = "\\u_reg_bridge.loaded "

def new_cells(core_reset, tie_high, busy_next):
    return f"""  sg13g2_nor2b_1 _bridge_loaded_gate_ (
    .Y(_bridge_loaded_next_),
    .A(\\u_reg_bridge.answered ),
    .B_N(\\u_reg_file.core_done )
  );
{flop("loaded", "_bridge_loaded_next_", tie_high)}{flop("loaded_last", LOADED, tie_high)}{flop("core_running", core_reset, tie_high)}  sg13g2_and2_1 _bridge_kept_gate_ (
    .X(_bridge_kept_next_),
    .A(\\u_reg_bridge.loaded_last ),
    .B(\\u_reg_bridge.core_running )
  );
{flop("kept", "_bridge_kept_next_", tie_high)}  sg13g2_a21o_1 _bridge_answered_gate_ (
    .X(_bridge_answered_next_),
    .A1(\\u_reg_bridge.answered ),
    .A2(\\u_reg_bridge.u_request_held_sync.q ),
    .B1(\\u_reg_bridge.kept )
  );
  sg13g2_a21o_1 _bridge_ack_gate_ (
    .X(_bridge_ack_set_),
    .A1(\\u_reg_file.core_done ),
    .A2(\\u_reg_bridge.answered ),
    .B1(\\u_reg_bridge.kept )
  );
  sg13g2_or3_1 _bridge_checking_gate_ (
    .X(_bridge_checking_),
    .A(\\u_reg_bridge.loaded ),
    .B(\\u_reg_bridge.loaded_last ),
    .C(\\u_reg_bridge.kept )
  );
  sg13g2_or2_1 _bridge_busy_gate_ (
    .X({busy_next}),
    .A(_bridge_busy_base_),
    .B(_bridge_checking_)
  );
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        stop(f"found {text.count(old)} times, expected once:\n{old}")
    return text.replace(old, new)


def edit(text):
    found = anchors(text)

    # the old answered flag, set by core_done
    for name in found["cone"]:
        pattern = re.compile(r"  sg13g2_\w+ " + re.escape(name) + r" +\(\n(?:    .*\n)*?  \);\n")
        text, count = pattern.subn("", text)
        if count != 1:
            stop(f"cell {name} found {count} times")
    text = replace_once(text, f"""    .Q(\\u_reg_bridge.answered ),
    .CLK(clk),
    .D({found["answered_d"]}),""", """    .Q(\\u_reg_bridge.answered ),
    .CLK(clk),
    .D(_bridge_answered_next_),""")
    for net in found["cone_nets"]:
        text = replace_once(text, f"  wire {net};\n", "")
        if re.search(re.escape(net) + r"\b", text):
            stop(f"{net} is still used")

    # acknowledge
    text = replace_once(text, """    .A2(\\u_reg_file.core_done ),
    .B1(\\u_reg_bridge.u_request_sync.q )""", """    .A2(_bridge_ack_set_),
    .B1(\\u_reg_bridge.u_request_sync.q )""")

    # idle flag, stored inverted
    text = replace_once(text, f"""  sg13g2_or3_1 {found["busy_gate"]} (
    .X({found["busy_next"]}),""", f"""  sg13g2_or3_1 {found["busy_gate"]} (
    .X(_bridge_busy_base_),""")

    # new nets and cells at the ends of the top module
    start = text.index("\nmodule tof3_top(")
    end = text.index("\nendmodule", start)
    wires = text.index("\n  wire ", start) + 1
    declarations = "".join(f"  wire {net};\n" for net in NEW_NETS)
    cells = new_cells(found["core_reset"], found["tie_high"], found["busy_next"])
    return text[:wires] + declarations + text[wires:end + 1] + cells + text[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.base) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(edit(text))


if __name__ == "__main__":
    main()
