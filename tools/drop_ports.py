"""Copy a flat netlist with the named output ports turned into wires.

The equivalence check compares the netlist with a reference that lacks
the scan outputs, so the copy must lack them too.
"""
import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = ", ".join(p for p in ports if p not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\])?\s*)" + re.escape(name) + r"\s*;",
                              r"wire\1" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


if __name__ == "__main__":
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
