#!/usr/bin/env python3
"""Edit the top's netlist, synthesized with release 2.7's register bridge, to the current bridge.

A fresh synthesis of the whole top for the bridge's change mapped about 250 cells of other
units differently, and the layout of that netlist lost 0.8 ns of setup to a deeper clock
tree. The edit keeps release 2.7's netlist and adds the load check: the flops loaded,
loaded_last, core_running and kept, the answered flag set by kept, the acknowledge set by kept
or by a completion over an answered request, and the idle flag held low while a check runs.
Sign-off's equivalence check proves the result equal to the RTL. Each anchor must be found
exactly once, so the edit stops on any other base netlist.
"""
import argparse
import re

# base nets of release 2.7's netlist
CORE_RESET = "_01016_"
TIE_HIGH = "_11299_"
ANSWERED_CONE = ("_21216_", "_21217_", "_21218_", "_21219_")
ANSWERED_CONE_NETS = ("_10829_", "_10830_", "_10831_", "_10832_")
BUSY_NEXT = "_11274_"

NEW_NETS = ["_bridge_answered_next_", "_bridge_ack_set_", "_bridge_busy_base_", "_bridge_checking_",
            "_bridge_loaded_next_", "_bridge_kept_next_", "\\u_reg_bridge.loaded ", "\\u_reg_bridge.loaded_last ",
            "\\u_reg_bridge.core_running ", "\\u_reg_bridge.kept "]


def flop(name, data):
    return f"""  sg13g2_dfrbpq_1 \\u_reg_bridge.{name}$_DFF_P_  (
    .Q(\\u_reg_bridge.{name} ),
    .CLK(clk),
    .D({data}),
    .RESET_B({TIE_HIGH})
  );
"""


LOADED = "\\u_reg_bridge.loaded "

NEW_CELLS = f"""  sg13g2_nor2b_1 _bridge_loaded_gate_ (
    .Y(_bridge_loaded_next_),
    .A(\\u_reg_bridge.answered ),
    .B_N(\\u_reg_file.core_done )
  );
{flop("loaded", "_bridge_loaded_next_")}{flop("loaded_last", LOADED)}{flop("core_running", CORE_RESET)}  sg13g2_and2_1 _bridge_kept_gate_ (
    .X(_bridge_kept_next_),
    .A(\\u_reg_bridge.loaded_last ),
    .B(\\u_reg_bridge.core_running )
  );
{flop("kept", "_bridge_kept_next_")}  sg13g2_a21o_1 _bridge_answered_gate_ (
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
    .X({BUSY_NEXT}),
    .A(_bridge_busy_base_),
    .B(_bridge_checking_)
  );
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"bridge edit: found {text.count(old)} times, expected once:\n{old}")
    return text.replace(old, new)


def edit(text):
    # the old answered flag, set by core_done
    for name in ANSWERED_CONE:
        pattern = re.compile(r"  sg13g2_\w+ " + re.escape(name) + r" \(\n(?:    .*\n)*?  \);\n")
        text, count = pattern.subn("", text)
        if count != 1:
            raise SystemExit(f"bridge edit: cell {name} found {count} times")
    text = replace_once(text, """    .Q(\\u_reg_bridge.answered ),
    .CLK(clk),
    .D(_10832_),""", """    .Q(\\u_reg_bridge.answered ),
    .CLK(clk),
    .D(_bridge_answered_next_),""")
    for net in ANSWERED_CONE_NETS:
        text = replace_once(text, f"  wire {net};\n", "")
        if re.search(re.escape(net) + r"\b", text):
            raise SystemExit(f"bridge edit: {net} is still used")

    # acknowledge
    text = replace_once(text, """    .A2(\\u_reg_file.core_done ),
    .B1(\\u_reg_bridge.u_request_sync.q )""", """    .A2(_bridge_ack_set_),
    .B1(\\u_reg_bridge.u_request_sync.q )""")

    # idle flag, stored inverted
    text = replace_once(text, f"""  sg13g2_or3_1 _21661_ (
    .X({BUSY_NEXT}),""", """  sg13g2_or3_1 _21661_ (
    .X(_bridge_busy_base_),""")

    # new nets and cells at the ends of the top module
    start = text.index("\nmodule tof3_top(")
    end = text.index("\nendmodule", start)
    wires = text.index("\n  wire ", start) + 1
    declarations = "".join(f"  wire {net};\n" for net in NEW_NETS)
    return text[:wires] + declarations + text[wires:end + 1] + NEW_CELLS + text[end + 1:]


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
