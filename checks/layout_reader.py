import os
import re
import sys


class CheckError(Exception):
    pass


def fail(name, reason):
    print(f"FAIL {name}: {reason}")
    sys.exit(1)


def finish(name, problems):
    if problems:
        for problem in problems:
            print(f"FAIL {name}: {problem}")
        sys.exit(1)
    print(f"PASS {name}")


def figure(name, value):
    print(f"FIGURE {name} {value}")


def read_text(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing input {path or '(no path given)'}")
    with open(path, errors="replace") as handle:
        return handle.read()


def statements(text):
    """Splits a LEF or DEF section into statements ending in ';'."""
    return [part.split() for part in text.split(";") if part.strip()]


def read_lef_macros(paths):
    """Class and size in um of every macro and site in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if len(words) == 2 and (words[0] == "MACRO" or words[0] == "SITE" and name is None):
                name = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                macros[name] = ["SITE" if words[0] == "SITE" else None, None, None]
            elif name and words[:1] == ["CLASS"] and macros[name][0] is None:
                macros[name][0] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
                macros[name][1:] = [float(words[1]), float(words[3])]
            elif name and words == ["END", name.split()[-1]]:
                if None in macros[name]:
                    raise CheckError(f"{path}: {name} has no CLASS or SIZE")
                name = None
    unfinished = [name for name, value in macros.items() if None in value]
    if unfinished or not any(not name.startswith("SITE ") for name in macros):
        raise CheckError(f"cannot read the LEF files: {unfinished[0] if unfinished else 'no macro'}")
    return {name: tuple(value) for name, value in macros.items()}


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Units, die box, rows and placed components of a DEF file."""
    text = read_text(path)
    head = text[:text.find("COMPONENTS")] if "COMPONENTS" in text else text
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", head, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    layout = {"design": None, "die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": []}
    design = re.search(r"^DESIGN\s+(\S+)\s*;", head, re.M)
    layout["design"] = design.group(1) if design else None

    for line in re.findall(r"^ROW\s+.*$", head, re.M):
        row = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
        if not row:
            raise CheckError(f"{path}: cannot read '{line.strip()}'")
        site = row.group(1)
        x, y, across, up, step_x, step_y = (int(value) for value in row.groups()[1:])
        layout["rows"].append((site, x / scale, y / scale, across, up, step_x / scale, step_y / scale))

    count, body = section(text, "COMPONENTS", path)
    for words in statements(body):
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        layout["components"].append((words[1], words[2], place))
    if len(layout["components"]) != count:
        raise CheckError(f"{path}: {len(layout['components'])} components read, {count} declared")
    return layout
