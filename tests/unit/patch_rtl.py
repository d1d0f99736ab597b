#!/usr/bin/env python3
"""Write a deliberately broken copy of an RTL file for the unit tests' fault runs."""

import argparse
import sys


def single_vote(text):
    start = text.index("  assign voted = ")
    end = text.index(";\n", start) + 2
    return text[:start] + "  assign voted = released[0];\n" + text[end:]


def reset_table_addr(text):
    # Move the table address out of the SRAM input block into a flop of its own
    # that the core reset clears at once.
    start = text.index("    if (lookup_now) begin\n      table_addr <= cell_index;\n")
    tail = "      table_addr <= scrub_read_addr;\n    end\n"
    end = text.index(tail, start) + len(tail)
    chain = text[start:end]
    text = text[:start] + text[end:]
    block = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
             "    if (!rst_n) begin\n"
             "      table_addr <= '0;\n"
             "    end else begin\n"
             + "".join("  " + line + "\n" for line in chain.splitlines())
             + "    end\n"
             "  end\n\n")
    anchor = text.index("  sram_512x64 u_table (")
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


PATCHES = {"single_vote": single_vote, "reset_table_addr": reset_table_addr, "late_veto": late_veto,
           "table_read_always": table_read_always}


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
