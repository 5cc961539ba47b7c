#!/usr/bin/env python3
"""Writes the mended derivative's RTL with another insert turn rule in the slice's heap.

The study of make VARIANT=deep_mend deep-mend-turn-rules runs the saturated single-slice run and the flood at the
reset crowd level on each rule that this script knows. Every rule is a set of text replacements in the mended
copy's files; a replacement that does not match exactly once stops the script, so a rule never runs unapplied.

    turn_rules.py --list
    turn_rules.py --rtl SOURCE_RTL --out FOLDER RULE
"""

import argparse
import shutil
import sys
from pathlib import Path

HEAP = "slice/heap.sv"
PIPELINE = "slice/context_pipeline.sv"
SLICE = "slice/context_slice.sv"

AS_BUILT_TURN = ("      insert_turns <= (insert_count >= TRACK_COUNT_W'(6) && size < NODE_W'(SECOND_TURN_SIZE))"
                 " ? 2'd2 : 2'd1;")
TURN_BLOCK = """  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_turns <= '0;"""


def turn(condition):
    return f"      insert_turns <= ({condition}) ? 2'd2 : 2'd1;"


def surplus(width):
    """A second turn on every 2**width-th delete that finds six or more inserts waiting, and below 448 entries."""
    counter = f"""  logic [{width - 1}:0] surplus_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surplus_count <= '0;
    end else if (delete_accept && insert_valid && insert_count >= TRACK_COUNT_W'(6)) begin
      surplus_count <= surplus_count + 1'b1;
    end
  end

"""
    return [
        (HEAP, AS_BUILT_TURN,
         turn("insert_count >= TRACK_COUNT_W'(6) && (size < NODE_W'(SECOND_TURN_SIZE) || surplus_count == '0)")),
        (HEAP, TURN_BLOCK, counter + TURN_BLOCK),
    ]


# the lead of refused fragment lookups over opening ones, saturating at 0 and 15: the second turn also goes
# while refusals lead, that is while the fragments that a full queue holds back mostly need no insert
REFUSAL_LEAD = [
    (PIPELINE, "  output logic                     lookup_opening,\n",
     "  output logic                     lookup_opening,\n  output logic                     lookup_refusal,\n"),
    (PIPELINE, "  assign lookup_opening = fragment && opening;\n",
     "  assign lookup_opening = fragment && opening;\n  assign lookup_refusal = fragment && notice;\n"),
    (SLICE, "  logic                     lookup_opening;\n",
     "  logic                     lookup_opening;\n  logic                     lookup_refusal;\n"),
    (SLICE, "    .lookup_opening    (lookup_opening),\n",
     "    .lookup_opening    (lookup_opening),\n    .lookup_refusal    (lookup_refusal),\n"),
    (SLICE, "    .delete_request (delete_request),\n",
     "    .lookup_opening (lookup_opening),\n    .lookup_refusal (lookup_refusal),\n"
     "    .delete_request (delete_request),\n"),
    (HEAP, "  // deletes from the victim unit\n",
     "  // outcomes of the slice's fragment lookups\n  input  logic                     lookup_opening,\n"
     "  input  logic                     lookup_refusal,\n\n  // deletes from the victim unit\n"),
    (HEAP, AS_BUILT_TURN,
     turn("insert_count >= TRACK_COUNT_W'(6) && (size < NODE_W'(SECOND_TURN_SIZE) || refusal_lead[3])")),
    (HEAP, TURN_BLOCK, """  logic [3:0] refusal_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusal_lead <= '0;
    end else if (lookup_refusal && refusal_lead != '1) begin
      refusal_lead <= refusal_lead + 1'b1;
    end else if (lookup_opening && refusal_lead != '0) begin
      refusal_lead <= refusal_lead - 1'b1;
    end
  end

""" + TURN_BLOCK),
]

RULES = {
    "as_built": ("six or more inserts waiting and fewer than 448 entries (the source as built)", []),
    "delete_first": ("no insert turns: a waiting delete always goes first, as in release 1.4's heap",
                     [(HEAP, AS_BUILT_TURN, "      insert_turns <= '0;")]),
    "no_size_term": ("six or more inserts waiting, at any size (release 1.7's rule)",
                     [(HEAP, AS_BUILT_TURN, turn("insert_count >= TRACK_COUNT_W'(6)"))]),
    "size_488": ("six or more inserts waiting and fewer than 488 entries",
                 [(HEAP, "localparam int SECOND_TURN_SIZE = 448;", "localparam int SECOND_TURN_SIZE = 488;")]),
    "size_496": ("six or more inserts waiting and fewer than 496 entries",
                 [(HEAP, "localparam int SECOND_TURN_SIZE = 448;", "localparam int SECOND_TURN_SIZE = 496;")]),
    "one_in_16": ("as built, and at any size on every 16th delete that finds six or more waiting", surplus(4)),
    "one_in_64": ("as built, and at any size on every 64th delete that finds six or more waiting", surplus(6)),
    "refusal_lead": ("as built, and at any size while refused fragment lookups lead opening ones", REFUSAL_LEAD),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", action="store_true", help="print each rule's name and description")
    parser.add_argument("--rtl", type=Path, help="the mended copy's rtl folder")
    parser.add_argument("--out", type=Path, help="folder to write the rule's rtl folder into")
    parser.add_argument("rule", nargs="?", choices=sorted(RULES))
    arguments = parser.parse_args()
    if arguments.list:
        for name, (description, _) in RULES.items():
            print(f"{name}\t{description}")
        return 0
    if not (arguments.rtl and arguments.out and arguments.rule):
        parser.error("--rtl, --out and a rule are needed")
    target = arguments.out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(arguments.rtl, target)
    for relative, old, new in RULES[arguments.rule][1]:
        path = target / relative
        text = path.read_text()
        if text.count(old) != 1:
            print(f"turn_rules.py: rule {arguments.rule}: {relative} holds {text.count(old)} copies of "
                  f"{old.strip()[:60]!r}, not one", file=sys.stderr)
            return 1
        path.write_text(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
