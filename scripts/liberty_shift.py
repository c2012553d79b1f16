#!/usr/bin/env python3
# Add timing that the model writer leaves out to a written timing model
"""Shift a timing model's port tables by the differences that
scripts/handoff_model_arcs.tcl found, and write the result.

Each table line is: port, quantity (setup, hold, late, early), transition
at the port (rise, fall), clock port and the difference in ps. A setup or
hold difference goes into the rise_constraint or fall_constraint table of
the port's setup or hold group against the clock port. A late or early
difference goes into the cell_rise or cell_fall table of the port's
clock-to-output group with the larger or the smaller delays, where the
model gives two; with one group, late and early can't both move, and the
script stops. Every value of the table moves by the difference, since the
left-out arc adds a delay that the port's slew scarcely changes. A
difference that finds no table stops the script, so that no figure is
dropped without a word.
"""

import argparse
import re
import sys


def block_end(text, open_brace):
    """Return the index just after the brace that closes the one at open_brace."""
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, start, end, name):
    """Return (start, end) of each group 'name(...) {' between start and end, not nested."""
    found = []
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        close = block_end(text, match.end() - 1)
        found.append((match.start(), close))
        position = close


def attribute(text, start, end, name):
    """Return the value of a simple attribute 'name : value ;' in a span."""
    match = re.compile(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;").search(text, start, end)
    return match.group(1).strip() if match else None


def shift_values(text, start, end, difference):
    """Return the span with every number of its values(...) list moved by difference."""
    span = text[start:end]
    match = re.search(r"values\s*\((.*?)\)\s*;", span, re.S)
    if not match:
        raise ValueError("table without values")

    def moved(number):
        value = "%.4f" % (float(number.group(0)) + difference)
        return value.rstrip("0").rstrip(".")

    body = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", moved, match.group(1))
    return span[: match.start(1)] + body + span[match.end(1):]


def table_mean(text, start, end):
    match = re.search(r"values\s*\((.*?)\)\s*;", text[start:end], re.S)
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(1))]
    return sum(numbers) / len(numbers)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="timing model as written")
    parser.add_argument("table", help="differences from scripts/handoff_model_arcs.tcl")
    parser.add_argument("output", help="shifted timing model")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    lines = [line.split() for line in open(arguments.table) if line.strip()]
    edits = []
    for fields in lines:
        if len(fields) != 5:
            sys.exit("liberty_shift: unparsed line: %s" % " ".join(fields))
        port, quantity, transition, clock, difference = fields
        difference = float(difference)
        pin = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(port), text)
        if not pin:
            sys.exit("liberty_shift: no pin %s in %s" % (port, arguments.model))
        pin_start, pin_end = pin.start(), block_end(text, pin.end() - 1)
        timings = []
        for start, end in groups(text, pin_start + 1, pin_end - 1, "timing"):
            if attribute(text, start, end, "related_pin") != clock:
                continue
            timings.append((start, end, attribute(text, start, end, "timing_type") or ""))
        if quantity in ("setup", "hold"):
            chosen = [(start, end) for start, end, kind in timings if kind.startswith(quantity + "_")]
            table = transition + "_constraint"
            if len(chosen) != 1:
                sys.exit("liberty_shift: %s has %d %s groups against %s; expected one" % (port, len(chosen), quantity, clock))
        elif quantity in ("late", "early"):
            edges = [(start, end) for start, end, kind in timings if kind in ("rising_edge", "falling_edge")]
            table = "cell_" + transition
            if len(edges) == 1:
                sys.exit("liberty_shift: %s has one clock-to-output group, which can't move late and early apart" % port)
            if len(edges) != 2:
                sys.exit("liberty_shift: %s has %d clock-to-output groups against %s; expected two" % (port, len(edges), clock))
            means = []
            for start, end in edges:
                found = groups(text, start + 1, end - 1, table)
                if len(found) != 1:
                    sys.exit("liberty_shift: %s has no single %s table" % (port, table))
                means.append(table_mean(text, *found[0]))
            if means[0] == means[1]:
                sys.exit("liberty_shift: %s has two equal %s tables, late and early can't be told apart" % (port, table))
            late = 0 if means[0] > means[1] else 1
            chosen = [edges[late if quantity == "late" else 1 - late]]
        else:
            sys.exit("liberty_shift: unknown quantity %s" % quantity)
        start, end = chosen[0]
        found = groups(text, start + 1, end - 1, table)
        if len(found) != 1:
            sys.exit("liberty_shift: %s %s group has no single %s table" % (port, quantity, table))
        edits.append((found[0][0], found[0][1], difference, "%s %s %s %+.2f ps" % (port, quantity, transition, difference)))

    # apply from the end, so that earlier positions stay valid
    for start, end, difference, label in sorted(edits, reverse=True):
        text = text[:start] + shift_values(text, start, end, difference) + text[end:]
        print("liberty_shift: %s" % label)
    with open(arguments.output, "w") as output:
        output.write(text)
    print("liberty_shift: %d tables moved, wrote %s" % (len(edits), arguments.output))


if __name__ == "__main__":
    main()
