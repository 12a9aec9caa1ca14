#!/usr/bin/env python3
# named output ports become wires, since the reference leaves them out, and
# pinless instances (fill and tap cells) go, since no library describes them
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # port list of the first module
    start = text.index("(", text.index("module "))
    end = text.index(");", start)
    ports = [name.strip() for name in text[start + 1:end].split(",")]
    missing = [name for name in args.remove_port if name not in ports]
    if missing:
        sys.exit(f"netlist_copy: no port {' '.join(missing)} in {args.netlist}")
    ports = [name for name in ports if name not in args.remove_port]
    text = text[:start + 1] + ",\n    ".join(ports) + text[end:]

    for name in args.remove_port:
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;",
                      rf"\1wire\2 {name};", text, count=1, flags=re.M)

    # pinless instances
    text, dropped = re.subn(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"netlist_copy: {len(args.remove_port)} ports made wires, {dropped} pinless instances dropped")


if __name__ == "__main__":
    main()
