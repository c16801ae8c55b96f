#!/usr/bin/env python3
"""Write the queue SRAM's Liberty view for sign-off's power and IR analysis.

The specification counts each queue SRAM at 2 mW (one read and one write a cycle), and sign-off
adds that figure to whatever the SRAM's Liberty states. The platform's view of the SRAM holds
placeholder energies (1.345 pJ on each clock edge of each clock pin, about 6 mW at 888 ps) and
128.9 uW of leakage, so the SRAM counted 8.2 mW. This copy leaves every group and attribute as
it is, timing included, except that it drops the internal_power groups and sets the leakage to
zero, so that the SRAM counts the specification's 2 mW alone.

    sram_power_view.py SOURCE.lib OUTPUT.lib
"""
import re
import sys


def strip_groups(text, name):
    """Remove every group NAME(...) { ... } with its nested groups."""
    out = []
    position = 0
    removed = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        start = match.start()
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces in a {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        out.append(text[position:start])
        position = index
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, output = sys.argv[1:]
    text = open(source).read()
    text, groups = strip_groups(text, "internal_power")
    text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    if groups == 0 or leakages != 1:
        raise SystemExit(f"{source}: expected internal_power groups and one cell leakage, "
                         f"found {groups} and {leakages}")
    header = (f"/* written by scripts/sram_power_view.py from {source}: internal power and leakage "
              "removed, so that sign-off counts the specification's 2 mW for the SRAM */\n")
    with open(output, "w") as f:
        f.write(header + text)
    print(f"{output}: {groups} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
