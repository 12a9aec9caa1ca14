import argparse
import re

from layout_reader import CheckError, fail, figure, finish, read_def, read_lef_macros

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
options = parser.parse_args()

try:
    macros = read_lef_macros(options.lef)
    layout = read_def(options.def_file)
except CheckError as error:
    fail("slvt", error)

# fill, decap, taps and antenna cells are no logic and are not counted
physical = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "CORE ENDCAP")
counts = {}
unknown = set()
for name, master, place in layout["components"]:
    if master not in macros:
        unknown.add(master)
        continue
    kind = macros[master][0]
    if not kind.startswith("CORE") or kind in physical:
        continue
    flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not flavour:
        fail("slvt", f"cell {name} is a {master}, whose threshold flavour is unknown")
    counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
if unknown:
    fail("slvt", f"no LEF view of {', '.join(sorted(unknown)[:5])}")

total = sum(counts.values())
if total == 0:
    fail("slvt", f"{options.def_file} holds no standard cell")
share = 100.0 * counts.get("SL", 0) / total
level = layout["design"]
figure(f"{level}_cells", total)
for flavour in ("L", "R", "SL"):
    figure(f"{level}_{flavour.lower()}vt_cells", counts.get(flavour, 0))
figure(f"{level}_slvt_pct", f"{share:.2f}")

problems = []
if share > options.limit:
    problems.append(f"{share:.2f}% of {total} cells are SLVT, limit {options.limit:g}%")
finish(f"slvt {level}", problems)
