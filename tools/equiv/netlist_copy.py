#!/usr/bin/env python3
# named output ports become wires, since the reference leaves them out, and
# pinless instances (fill and tap cells) go, since no library describes them
import argparse
import re
import sys


def tie_pins(text, specs):
    """Replace the connection of each named pin of each matching instance by
    a constant of zeros; every spec must tie at least one pin."""
    for spec in specs:
        pattern, rest = spec.rsplit("/", 1)
        pin, width = rest.split("=")
        name = re.escape(pattern).replace(r"\*", r"[^\s(]*")
        instance = re.compile(r"^\s*[A-Za-z_]\w*\s+\\?" + name + r"\s*\(", re.M)
        tied = 0
        position = 0
        while True:
            found = instance.search(text, position)
            if not found:
                break
            end = text.index(");", found.end())
            at = text.find("." + pin + "(", found.end(), end)
            if at < 0:
                position = end
                continue
            start = at + len(pin) + 2
            depth = 1
            index = start
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                index += 1
            text = text[:start] + f"{width}'b0" + text[index - 1:]
            tied += 1
            position = start
        if not tied:
            sys.exit(f"netlist_copy: no pin {pin} on an instance like {pattern}")
        print(f"netlist_copy: {pin} of {tied} instances like {pattern} tied to zeros")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-pin", action="append", default=[],
                        help="INSTANCE_PATTERN/PIN=WIDTH: drive that pin of every matching instance with zeros")
    parser.add_argument("--tie-only", action="store_true",
                        help="only tie pins, for a reference netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    text = tie_pins(text, args.tie_pin)
    if args.tie_only:
        with open(args.copy, "w") as copy:
            copy.write(text)
        return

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
