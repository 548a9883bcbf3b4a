#!/usr/bin/env python3
"""Merge copies of a block's timing model, written at several input slews, into one Liberty view.

write_timing_model gives every setup, hold, recovery and removal check a scalar taken at the input slew of its
session. The copies must be identical but for the library's values: each scalar constraint becomes a table
indexed by the constrained pin's transition, with one entry for each copy, and every data input pin gets a
max_transition. Any other line that differs between the copies stops the merge, since its value would then
depend on which copy was kept. The output is a generated file; this script is its generator.
"""
import argparse
import re
import sys

TEMPLATE = "atu_constraint_slew"
CONSTRAINT = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$")
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
PIN = re.compile(r'^\s*(pin|bus)\("([^"]*)"\) \{\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);\s*$")
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_")


def fail(message):
    sys.stderr.write("merge_views: %s\n" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slews", required=True, help="input slews of the copies, in the library's time unit")
    parser.add_argument("--max-transition", required=True, type=float)
    parser.add_argument("--clock", default="clk", help="clock input, which gets no max_transition")
    parser.add_argument("--out", required=True)
    parser.add_argument("copies", nargs="+")
    args = parser.parse_args()

    slews = [float(s) for s in args.slews.split(",")]
    if len(slews) != len(args.copies):
        fail("%d slews for %d copies" % (len(slews), len(args.copies)))
    if len(slews) < 2 or slews != sorted(slews) or len(set(slews)) != len(slews):
        fail("slews must be at least two, rising: %s" % args.slews)
    copies = []
    for name in args.copies:
        with open(name) as handle:
            copies.append(handle.read().splitlines())
    lengths = set(len(lines) for lines in copies)
    if len(lengths) != 1:
        fail("the copies differ in length: %s" % sorted(lengths))

    index = ", ".join("%.1f" % s for s in slews)
    out = []
    template_written = False
    timing_type = None
    pin = None
    checks = 0
    limits = 0
    lines = copies[0]
    number = 0
    while number < len(lines):
        line = lines[number]
        others = [c[number] for c in copies[1:]]
        match = PIN.match(line)
        if match:
            pin = match.group(2)
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        if not template_written and re.match(r"^\s*type \(|^\s*cell \(", line):
            out += ["  lu_table_template(%s) {" % TEMPLATE,
                    "    variable_1 : constrained_pin_transition;",
                    '    index_1("%s");' % index,
                    "  }"]
            template_written = True
        match = CONSTRAINT.match(line)
        if match and timing_type and timing_type.startswith(CHECK_TYPES):
            if any(o != line for o in others) or number + 1 >= len(lines):
                fail("line %d: the copies' constraint groups do not line up" % (number + 1))
            values = []
            for copy in copies:
                value = VALUES.match(copy[number + 1])
                if not value:
                    fail("line %d: no scalar values after %s" % (number + 2, line.strip()))
                try:
                    values.append(float(value.group(2)))
                except ValueError:
                    fail("line %d: unparsed value %r" % (number + 2, value.group(2)))
            indent = VALUES.match(lines[number + 1]).group(1)
            out.append("%s%s_constraint(%s) {" % (match.group(1), match.group(2), TEMPLATE))
            out.append('%sindex_1("%s");' % (indent, index))
            out.append('%svalues("%s");' % (indent, ", ".join("%.5f" % v for v in values)))
            checks += 1
            number += 2
            continue
        if line.startswith("library (") and all(o.startswith("library (") for o in others):
            out.append(line)
        elif any(o != line for o in others):
            other = next(o for o in others if o != line)
            fail("line %d differs between the copies outside a check: %r against %r" % (number + 1, line, other))
        else:
            out.append(line)
        if re.match(r"^\s*direction : input;\s*$", line) and pin is not None and pin != args.clock:
            indent = re.match(r"^(\s*)", line).group(1)
            out.append("%smax_transition : %g;" % (indent, args.max_transition))
            limits += 1
        number += 1

    if not template_written:
        fail("no cell group found")
    if checks == 0:
        fail("no scalar setup, hold, recovery or removal check found")
    if limits == 0:
        fail("no data input pin found")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("merge_views: %d checks tabled over %d slews, %d input limits, written to %s"
          % (checks, len(slews), limits, args.out))


if __name__ == "__main__":
    main()
