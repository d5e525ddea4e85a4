#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence check."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_output.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\\?\S+?\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"{source}: no output declaration of {port}")
    open(copy, "w").write(text)


if __name__ == "__main__":
    main()
