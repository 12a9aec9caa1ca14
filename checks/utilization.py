import argparse

from layout_reader import CheckError, fail, figure, finish, read_def, read_lef_macros

parser = argparse.ArgumentParser()
parser.add_argument("--tile-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tile-master", default="divot_tile")
parser.add_argument("--tiles", type=int, required=True, help="tile instances in the top")
parser.add_argument("--utilization", type=float, required=True, help="tile utilization target in percent")
parser.add_argument("--spread", type=float, default=2.0, help="allowed distance from the target, in points")
parser.add_argument("--channel", type=float, required=True, help="widest channel between tiles in um")
options = parser.parse_args()

try:
    macros = read_lef_macros(options.lef)
    tile = read_def(options.tile_def)
    top = read_def(options.top_def)
except CheckError as error:
    fail("utilization", error)
problems = []

# tile: standard cells with taps plus SRAMs over the core, which the rows span
if not tile["rows"]:
    fail("utilization", f"{options.tile_def} has no rows")
left = bottom = float("inf")
right = top_edge = float("-inf")
for site, x, y, across, up, step_x, step_y in tile["rows"]:
    if "SITE " + site not in macros:
        fail("utilization", f"no LEF view of site {site}")
    width, height = macros["SITE " + site][1:]
    left, bottom = min(left, x), min(bottom, y)
    right = max(right, x + (across - 1) * step_x + width)
    top_edge = max(top_edge, y + (up - 1) * step_y + height)
core_area = (right - left) * (top_edge - bottom)

used_area = 0.0
for name, master, place in tile["components"]:
    if master not in macros:
        fail("utilization", f"no LEF view of {master} ({name})")
    kind, width, height = macros[master]
    if kind in ("CORE SPACER", "CORE ANTENNACELL"):
        continue
    if place is None:
        fail("utilization", f"{name} is not placed")
    used_area += width * height
utilization = 100.0 * used_area / core_area
figure("tile_core_area_um2", f"{core_area:.1f}")
figure("tile_used_area_um2", f"{used_area:.1f}")
figure("tile_utilization_pct", f"{utilization:.2f}")
# the outline is sized for the target, so a tile packed denser than that
# fails as well as one left emptier
if abs(utilization - options.utilization) > options.spread:
    problems.append(f"tile utilization {utilization:.2f}%, target {options.utilization:g}% +-{options.spread:g}")

# top: the gaps between neighbouring tiles of a row
if options.tile_master not in macros:
    fail("utilization", f"no LEF view of {options.tile_master}")
width, height = macros[options.tile_master][1:]
rows = {}
for name, master, place in top["components"]:
    if master != options.tile_master:
        continue
    if place is None:
        fail("utilization", f"{name} is not placed")
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        fail("utilization", f"{name} is turned ({orientation}), which the tile rows never are")
    rows.setdefault(y, []).append((x, name))
placed = sum(len(row) for row in rows.values())
if placed != options.tiles:
    fail("utilization", f"{placed} tiles in {options.top_def}, {options.tiles} expected")

widest = 0.0
for y in sorted(rows):
    row = sorted(rows[y])
    for (x, name), (next_x, next_name) in zip(row, row[1:]):
        channel = next_x - (x + width)
        figure(f"channel_{name}_{next_name}_um", f"{channel:.3f}")
        widest = max(widest, channel)
        if channel < 0:
            problems.append(f"{name} overlaps {next_name} by {-channel:.3f} um")
        elif channel > options.channel:
            problems.append(f"channel between {name} and {next_name} is {channel:.3f} um, limit {options.channel:g} um")
if all(len(row) < 2 for row in rows.values()):
    fail("utilization", "no two tiles share a row, so there is no channel to measure")
figure("channel_max_um", f"{widest:.3f}")

finish("utilization", problems)
