import argparse

from layout_reader import CheckError, fail, figure, finish, read_text

parser = argparse.ArgumentParser()
parser.add_argument("--arrivals", required=True, help="clock arrival at every register and SRAM clock pin")
parser.add_argument("--skew", type=float, required=True, help="largest spread of arrivals in ps")
parser.add_argument("--insertion", type=float, required=True, help="latest arrival in ps")
options = parser.parse_args()

try:
    lines = read_text(options.arrivals).splitlines()
except CheckError as error:
    fail("clock", error)
if not lines or lines[0].split("\t") != ["pin", "clock", "arrival_ps"]:
    fail("clock", f"{options.arrivals} has no header line")

clocks = {}
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 3:
        fail("clock", f"{options.arrivals} line {number}: cannot read '{line}'")
    pin, clock, arrival = fields
    if clock == "-":
        fail("clock", f"{pin} is clocked by no clock or by several")
    try:
        clocks.setdefault(clock, []).append((float(arrival), pin))
    except ValueError:
        fail("clock", f"{options.arrivals} line {number}: no arrival for {pin}")
if not clocks:
    fail("clock", f"{options.arrivals} lists no clock pin")

problems = []
for clock, arrivals in sorted(clocks.items()):
    arrivals.sort()
    earliest, first = arrivals[0]
    latest, last = arrivals[-1]
    skew = latest - earliest
    figure(f"clock_{clock}_pins", len(arrivals))
    figure(f"clock_{clock}_earliest_ps", f"{earliest:.1f}")
    figure(f"clock_{clock}_insertion_ps", f"{latest:.1f}")
    figure(f"clock_{clock}_skew_ps", f"{skew:.1f}")
    print(f"{clock}: earliest {first}, latest {last}")
    if skew > options.skew:
        problems.append(f"{clock} skew {skew:.1f} ps over {len(arrivals)} pins, limit {options.skew:g} ps")
    if latest > options.insertion:
        problems.append(f"{clock} insertion delay {latest:.1f} ps at {last}, limit {options.insertion:g} ps")
finish("clock", problems)
