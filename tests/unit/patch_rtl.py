#!/usr/bin/env python3
"""Write a deliberately broken copy of an RTL file for the unit tests' fault runs."""

import argparse
import functools
import sys


def single_vote(text):
    start = text.index("  assign voted = ")
    end = text.index(";\n", start) + 2
    return text[:start] + "  assign voted = released[0];\n" + text[end:]


def reset_block(clock, name, lines):
    return (f"  always_ff @(posedge {clock} or negedge rst_n) begin\n"
            "    if (!rst_n) begin\n"
            f"      {name} <= '0;\n"
            "    end else begin\n"
            + "".join("  " + line + "\n" for line in lines.splitlines())
            + "    end\n"
            "  end\n\n")


def reset_table_addr(text):
    # Both flops behind the table SRAM's address pin, the read address and the write
    # address, moved out of their blocks into flops of their own that the core reset
    # clears at once. The SRAM takes the write address whenever table_wen is set, so
    # clearing only the read address would leave every write untouched.
    start = text.index("    if (lookup_now) begin\n      table_addr <= cell_index;\n")
    tail = "      table_addr <= scrub_read_addr;\n    end\n"
    end = text.index(tail, start) + len(tail)
    chain = text[start:end]
    text = text[:start] + text[end:]

    write_line = "    table_write_addr <= "
    if text.count(write_line) != 1:
        raise ValueError(write_line)
    start = text.index(write_line)
    end = text.index(";\n", start) + 2
    if not text[:start].endswith("  always_ff @(posedge table_clk) begin\n    table_din <= table_din_next;\n"):
        raise ValueError(write_line)
    write = text[start:end]
    text = text[:start] + text[end:]

    anchor = text.index("  sram_512x64 u_table (")
    block = reset_block("clk", "table_addr", chain) + reset_block("table_clk", "table_write_addr", write)
    return text[:anchor] + block + text[anchor:]


def late_veto(text):
    # One more flop between the voted veto and cfg_veto, cleared by the core reset.
    old = "    assign cfg_veto = veto_voted;\n"
    if old not in text:
        raise ValueError(old)
    new = ("    logic veto_late;\n\n"
           "    always_ff @(posedge clk or negedge rst_n) begin\n"
           "      if (!rst_n) begin\n"
           "        veto_late <= 1'b0;\n"
           "      end else begin\n"
           "        veto_late <= veto_voted;\n"
           "      end\n"
           "    end\n\n"
           "    assign cfg_veto = veto_late;\n")
    return text.replace(old, new)


def table_read_always(text):
    # The table's read enable held at 1 whatever the access, as a stuck scrub read would.
    old = "    table_ren <= lookup_now | access_read | scrub_read_now;\n"
    if old not in text:
        raise ValueError(old)
    return text.replace(old, "    table_ren <= 1'b1;\n")


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError(old)
    return text.replace(old, new)


def bank_q_same_cycle(text):
    # The bank capture register clocked by the read enable of the same cycle, one
    # edge before the macro's new word is out.
    return replace_once(text, "    .enable     (bank_dout_new),\n", "    .enable     (bank_men & bank_ren),\n")


def table_q_same_cycle(text):
    return replace_once(text, "    .enable     (table_dout_new),\n", "    .enable     (table_men & table_ren),\n")


def side_pipe_late(text):
    # Each later stage of the side delay clocked once its own entry is valid, a cycle late.
    return replace_once(text, ": side_valid_pipe[i-1]),\n", ": side_valid_pipe[i]),\n")


def best_late(text):
    return replace_once(text, "    .enable     (gather_valid),\n", "    .enable     (best_valid),\n")


def result_late(text):
    return replace_once(text, "    .enable     (best_valid),\n", "    .enable     (result_valid),\n")


def read_tags_late(text):
    return replace_once(text, ": read_valid[s-1]) | ~rst_n),\n", ": read_valid[s]) | ~rst_n),\n")


def side_entry_late(text):
    return replace_once(text, ": side_entry_valid[s-1]) | ~rst_n),\n", ": side_entry_valid[s]) | ~rst_n),\n")


def read_data_every_done(text):
    # The read data reloaded at every core completion, so the access that a core
    # reset repeats loads it again. Only the load's condition may change, and the
    # answered flag stays in place with nothing reading it.
    old = "    if (core_done && !answered) begin\n      read_data <= core_rdata;\n"
    patched = replace_once(text, old, "    if (core_done) begin\n      read_data <= core_rdata;\n")
    changed = [line for line, other in zip(text.splitlines(), patched.splitlines()) if line != other]
    if changed != ["    if (core_done && !answered) begin"] or patched.count("answered") != text.count("answered") - 1:
        raise ValueError(old)
    return patched


def keep_unchecked(text):
    # Every load kept, whatever the core reset did by the next edge, which is what release
    # 2.7 did in effect. core_running stays in place with nothing reading it.
    old = "    kept <= loaded_last & core_running;\n"
    patched = replace_once(text, old, "    kept <= loaded_last;\n")
    changed = [line for line, other in zip(text.splitlines(), patched.splitlines()) if line != other]
    if changed != [old.rstrip("\n")] or patched.count("core_running") != text.count("core_running") - 1:
        raise ValueError(old)
    return patched


def ack_before_answer(text):
    # core_done inverted in the acknowledge's set over an answered request (top control
    # mutant 102 of the release 2.8 draw), so a repeated access is acknowledged before the
    # core answers it.
    old = "    end else if (kept | (core_done & answered)) begin\n"
    patched = replace_once(text, old, "    end else if (kept | (~core_done & answered)) begin\n")
    changed = [line for line, other in zip(text.splitlines(), patched.splitlines()) if line != other]
    if changed != [old.rstrip("\n")]:
        raise ValueError(old)
    return patched


# Each clock gate's enable as written in the RTL, for the faults that tie it to 1
GATE_ENABLES = {
    "bank_q": "bank_dout_new",
    "table_q": "table_dout_new",
    "side_pipe": "(i == 0) ? side_valid : side_valid_pipe[i-1]",
    "best": "gather_valid",
    "result": "best_valid",
    "read_tags": "((s == 1) ? bank_read : read_valid[s-1]) | ~rst_n",
    "side_entry": "((s == 1) ? tile_vx_first : side_entry_valid[s-1]) | ~rst_n",
}


def gate_always_on(text, group):
    return replace_once(text, f".enable     ({GATE_ENABLES[group]}),\n", ".enable     (1'b1),\n")


def compare_stages(text, stages):
    # The compare's address and step move with it, so only the compare's timing is wrong.
    return replace_once(text, "  localparam int COMPARE_STAGES = 3;\n", f"  localparam int COMPARE_STAGES = {stages};\n")


def compare_early(text):
    return compare_stages(text, 2)


def compare_late(text):
    return compare_stages(text, 4)


PATCHES = {"single_vote": single_vote, "reset_table_addr": reset_table_addr, "late_veto": late_veto,
           "table_read_always": table_read_always, "bank_q_same_cycle": bank_q_same_cycle,
           "table_q_same_cycle": table_q_same_cycle, "side_pipe_late": side_pipe_late, "best_late": best_late,
           "result_late": result_late, "read_tags_late": read_tags_late, "side_entry_late": side_entry_late,
           "compare_early": compare_early, "compare_late": compare_late,
           "read_data_every_done": read_data_every_done, "keep_unchecked": keep_unchecked,
           "ack_before_answer": ack_before_answer}
PATCHES.update({f"{group}_always_on": functools.partial(gate_always_on, group=group) for group in GATE_ENABLES})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", choices=sorted(PATCHES))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        patched = PATCHES[args.patch](text)
    except ValueError:
        sys.exit(f"{args.source}: the text that {args.patch} changes was not found")
    if patched == text:
        sys.exit(f"{args.source}: {args.patch} changed nothing")
    with open(args.output, "w") as handle:
        handle.write(patched)
    print(f"{args.output}: {args.patch} applied to {args.source}")


if __name__ == "__main__":
    main()
