#!/usr/bin/env python3
"""Write a copy of a macro's Liberty view with its power tables taken out.

The kit's macro views carry placeholder clock-pin energy, about 2.9 mW a clock
pin at the core clock, which would come on top of the 2 mW that the
specification counts for each macro. Sign-off's power and IR-drop checks read
the copy, and the 2 mW are added there. Timing tables are kept as they are.
The copy is written at run time into the build folder, never into the
repository.

usage: macro_views.py SOURCE.lib OUTPUT.lib
"""
import re
import sys

GROUPS = ("internal_power", "leakage_power")


def strip_groups(text):
    """Remove every internal_power and leakage_power group, braces matched."""
    pattern = re.compile(r"\b(%s)\s*\(\s*\)\s*\{" % "|".join(GROUPS))
    out = []
    pos = 0
    removed = 0
    while True:
        match = pattern.search(text, pos)
        if not match:
            out.append(text[pos:])
            break
        out.append(text[pos:match.start()])
        depth = 1
        i = match.end()
        while depth:
            if i >= len(text):
                sys.exit("macro_views: unbalanced braces after %s at offset %d"
                         % (match.group(1), match.start()))
            if text[i] == "{":
                depth += 1
            elif text[i] == "}":
                depth -= 1
            i += 1
        pos = i
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, output = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    stripped, removed = strip_groups(text)
    if removed == 0:
        sys.exit("macro_views: %s has no power group to remove" % source)
    if re.search(r"\b(%s)\b" % "|".join(GROUPS), stripped):
        sys.exit("macro_views: a power group is left in %s" % output)
    with open(output, "w") as stream:
        stream.write("/* Written by scripts/macro_views.py from %s, power tables removed */\n"
                     % source)
        stream.write(stripped)
    print("macro_views: %s, %d power groups removed" % (output, removed))


if __name__ == "__main__":
    main()
