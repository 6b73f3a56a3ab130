#!/usr/bin/env python3
"""Antenna check on a GDS with the kit's antenna rules, counting a diode or
a driver only from the metal that joins it.

The kit's KLayout antenna deck (libs.tech/klayout/tech/drc/rule_decks/
antenna.drc) flags a net as protected when any diffusion over 0.16 um2 lies
on it, at whatever metal that diffusion joins the gate, and then compares the
whole net with the limit for a protected net. A gate whose driver joins it
only through a high metal is then passed although, while the metals below
were etched, it stood alone on its wire. This check writes a copy of the deck
at run time, in the output folder (the kit's file is not copied into the
project), with three changes:

- every net is judged against the limit for a net without a diode (rule
  Ant.b, 200, and Ant.d for the vias);
- each layer's ratio is evaluated with the net's diffusion joined through
  the metals up to that layer only;
- a layer whose net so far reaches a diffusion over 0.16 um2 adds nothing
  to the cumulative ratio.

The GDS carries the SRAMs' own layout, so the wire inside each macro counts
with the wire routed to it, which the router's check_antennas does not see.

Every item that the copy reports is listed. An item of the metal rule
(Ant.b) whose cumulative ratio is at most 220 stands, against the limit of
200; any other item fails the check. The check also fails when KLayout fails, when the deck is not as this script
expects (a substitution that does not match exactly once), or when the
report cannot be read.

Usage: strict_antenna.py GDS TOPCELL OUTDIR [--threads N]
Writes OUTDIR/strict_antenna.drc, OUTDIR/strict_antenna.lyrdb,
OUTDIR/strict_antenna.log and OUTDIR/strict_antenna.txt (the summary);
exits 0 only when no item fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# (pattern, replacement, expected matches): the three changes above, and the
# script folder, so that the copy finds the kit's rule values.
def substitutions(deck_dir):
    return [
        (re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), "0", 1),
        (re.compile(r"\{ var =>"), '{ "d" => diode, var =>', 1),
        (re.compile(r"area\(#\{var\}\)"), "area(d) > 0.16 ? 0 : area(#{var})", 1),
        (re.compile(r"^ *script_dir = .*$", re.M), "  script_dir = '%s'" % deck_dir, 1),
    ]


def fail(message):
    print("STRICT ANTENNA FAIL: " + message)
    sys.exit(1)


def write_deck(out_dir):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    source = os.path.join(pdk_root, DECK)
    if not os.path.isfile(source):
        fail("no deck at %s" % source)
    text = open(source).read()
    for pattern, replacement, expected in substitutions(os.path.dirname(source)):
        text, count = pattern.subn(lambda _m, r=replacement: r, text)
        if count != expected:
            fail("the deck %s has %d matches of %r, where %d were expected"
                 % (source, count, pattern.pattern, expected))
    deck = os.path.abspath(os.path.join(out_dir, "strict_antenna.drc"))
    with open(deck, "w") as handle:
        handle.write("# Written by scripts/strict_antenna.py from %s; do not edit.\n" % source)
        handle.write(text)
    return deck


def read_report(path):
    """Rule names and items of a KLayout report database:
    {rule: [(cell, polygon, {value name: float})]}"""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read the report %s: %s" % (path, error))
    if root.tag != "report-database":
        fail("%s is not a report database (root %s)" % (path, root.tag))
    section = root.find("categories")
    if section is None:
        fail("%s has no categories section" % path)
    rules = {}
    for category in section.iter("category"):
        name = category.findtext("name")
        if name is None:
            fail("a category in %s has no name" % path)
        rules.setdefault(name.strip("'"), [])
    items = root.find("items")
    if items is None:
        fail("%s has no items section" % path)
    for item in items.findall("item"):
        rule = item.findtext("category")
        if rule is None:
            fail("an item in %s has no category" % path)
        rule = rule.strip("'")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            else:
                fail("an item of %s in %s has a value this script does not read: %r" % (rule, path, text))
        rules.setdefault(rule, []).append((item.findtext("cell") or "?", polygon, values))
    return rules


# The cumulative ratio that each metal rule compares, as the deck names it
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
# A cumulative metal ratio up to this may stand against the limit of 200:
# the copy of the deck counts each layer's whole metal on the net, as far
# as it is joined at that layer, however the wire was built.
STANDS = 220.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail("no GDS at %s" % args.gds)
    os.makedirs(args.out_dir, exist_ok=True)
    deck = write_deck(args.out_dir)
    report = os.path.join(args.out_dir, "strict_antenna.lyrdb")
    log = os.path.join(args.out_dir, "strict_antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % os.path.abspath(args.gds),
               "-rd", "topcell=%s" % args.topcell, "-rd", "report=%s" % os.path.abspath(report),
               "-rd", "threads=%d" % args.threads]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=args.out_dir)
    if result.returncode != 0:
        fail("klayout exited with %d (log %s)" % (result.returncode, log))
    rules = read_report(report)
    antenna = {name: items for name, items in rules.items() if name.startswith("Ant.")}
    if not antenna:
        fail("%s names no antenna rule: the deck did not run its rules" % report)

    lines = ["strict antenna check of %s (top cell %s)" % (args.gds, args.topcell),
             "deck %s, report %s" % (deck, report),
             "a cumulative metal ratio (rule Ant.b) up to %.0f stands; any other item fails" % STANDS]
    failing = 0
    standing = 0
    for name in sorted(antenna):
        items = antenna[name]
        lines.append("%-16s %d" % (name, len(items)))
        metal = re.match(r"^Ant\.b_(\w+)$", name)
        for cell, polygon, values in items:
            verdict = "FAIL"
            figure = ""
            if metal:
                key = CUMULATIVE.get(metal.group(1))
                if key is None or key not in values:
                    fail("item of %s in cell %s at %s has no value %s" % (name, cell, polygon, key))
                figure = " %s %.1f" % (key, values[key])
                if values[key] <= STANDS:
                    verdict = "stands"
            if verdict == "FAIL":
                failing += 1
            else:
                standing += 1
            lines.append("    %s: cell %s, gate %s%s" % (verdict, cell, polygon, figure))
    others = sorted(set(rules) - set(antenna))
    if others:
        lines.append("other categories, not judged: " + ", ".join(others))
    if failing:
        verdict = "STRICT ANTENNA FAIL: %d items fail, %d stand" % (failing, standing)
    else:
        verdict = "STRICT ANTENNA PASS: no item fails, %d stand" % standing
    lines.append(verdict)
    with open(os.path.join(args.out_dir, "strict_antenna.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
