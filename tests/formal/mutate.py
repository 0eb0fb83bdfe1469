#!/usr/bin/env python3
# Writes a mutated copy of step_control, renamed to step_control_mut.
# Usage: mutate.py 101|102 SOURCE OUTPUT. With BAD=1 in the environment it writes an observable
# variant instead, which the proof must reject.
import os
import sys

KIND = "          frame_kind <= modcod_kind(next_modcod);\n"
CASE = "      case (state)\n"
IDLE = ("          if (rel_valid && init_done) begin\n"
        "            next_modcod <= rel_modcod;\n")

# Each edit is (old text, new text); each old text must occur exactly once.
MUTANTS = {
    # 101: the S_SET match of frame_kind is inverted; it loads in every state but S_SET.
    "101": [(KIND, ""),
            (CASE, "      if (state != S_SET) frame_kind <= modcod_kind(next_modcod);\n" + CASE)],
    # 102: the condition of next_modcod in S_IDLE is stuck at 1; state keeps the condition.
    "102": [(IDLE, "          next_modcod <= rel_modcod;\n"
                   "          if (rel_valid && init_done) begin\n")],
}
BAD = {
    # frame_modcod is inverted as well, which shows on frame_modcod and wb_modcod.
    "101": MUTANTS["101"] + [("          frame_modcod <= next_modcod;\n", ""),
                             (CASE, "      if (state != S_SET) frame_modcod <= next_modcod;\n" + CASE)],
    # The whole S_IDLE condition is stuck at 1, so state leaves S_IDLE without a release.
    "102": [(IDLE, "          if (1'b1) begin\n"
                   "            next_modcod <= rel_modcod;\n")],
}

if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
    sys.exit("usage: mutate.py 101|102 SOURCE OUTPUT")
mutant, source, output = sys.argv[1:]
edits = (BAD if os.environ.get("BAD", "0") not in ("", "0") else MUTANTS)[mutant]
with open(source) as f:
    text = f.read()
for old, new in [("module step_control\n", "module step_control_mut\n")] + edits:
    if text.count(old) != 1:
        sys.exit(f"mutate.py: {mutant}: expected one match of {old!r} in {source}, found {text.count(old)}")
    text = text.replace(old, new)
with open(output, "w") as f:
    f.write(text)
