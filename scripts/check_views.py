#!/usr/bin/env python3
# Pins of the hand-off views against each other and against the pin order rule
# Usage: scripts/check_views.py HANDOFF_DIR
import re
import sys
from pathlib import Path

DESIGN = "pinega_bsu"
CORNERS = ("slow", "typical", "fast")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
GRID_LAYERS = ("M8", "M9")
EDGE_LAYERS = {"west": ("M4", "M6"), "south": ("M5",)}
TOLERANCE = 0.0005


class ViewError(Exception):
    pass


# A file position that is turned into a line number only for a message
class Where:
    def __init__(self, path, text, offset):
        self.path, self.text, self.offset = path, text, offset

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.offset) + 1}"


def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# Pin order rule
# West edge, south to north: the tags and handshakes of both streams and the report stream, then one band
# per beam, in_data[64k +: 64] and bs_data[64k +: 64]. South edge, west to east: scan_en, rst_n, clk,
# cfg_clk and the register port, with the 16 pairs of scan_in[k] and scan_out[k] among them in chain order.
# Where the pairs fall between the other pins is not part of the rule.
SCAN_PAIRS = [f"scan_{port}[{chain}]" for chain in range(16) for port in ("in", "out")]


def south_rule(names, others):
    pairs = iter(SCAN_PAIRS)
    rest = iter(others)
    expected = [next(pairs, "end") if name in SCAN_PAIRS else next(rest, "end") for name in names]
    return expected + list(pairs) + list(rest)


def order_rule():
    west = []
    for stream in ("in", "bs"):
        west += [f"{stream}_valid", f"{stream}_slot", *bits(f"{stream}_symbol", 0, 3), f"{stream}_panel",
                 *bits(f"{stream}_carrier", 0, 1), *bits(f"{stream}_subband", 0, 3)]
    west += ["rpt_valid", "rpt_ready", *bits("rpt_data", 0, 63)]
    for band in range(8):
        west += bits("in_data", 64 * band, 64 * band + 63) + bits("bs_data", 64 * band, 64 * band + 63)
    south = ["scan_en", "rst_n", "clk", "cfg_clk", "cfg_rst_n", "cfg_req", "cfg_write", *bits("cfg_addr", 0, 7),
             *bits("cfg_wdata", 0, 31), "cfg_ack", *bits("cfg_rdata", 0, 31)]
    return {"west": west, "south": south}


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    return path.read_text()


# LEF abstract
def read_lef(path):
    number = r"-?\d+(?:\.\d+)?"
    statements = [
        ("comment", r"#.*"),
        ("skip", r"(?:VERSION \S+|BUSBITCHARS \"..\"|DIVIDERCHAR \".\"|DATABASE MICRONS \d+|CLASS BLOCK"
                 r"|FOREIGN \S+ " + number + " " + number + r"|SYMMETRY [XY R90 ]+) ;"),
        ("skip", r"UNITS|END UNITS|END LIBRARY"),
        ("macro", r"MACRO (\S+)"),
        ("size", rf"SIZE ({number}) BY ({number}) ;"),
        ("pin", r"PIN (\S+)"),
        ("direction", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
        ("use", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
        ("port", r"PORT"),
        ("obstruction", r"OBS"),
        ("layer", r"LAYER (\S+) ;"),
        ("rect", rf"RECT +({number}) +({number}) +({number}) +({number}) ;"),
        ("end", r"END(?: (\S+))?"),
    ]
    statements = [(kind, re.compile(pattern + r"$")) for kind, pattern in statements]
    pins, obstructions = {}, {}
    macro = size = pin = layer = None
    section = None
    for number_line, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        for kind, pattern in statements:
            match = pattern.match(text)
            if match:
                break
        else:
            raise ViewError(f"{path}:{number_line}: unparsed line '{text}'")
        where = f"{path}:{number_line}"
        if kind == "macro":
            macro = match.group(1)
        elif kind == "size":
            size = (float(match.group(1)), float(match.group(2)))
        elif kind == "pin":
            pin = match.group(1)
            if pin in pins:
                raise ViewError(f"{where}: pin {pin} twice")
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif kind in ("direction", "use"):
            if section != "pin":
                raise ViewError(f"{where}: {kind} outside a pin")
            pins[pin][kind] = match.group(1)
        elif kind == "port":
            section = "port"
            layer = None
        elif kind == "obstruction":
            section = "obstruction"
            layer = None
        elif kind == "layer":
            if section not in ("port", "obstruction"):
                raise ViewError(f"{where}: layer outside a port or obstruction")
            layer = match.group(1)
        elif kind == "rect":
            if layer is None:
                raise ViewError(f"{where}: rectangle without a layer")
            rect = tuple(float(value) for value in match.groups())
            if section == "port":
                pins[pin]["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif kind == "end":
            name = match.group(1)
            if section == "port" and name is None:
                section = "pin"
            elif section == "pin" and name == pin:
                section = pin = None
            elif section == "obstruction" and name is None:
                section = None
            elif name not in ("UNITS", "LIBRARY", macro):
                raise ViewError(f"{where}: unexpected '{text}'")
    if macro != DESIGN or size is None:
        raise ViewError(f"{path}: no macro {DESIGN} with a size")
    return pins, obstructions, size


# Liberty
def liberty_tokens(path):
    text = read_text(path)
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
    position = 0
    for match in pattern.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ViewError(f"{path}:{line}: unparsed text")


def parse_liberty(path):
    tokens = list(liberty_tokens(path))
    text = None
    index = 0

    def fail(message):
        nonlocal text
        if text is None:
            text = read_text(path)
        position = tokens[index][1] if index < len(tokens) else len(text)
        raise ViewError(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected, '{token}' found")
        index += 1
        return token

    def peek():
        return tokens[index][0] if index < len(tokens) else None

    # A statement is a group, a complex attribute or a simple attribute
    def statement():
        name = take()
        if name in "(){}:;,":
            fail(f"unparsed '{name}'")
        if peek() == ":":
            take(":")
            value = take()
            if value in "(){}:;,":
                fail(f"no value for {name}")
            take(";")
            return {"name": name, "value": value.strip('"')}
        take("(")
        arguments = []
        while peek() != ")":
            argument = take()
            if argument in "(){}:;":
                fail(f"unparsed '{argument}' in {name}")
            if argument != ",":
                arguments.append(argument.strip('"'))
        take(")")
        if peek() == "{":
            take("{")
            children = []
            while peek() != "}":
                children.append(statement())
            take("}")
            return {"name": name, "arguments": arguments, "children": children}
        take(";")
        return {"name": name, "arguments": arguments}

    library = statement()
    if index != len(tokens):
        fail("text after the library group")
    if library["name"] != "library" or "children" not in library:
        raise ViewError(f"{path}: no library group")
    return library


def attribute(group, name):
    for child in group.get("children", []):
        if child["name"] == name and "value" in child:
            return child["value"]
    return None


def read_liberty(path):
    library = parse_liberty(path)
    children = library["children"]
    types = {}
    for group in children:
        if group["name"] == "type":
            low, high = sorted(int(attribute(group, key)) for key in ("bit_from", "bit_to"))
            types[group["arguments"][0]] = (low, high)
    cells = [group for group in children if group["name"] == "cell"]
    if [cell["arguments"] for cell in cells] != [[DESIGN]]:
        raise ViewError(f"{path}: the library must hold exactly the cell {DESIGN}")
    pins, supplies = {}, {}
    for group in cells[0]["children"]:
        if group["name"] == "pg_pin":
            supplies[group["arguments"][0]] = attribute(group, "pg_type")
        elif group["name"] == "pin":
            pins[group["arguments"][0]] = attribute(group, "direction")
        elif group["name"] == "bus":
            bus = group["arguments"][0]
            bus_type = attribute(group, "bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {bus} has no type")
            low, high = types[bus_type]
            members = {bit: attribute(group, "direction") for bit in bits(bus, low, high)}
            for member in group["children"]:
                if member["name"] == "pin":
                    if member["arguments"][0] not in members:
                        raise ViewError(f"{path}: {member['arguments'][0]} lies outside bus {bus}")
                    members[member["arguments"][0]] = attribute(member, "direction")
            pins.update(members)
    return pins, supplies


# Netlist ports, buses bit by bit
def read_netlist(path):
    text = read_text(path)
    pattern = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+"
                         r"|[()\[\]{}:;,.=]", re.S)
    statements, current, position = [], [], 0
    for match in pattern.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == ";":
            statements.append((current, match.start()))
            current = []
        elif token == "endmodule" and not current:
            statements.append(([token], match.start()))
        else:
            current.append(token)
    if position != len(text):
        raise ViewError(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed text")
    if current:
        raise ViewError(f"{path}: statement without its semicolon at the end")

    identifier = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
    module, header, declared, ports = None, [], [], {}
    for tokens, offset in statements:
        where = Where(path, text, offset)
        keyword = tokens[0] if tokens else ""
        if keyword == "module":
            if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
                raise ViewError(f"{where}: unparsed module header")
            module = tokens[1]
            if module == DESIGN:
                header = [token for token in tokens[3:-1] if token != ","]
        elif keyword in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            width = None
            if rest[:1] == ["["]:
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise ViewError(f"{where}: unparsed range")
                width = sorted((int(rest[1]), int(rest[3])))
                rest = rest[5:]
            names = rest[::2]
            if not names or any(not identifier.match(name) for name in names) or any(s != "," for s in rest[1::2]):
                raise ViewError(f"{where}: unparsed declaration")
            if keyword != "wire" and module == DESIGN:
                declared += names
                for name in names:
                    for bit in (bits(name, *width) if width else [name]):
                        if bit in ports:
                            raise ViewError(f"{where}: port {bit} twice")
                        ports[bit] = keyword
        elif keyword == "endmodule":
            module = None
        elif keyword == "assign":
            if "=" not in tokens:
                raise ViewError(f"{where}: unparsed assignment")
        elif len(tokens) >= 4 and identifier.match(tokens[0]) and identifier.match(tokens[1]) \
                and tokens[2] == "(" and tokens[-1] == ")":
            depth = 0
            for token in tokens[2:]:
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth < 0:
                    break
            if depth != 0:
                raise ViewError(f"{where}: unbalanced instance")
        else:
            raise ViewError(f"{where}: unparsed statement '{' '.join(tokens[:6])}'")
    if sorted(header) != sorted(declared):
        raise ViewError(f"{path}: the header of module {DESIGN} and its port declarations differ")
    return ports


# Pin order
def read_pin_order(path):
    rows = []
    columns = None
    row_pattern = re.compile(r"(west|south|east|north)\t(\d+)\t(\S+)\t(M\d)\t(\d+\.\d+)\t(\d+\.\d+)$")
    for number_line, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            if line.split() == ["#", "edge", "order", "pin", "layer", "x_um", "y_um"]:
                columns = number_line
            continue
        match = row_pattern.match(line)
        if not match:
            raise ViewError(f"{path}:{number_line}: unparsed line '{line}'")
        edge, order, pin, layer, x, y = match.groups()
        rows.append({"edge": edge, "order": int(order), "pin": pin, "layer": layer, "x": float(x), "y": float(y)})
    if columns is None:
        raise ViewError(f"{path}: no column line '# edge order pin layer x_um y_um'")
    return rows


def compare_pins(faults, name, pins, reference, reference_name):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        faults.append(f"{name}: {len(missing)} pins of {reference_name} missing, first {missing[:3]}")
    if extra:
        faults.append(f"{name}: {len(extra)} pins not in {reference_name}, first {extra[:3]}")
    flipped = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
    for pin in flipped[:5]:
        faults.append(f"{name}: {pin} is {pins[pin]}, {reference_name} has {reference[pin]}")
    if len(flipped) > 5:
        faults.append(f"{name}: {len(flipped) - 5} more pins with another direction")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(folder):
    faults = []
    lef_pins, obstructions, (width, height) = read_lef(folder / f"{DESIGN}.lef")

    # Abstract: blockage, supply pins on the chip grid
    for layer in BLOCKED_LAYERS:
        if not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width - TOLERANCE and rect[3] >= height - TOLERANCE
                   for rect in obstructions.get(layer, [])):
            faults.append(f"LEF: {layer} is not blocked over the whole block")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        if pin is None or pin["use"] != use:
            faults.append(f"LEF: no {use} pin {supply}")
            continue
        for layer in GRID_LAYERS:
            shapes = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
            if not shapes:
                faults.append(f"LEF: {supply} has no shape on {layer}")
            blocked = [rect for rect in obstructions.get(layer, []) for shape in shapes if overlaps(rect, shape)]
            if blocked:
                faults.append(f"LEF: {len(blocked)} obstructions on {layer} cover {supply}")

    # The same pins and directions in every view
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef = {name: (pin["direction"] or "").lower() for name, pin in signals.items()}
    supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    netlist = read_netlist(folder / f"{DESIGN}.v")
    views = {"netlist": netlist}
    for corner in CORNERS:
        views[f"{corner} Liberty"], liberty_supplies = read_liberty(folder / f"{DESIGN}_{corner}.lib")
        if liberty_supplies != supplies:
            faults.append(f"{corner} Liberty: supply pins {liberty_supplies}, the LEF has {supplies}")
    order = read_pin_order(folder / "pin_order.tsv")
    for name, pins in [("LEF", lef), *views.items(), ("pin_order.tsv", {row["pin"]: None for row in order})]:
        if not pins:
            raise ViewError(f"{name}: no pins")
    for name, pins in views.items():
        compare_pins(faults, name, pins, lef, "the LEF")
    compare_pins(faults, "pin_order.tsv", {row["pin"]: lef.get(row["pin"]) for row in order}, lef, "the LEF")
    duplicates = len(order) - len({row["pin"] for row in order})
    if duplicates:
        faults.append(f"pin_order.tsv: {duplicates} pins listed twice")

    # Pin order against its rule, and each LEF pin where the pin order puts it
    rule = order_rule()
    for edge in sorted({row["edge"] for row in order} - set(rule)):
        faults.append(f"pin_order.tsv: pins on the {edge} edge")
    for edge, expected in rule.items():
        rows = sorted((row for row in order if row["edge"] == edge), key=lambda row: row["order"])
        along = "y" if edge == "west" else "x"
        across = "x" if edge == "west" else "y"
        if [row["order"] for row in rows] != list(range(len(rows))):
            faults.append(f"pin_order.tsv: {edge} order numbers are not 0 to {len(rows) - 1}")
        names = [row["pin"] for row in rows]
        if edge == "south":
            expected = south_rule(names, expected)
            for chain in range(16):
                if (f"scan_in[{chain}]" in names and f"scan_out[{chain}]" in names and
                        names.index(f"scan_out[{chain}]") != names.index(f"scan_in[{chain}]") + 1):
                    faults.append(f"pin_order.tsv: scan_out[{chain}] does not sit next to scan_in[{chain}]")
        if names != expected:
            first = next((i for i, pair in enumerate(zip(names, expected)) if pair[0] != pair[1]),
                         min(len(names), len(expected)))
            faults.append(f"pin_order.tsv: {edge} edge breaks the order rule at position {first}"
                          f" ({names[first] if first < len(names) else 'end'},"
                          f" rule {expected[first] if first < len(expected) else 'end'})")
        for before, after in zip(rows, rows[1:]):
            if after[along] <= before[along]:
                faults.append(f"pin_order.tsv: {after['pin']} does not follow {before['pin']} along the {edge} edge")
        placed = []
        for row in rows:
            if row["layer"] not in EDGE_LAYERS[edge]:
                faults.append(f"pin_order.tsv: {row['pin']} on {row['layer']} on the {edge} edge")
            if abs(row[across]) > TOLERANCE:
                faults.append(f"pin_order.tsv: {row['pin']} is off the {edge} edge")
            pin = signals.get(row["pin"])
            if pin is None:
                continue
            if len(pin["shapes"]) != 1:
                faults.append(f"LEF: {row['pin']} has {len(pin['shapes'])} shapes")
                continue
            layer, (x0, y0, x1, y1) = pin["shapes"][0]
            center = {"x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
            low = x0 if edge == "west" else y0
            if layer != row["layer"]:
                faults.append(f"LEF: {row['pin']} on {layer}, pin_order.tsv has {row['layer']}")
            if abs(low) > TOLERANCE:
                faults.append(f"LEF: {row['pin']} does not touch the {edge} edge")
            if abs(center[along] - row[along]) > TOLERANCE:
                faults.append(f"LEF: {row['pin']} at {along} {center[along]:.3f}, pin_order.tsv has {row[along]:.3f}")
            placed.append((center[along], row["pin"]))
        sequence = [name for _, name in sorted(placed)]
        listed = [name for _, name in placed]
        if sequence != listed:
            first = next(i for i, pair in enumerate(zip(sequence, listed)) if pair[0] != pair[1])
            faults.append(f"LEF: along the {edge} edge {sequence[first]} comes where pin_order.tsv has {listed[first]}")
    counts = {edge: sum(row["edge"] == edge for row in order) for edge in rule}
    return faults, len(signals), counts


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_views.py HANDOFF_DIR")
    try:
        faults, signals, counts = check(Path(sys.argv[1]))
    except ViewError as error:
        print(f"CHECK-VIEWS FAIL {error}")
        return 1
    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if faults:
        print(f"CHECK-VIEWS FAIL {len(faults)} faults")
        return 1
    print(f"CHECK-VIEWS PASS {signals} signal pins ({counts['west']} west, {counts['south']} south) agree in the LEF,"
          f" the netlist, the {', '.join(CORNERS)} Liberty and pin_order.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
