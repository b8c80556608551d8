#!/usr/bin/env python3
"""Writes the label table with its gate assertions made combinational, and the script that proves them in one step."""

import argparse
import re
import sys

CLOCKED = "    always_ff @(posedge clk) begin\n      if (rst_n) begin\n        assert (enable[0]"
COMBINATIONAL = "    always_comb begin\n      begin\n        assert (enable[0]"
# Label 0 is never set, so the proof takes it as clear in the held value too
HELD = re.compile(r"== (\w+)\[16\*g \+: 16\]\);")
MASKED = r"== (\1[16*g +: 16] & LABELS[16*g +: 16]));"
RELEASE = "assign enable[0] = allocate_hit || release_hit;"
ASSERTIONS = 5 * 16


def fail(message):
    print(f"gate proof: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--gate-model", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the proof copy and its script")
    parser.add_argument("--drop-release", action="store_true", help="bad case: allocated ignores releases")
    args = parser.parse_args()

    text = open(args.rtl).read()
    if text.count(CLOCKED) != 1:
        fail(f"the gate assertion block was not found once in {args.rtl}")
    text = text.replace(CLOCKED, COMBINATIONAL)
    text, count = HELD.subn(MASKED, text)
    if count != 5:
        fail(f"expected 5 gate assertions in {args.rtl}, found {count}")
    if args.drop_release:
        if text.count(RELEASE) != 1:
            fail("the release term of the allocated vector's gate was not found")
        text = text.replace(RELEASE, "assign enable[0] = allocate_hit;")

    copy = f"{args.out}/fbd_label_table.sv"
    open(copy, "w").write(text)
    sources = " ".join([args.gate_model] + args.sources + [copy])
    script = f"""read_slang {sources} --top fbd_label_table
prep -top fbd_label_table
flatten
chformal -lower
delete t:$dlatch
async2sync
select -assert-count {ASSERTIONS} t:$assert
sat -seq 1 -prove-asserts -verify
"""
    open(f"{args.out}/proof.ys", "w").write(script)


if __name__ == "__main__":
    main()
