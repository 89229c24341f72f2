"""Compare the ECO stage's last hold slack of each endpoint that it listed (reports/eco_endpoints.rpt)
with the slack of the finished layout, written by endpoint_hold.tcl (record eco-hold-1).

usage: eco_hold_compare.py ECO_ENDPOINTS FINAL_SLACKS [STARTING_SLACKS]
STARTING_SLACKS, also from endpoint_hold.tcl, gives the finished netlist's slack on the routed wires
that the ECO stage started from; the endpoints short on the finished layout are then counted by it.
"""
import statistics
import sys


def slacks(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}: cannot read line: {line.rstrip()}")
            table[fields[0]] = float(fields[1])
    if not table:
        sys.exit(f"{path}: no endpoint")
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    final = slacks(sys.argv[2])
    changes = []
    with open(sys.argv[1]) as stream:
        header = stream.readline().split()
        if header != ["endpoint", "extracted", "after_eco"]:
            sys.exit(f"{sys.argv[1]}: unexpected header {header}")
        for line in stream:
            name, _, after = line.split()
            if name in final:
                changes.append(final[name] - float(after))
    if not changes:
        sys.exit("no listed endpoint within 40 ps on the finished layout")
    changes.sort()
    count = len(changes)
    print(f"listed endpoints within 40 ps after finishing: {count}")
    print("finished minus ECO, ps: min %.1f, 5%% %.1f, median %.1f, 95%% %.1f, max %.1f" % (
        changes[0], changes[count // 20], statistics.median(changes), changes[-(count // 20) - 1],
        changes[-1]))
    short = [name for name, slack in final.items() if slack < 0]
    print(f"endpoints short on the finished layout: {len(short)}")
    if len(sys.argv) == 4:
        start = slacks(sys.argv[3])
        bands = {}
        for name in short:
            band = int(start[name] // 5) * 5 if name in start else None
            bands[band] = bands.get(band, 0) + 1
        for band in sorted(bands, key=lambda b: (b is None, b)):
            label = "40 or more" if band is None else f"{band} to {band + 5}"
            print(f"  short, starting slack {label} ps: {bands[band]}")


main()
