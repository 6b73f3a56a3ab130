#!/usr/bin/env python3
"""Check the SDC files that the flow writes between its stages.

Each stage of the flow reads the SDC that the stage before it wrote, not the
project's own. An exception whose pins were replaced after it was made (the
scan swap at the floorplan replaces every register) is written with an empty
-from, -through or -to list, and read back as a wider exception than the
project wrote: an empty -through before a -to list becomes a false path to
every pin of that list. This check fails on any timing exception in the given
files that has an option with no objects after it, and on a file that cannot
be read or holds no exception at all.

Usage: check_written_sdc.py FILE.sdc [FILE.sdc ...]
"""

import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
LISTS = ("-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through",
         "-to", "-rise_to", "-fall_to")


def statements(text):
    """Join continued lines and yield (line number, statement)."""
    start = None
    parts = []
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts)
        start = None
        parts = []
    if parts:
        yield start, " ".join(parts)


def empty_options(statement):
    """Options of a list kind that are followed by another option or by nothing."""
    words = statement.split()
    found = []
    for index, word in enumerate(words):
        if word not in LISTS:
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if not following or following.startswith("-") or re.fullmatch(r"\[list\s*\]|\{\s*\}", following):
            found.append(word)
    return found


def main(paths):
    if not paths:
        print("FAIL no SDC file given")
        return 1
    failures = 0
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failures += 1
            continue
        count = 0
        bad = []
        for number, statement in statements(text):
            command = statement.split()[0]
            if command not in EXCEPTIONS:
                continue
            count += 1
            empty = empty_options(statement)
            if empty:
                bad.append(f"line {number}: {command} with empty {', '.join(empty)}")
        if not count:
            print(f"FAIL {path}: no timing exception found")
            failures += 1
        elif bad:
            print(f"FAIL {path}: {len(bad)} of {count} exceptions lost their objects")
            for line in bad:
                print(f"     {line}")
            failures += 1
        else:
            print(f"PASS {path}: {count} exceptions, each with its objects")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
