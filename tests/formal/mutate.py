#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"mutate: {message}")


def only_match(pattern, text, what):
    matches = list(re.finditer(pattern, text, re.MULTILINE))
    if len(matches) != 1:
        fail(f"{len(matches)} matches of {what}, expected exactly one")
    return matches[0]


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("module")
parser.add_argument("register")
parser.add_argument("output")
parser.add_argument("--reset-value",
                    help="reset value that replaces the register's own, instead of dropping it")
parser.add_argument("--condition",
                    help="condition of the if around the register's load, held at --stuck-at instead")
parser.add_argument("--stuck-at", choices=["0", "1"])
args = parser.parse_args()
if (args.condition is None) != (args.stuck_at is None):
    fail("--condition and --stuck-at go together")
if args.condition and args.reset_value:
    fail("--reset-value and --condition are separate mutants")

with open(args.source) as file:
    text = file.read()

header = only_match(rf"^module {args.module}\b", text, f"module {args.module}")
text = text[:header.start()] + f"module {args.module}_mutant" + text[header.end():]

# the register's reset and its load, one line each, in one always block on clk and rst_n
assignments = list(re.finditer(rf"^( *){re.escape(args.register)} <= (.+);\n", text, re.MULTILINE))
if len(assignments) != 2:
    fail(f"{len(assignments)} assignments to {args.register}, expected its reset and its load")
reset, load = assignments
if not re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", reset.group(2)):
    fail(f"first assignment to {args.register} is not a constant: {reset.group(2)}")
if reset.group(1) != load.group(1) and not (args.reset_value or args.condition):
    fail(f"reset and load of {args.register} are at different depths")
opening = text.rfind("always @", 0, reset.start())
if not text.startswith("always @(posedge clk or negedge rst_n)", opening):
    fail(f"{args.register} is not reset in an always block on clk and rst_n")
if "always @" in text[reset.end():load.start()]:
    fail(f"reset and load of {args.register} are in different always blocks")

if args.reset_value:
    line = f"{reset.group(1)}{args.register} <= {args.reset_value};\n"
    text = text[:reset.start()] + line + text[reset.end():]
elif args.condition:
    # the innermost block around the load must be the then branch of an if on the condition. Only
    # this register's logic changes, and the other loads under that if keep the condition
    depth = len(load.group(1))
    branch = None
    for line in reversed(list(re.finditer(r"^( *)(\S.*)\n", text[:load.start()], re.MULTILINE))):
        if len(line.group(1)) < depth:
            branch = line
            break
    if branch is None or len(branch.group(1)) != depth - 2:
        fail(f"no block opens just above the load of {args.register}")
    if branch.group(2) != f"if ({args.condition}) begin":
        fail(f"the load of {args.register} is not in 'if ({args.condition}) begin' but under '{branch.group(2)}'")
    if args.stuck_at == "1":
        # the load moves in front of the if and is taken wherever the if is reached
        line = f"{branch.group(1)}{args.register} <= {load.group(2)};\n"
        text = (text[:branch.start()] + line + text[branch.start():load.start()]
                + text[load.end():])
    else:
        text = text[:load.start()] + text[load.end():]
else:
    # the register moves to a block of its own and loads on every clock edge, also in reset
    end = only_match(r"^endmodule\b", text, "endmodule")
    block = f"  always @(posedge clk) begin\n    {args.register} <= {load.group(2)};\n  end\n\n"
    text = (text[:reset.start()] + text[reset.end():load.start()] + text[load.end():end.start()]
            + block + text[end.start():])

with open(args.output, "w") as file:
    file.write(text)
