"""Drop of each rail at 1.25 times peak and its map, from the voltage files of the sign-off runs."""

import csv
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

# Static drop is linear in the load current, so the sign-off solve at the measured peak scales
PEAK_FACTOR = 1.25
NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour scale of each level's map, its share of the 3% limit at 1.25 times peak
SHARE_PCT = {"mvr_slice": 1.0, "mvr_cluster": 2.0}

# Bins of at least half a micron, so that each holds a few pins, drawn two pixels a side
BINS_ACROSS = 320
PIXELS_PER_BIN = 2
BAR_HEIGHT = 12


def fail(message):
    sys.exit(f"Error: {message}")


def require(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} is missing: {path}")
    return path


def tcl_word(value):
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s;\"]", text) or text == "" else text


# Peak power and feed of the run, from its report
def read_report(path):
    with open(require(path, "sign-off report")) as stream:
        report = json.load(stream)
    try:
        power_mw = float(report["figures"]["power_mw"])
        ir_check = report["checks"]["ir"]
        notes = ir_check["notes"]
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no power figure or ir check")
    if ir_check.get("status") not in ("pass", "fail", "open"):
        fail(f"{path}: the ir check did not run ({ir_check.get('status')})")
    feeds = [note for note in notes if note.startswith("static")]
    if len(feeds) != 1:
        fail(f"{path}: the ir check names no feed")
    odb_hash = next((value for key, value in report.get("inputs", {}).items() if key.endswith("final.odb")), None)
    if odb_hash is None:
        fail(f"{path} names no final database among its inputs")
    return power_mw, feeds[0], odb_hash[:12]


# The solver's own summary, which the voltage file must agree with
def read_log(path, net):
    fields = {}
    with open(require(path, "solver log")) as stream:
        for line in stream:
            match = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    for name in ("Net", "Total power", "Supply voltage", "Worstcase IR drop"):
        if name not in fields:
            fail(f"{path} has no '{name}' line in its IR report")
    if fields["Net"] != net:
        fail(f"{path} reports the net {fields['Net']}, not {net}")
    try:
        return {name: float(fields[name]) for name in ("Total power", "Supply voltage", "Worstcase IR drop")}
    except ValueError:
        fail(f"{path}: unparsed figure in its IR report")


# Outline of every macro master that the level's configuration lists
def macro_sizes(config_path):
    with open(require(config_path, "sign-off configuration"), "rb") as stream:
        config = tomllib.load(stream)
    sizes = {}
    for macro in config.get("macro", []):
        lef = require(os.path.expandvars(macro["lef"]), f"LEF of {macro['name']}")
        with open(lef) as stream:
            text = stream.read()
        match = re.search(r"MACRO\s+" + re.escape(macro["name"]) + r"\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
        if not match:
            fail(f"{lef} gives no size for {macro['name']}")
        sizes[macro["name"]] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    units = die = None
    blocks = {}
    with open(require(path, "sign-off DEF")) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(x) / units, float(y) / units
                    blocks[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line before its components")
    return (die[0] / units, die[1] / units), blocks


def read_pins(path):
    names, xs, ys, volts = [], [], [], []
    with open(require(path, "voltage file"), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                fail(f"{path}: unparsed line {reader.line_num}: {','.join(row)}")
            names.append(row[0].replace("\\", ""))
    if not names:
        fail(f"{path}: no pin voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


# Each pixel shows the worst drop of the pins inside it, from blue (none) to red at the level's share.
# Pixels over the share are white and pixels without a pin dark grey. A macro has one voltage in the
# file, that of its supply pins, which fills its outline.
def colour(fraction):
    stops = numpy.array([[0, 0, 255], [0, 255, 255], [0, 255, 0], [255, 255, 0], [255, 0, 0]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, die, xs, ys, drops, block_drops, limit):
    die_width, die_height = die
    bin_size = max(die_width / BINS_ACROSS, 0.5)
    width = max(1, int(numpy.ceil(die_width / bin_size)))
    height = max(1, int(numpy.ceil(die_height / bin_size)))
    columns = numpy.clip((xs / bin_size).astype(int), 0, width - 1)
    rows = numpy.clip(((die_height - ys) / bin_size).astype(int), 0, height - 1)
    worst = numpy.full((height, width), numpy.nan)
    order = numpy.argsort(drops)
    worst[rows[order], columns[order]] = drops[order]

    for (x_min, y_min, x_max, y_max), drop in block_drops:
        top = int((die_height - y_max) / bin_size)
        bottom = int(numpy.ceil((die_height - y_min) / bin_size))
        left = int(x_min / bin_size)
        right = int(numpy.ceil(x_max / bin_size))
        region = worst[top:bottom, left:right]
        worst[top:bottom, left:right] = numpy.where(numpy.isnan(region), drop, numpy.fmax(region, drop))

    pixels = numpy.full((height, width, 3), 40, numpy.uint8)
    filled = ~numpy.isnan(worst)
    fraction = numpy.where(filled, worst / limit, 0.0)
    pixels[filled] = colour(fraction[filled])
    pixels[filled & (fraction > 1.0)] = 255
    pixels = pixels.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)
    bar = numpy.full((BAR_HEIGHT, pixels.shape[1], 3), 40, numpy.uint8)
    bar[2:, :] = colour(numpy.linspace(0.0, 1.0, pixels.shape[1]))[None, :, :]
    write_png(path, numpy.concatenate([pixels, bar]))


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_maps.py OUT_DIR SLICE_SIGNOFF_DIR CLUSTER_SIGNOFF_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    lines = []

    # Reports and logs first, so that a run with a missing section fails before the large files are read
    levels = []
    for level, folder in (("mvr_slice", sys.argv[2]), ("mvr_cluster", sys.argv[3])):
        power_mw, feed, odb_hash = read_report(os.path.join(folder, "report.json"))
        logs = {net: read_log(os.path.join(folder, "ir", f"{net}.log"), net) for net in NETS}
        supply = logs["VDD"]["Supply voltage"]
        if supply <= 0.0:
            fail(f"{folder}/ir/VDD.log gives no supply voltage")
        for net in NETS:
            if abs(logs[net]["Total power"] * 1e3 - power_mw) > 0.01 * power_mw:
                fail(f"{folder}/ir/{net}.log solved {logs[net]['Total power'] * 1e3:.2f} mW, "
                     f"not the run's peak of {power_mw:.2f} mW")
        levels.append((level, folder, power_mw, feed, odb_hash, logs, supply))

    for level, folder, power_mw, feed, odb_hash, logs, supply in levels:
        die, blocks = read_def(os.path.join(folder, "layout", "final.def"),
                               macro_sizes(os.path.join("signoff", f"{level}.toml")))
        lines.append(["level", level, folder, "power_mw", f"{power_mw:.3f}", "supply", supply,
                      "odb", odb_hash, "feed", feed])

        for net in NETS:
            voltage_file = os.path.join(folder, "ir", f"{net}.voltage.csv")
            names, xs, ys, volts = read_pins(voltage_file)
            drops = supply - volts if net == "VDD" else volts

            # The file must hold the solver's worst pin
            index = int(numpy.argmax(drops))
            if abs(drops[index] - logs[net]["Worstcase IR drop"]) > 1e-5 + 0.005 * drops[index]:
                fail(f"{voltage_file}: worst pin {1e3 * drops[index]:.3f} mV, the log's worst "
                     f"{1e3 * logs[net]['Worstcase IR drop']:.3f} mV")

            scaled = PEAK_FACTOR * drops
            block_drops = []
            positions = {}
            for position, name in enumerate(names):
                if name in blocks:
                    positions.setdefault(name, []).append(position)
            for name, (master, box) in sorted(blocks.items()):
                matches = positions.get(name)
                if not matches:
                    fail(f"{voltage_file}: no voltage for the macro {name}")
                drop = max(scaled[position] for position in matches)
                block_drops.append((box, drop))
                lines.append(["block", level, net, name, master, f"{100.0 * drop / supply:.4f}", f"{1e3 * drop:.3f}"])

            png = os.path.join(out, f"{level}_{net}.png")
            draw_map(png, die, xs, ys, scaled, block_drops, SHARE_PCT[level] / 100.0 * supply)
            lines.append(["drop", level, net, f"{100.0 * scaled[index] / supply:.4f}", f"{1e3 * scaled[index]:.3f}",
                          names[index], f"{xs[index]:.2f}", f"{ys[index]:.2f}", len(names)])
            lines.append(["map", level, net, png])

    with open(os.path.join(out, "figures.txt"), "w") as stream:
        for line in lines:
            stream.write(" ".join(tcl_word(word) for word in line) + "\n")


if __name__ == "__main__":
    main()
