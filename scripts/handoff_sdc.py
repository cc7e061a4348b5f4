"""Write the hand-off copy of a functional SDC for one speed grade.

The flow's SDC takes the clk_core period from CORE_PERIOD where it is set.
The hand-off copy states the grade's period instead, so that the top's timing
session reads the same period whatever its environment holds. The copy fails
to be written when the SDC's clock block is not the expected one, or when the
copy would still read the environment.

    python3 scripts/handoff_sdc.py --sdc constraints/func.sdc --period 7.5 --out views_133/func.sdc
"""

import argparse
import re
import sys

CLOCK_BLOCK = re.compile(
    r"^# CLOCKS\n(?:#.*\n)*"
    r"set core_period 8\.333\n"
    r"if \{\[info exists ::env\(CORE_PERIOD\)\] && \$::env\(CORE_PERIOD\) ne \"\"\} \{\n"
    r"  set core_period \$::env\(CORE_PERIOD\)\n"
    r"\}\n",
    re.MULTILINE,
)

GRADES = {"7.5": "133 MHz", "8.333": "120 MHz"}


def fail(message):
    print(f"hand-off SDC: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", required=True, choices=sorted(GRADES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.sdc}: {error}")

    blocks = CLOCK_BLOCK.findall(text)
    if len(blocks) != 1:
        fail(f"{args.sdc} has {len(blocks)} clock blocks of the expected form, not 1")

    grade = GRADES[args.period]
    fixed = f"# CLOCKS\n# clk_core at the {grade} speed grade\nset core_period {args.period}\n"
    copy = CLOCK_BLOCK.sub(lambda match: fixed, text)
    if "env(" in copy or "CORE_PERIOD" in copy:
        fail(f"the copy of {args.sdc} still reads the environment")

    with open(args.out, "w") as handle:
        handle.write(copy)
    print(f"hand-off SDC: {args.out} at {args.period} ns ({grade})")


if __name__ == "__main__":
    main()
