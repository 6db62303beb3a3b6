# Pin and pad tables against the pinout

import re
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
PINOUT = ROOT / "doc" / "pinout.rst"
INTERFACE = ROOT / "doc" / "interface.rst"
SPECIFICATION = ROOT / "doc" / "specification.rst"
CASES = ROOT / "tests" / "cases"

PAD_COUNT = 78
PINOUT_COLUMNS = ["No.", "Side", "Net", "Direction", "Pad cell", "Supply", "X (um)", "Y (um)"]
INTERFACE_DIRECTIONS = {"in": "in", "out": "out", "out (tri-state)": "tri-state out"}
SUPPLY_PAIRS = {"core": ("VDD", "VSS"), "I/O": ("IOVDD", "IOVSS")}


@pytest.fixture
def report(capsys):
    def emit(text):
        with capsys.disabled():
            print(f"  {text}", flush=True)
    return emit


def read_pinout(path):
    lines = Path(path).read_text().splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+ *", line)]
    assert len(rules) == 3, f"{path}: expected one simple table with three rule lines, found {len(rules)}"

    # Take the columns from the rule line
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    split = lambda line: [line[start:(end if number < len(spans) - 1 else None)].strip()
                          for number, (start, end) in enumerate(spans)]
    header = split(lines[rules[0] + 1])
    assert header == PINOUT_COLUMNS, f"{path}: columns {header}, expected {PINOUT_COLUMNS}"
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        row = dict(zip(header, split(line)))
        row["No."] = int(row["No."])
        rows.append(row)
    return rows


def section(path, title):
    text = Path(path).read_text()
    match = re.search(rf"^{re.escape(title)}\n-{{3,}}\n(.*?)(?=^[^\n]+\n[-=]{{3,}}\n|\Z)", text, re.M | re.S)
    assert match, f"{path}: no section \"{title}\""
    return match.group(1)


def list_table(text, where):
    start = text.find(".. list-table::")
    assert start >= 0, f"{where}: no list-table"
    rows = []
    for line in text[start:].splitlines()[1:]:
        if re.match(r"^\s*\* -", line):
            rows.append([line.split("* -", 1)[1].strip()])
        elif re.match(r"^\s+-( |$)", line) and rows:
            rows[-1].append(line.strip()[1:].strip())
        elif line.strip() and not line.startswith(" ") and rows:
            break
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    assert len(rows) > 1, f"{where}: the list-table has no rows"
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def pin_names(cell, where):
    """Bit-level names of the literal pins in a table cell, with each bus's name and width."""
    literals = re.findall(r"``([^`]+)``", cell)
    assert literals, f"{where}: no pin name in \"{cell}\""
    pins = []
    for literal in literals:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", literal)
        if bus:
            name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            pins += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            assert re.fullmatch(r"\w+", literal), f"{where}: cannot read pin \"{literal}\""
            pins.append(literal)
    return pins


def bus_of(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def width_disagreements(documented, pinout, document):
    buses = {}
    for source, pins in (("documented", documented), ("pinout", pinout)):
        for pin in pins:
            name, bit = bus_of(pin)
            buses.setdefault(name, {"documented": set(), "pinout": set()})[source].add(bit)
    messages = []
    for name, bits in sorted(buses.items()):
        if bits["documented"] == bits["pinout"]:
            continue
        if not bits["pinout"]:
            messages.append(f"{name}: in {document}, no pad in doc/pinout.rst")
        elif not bits["documented"]:
            messages.append(f"{name}: in doc/pinout.rst, not in {document}")
        else:
            missing = sorted(bit for bit in bits["documented"] - bits["pinout"] if bit is not None)
            extra = sorted(bit for bit in bits["pinout"] - bits["documented"] if bit is not None)
            detail = [f"no pad for bits {missing}"] * bool(missing) + [f"extra bits {extra}"] * bool(extra)
            messages.append(f"{name}: {len(bits['documented'])} bits in {document}, {len(bits['pinout'])} in "
                            f"doc/pinout.rst, {' and '.join(detail) or 'bus and single pin mixed'}")
    return messages


def interface_disagreements(rows):
    where = "doc/interface.rst (Pins)"
    table = list_table(section(INTERFACE, "Pins"), where)
    documented = {}
    messages = []
    for entry in table:
        direction = INTERFACE_DIRECTIONS.get(entry["Direction"])
        if direction is None:
            messages.append(f"{entry['Pin']}: unknown direction \"{entry['Direction']}\" in {where}")
        for pin in pin_names(entry["Pin"], where):
            documented[pin] = (entry["Side"].lower(), direction)
    signals = {row["Net"]: row for row in rows if row["Direction"] != "supply"}
    messages += width_disagreements(documented, signals, where)

    # Side and direction of every pin in both
    for pin in sorted(set(documented) & set(signals)):
        side, direction = documented[pin]
        if side != signals[pin]["Side"]:
            messages.append(f"{pin}: side {side} in {where}, {signals[pin]['Side']} in doc/pinout.rst "
                            f"(pad {signals[pin]['No.']})")
        if direction is not None and direction != signals[pin]["Direction"]:
            messages.append(f"{pin}: direction {direction} in {where}, {signals[pin]['Direction']} in "
                            f"doc/pinout.rst (pad {signals[pin]['No.']})")
    return messages


def specification_disagreements(rows):
    where = "doc/specification.rst (Pads and floorplan)"
    table = list_table(section(SPECIFICATION, "Pads and floorplan"), where)
    messages = []
    sides = {entry["Side"].lower() for entry in table}
    for side in sorted({row["Side"] for row in rows} - sides):
        messages.append(f"{side}: pads in doc/pinout.rst, no row in {where}")
    for entry in table:
        side = entry["Side"].lower()
        here = [row for row in rows if row["Side"] == side]

        # Signals of the side
        documented = pin_names(entry["Signals"], f"{where}, {side}")
        signals = [row["Net"] for row in here if row["Direction"] != "supply"]
        messages += [f"{side} side, {message}" for message in width_disagreements(documented, signals, where)]

        # Supply pairs of the side
        stated = {domain: 0 for domain in SUPPLY_PAIRS}
        for count, domain in re.findall(r"(\d+) (core|I/O) pairs?", entry["Supplies"]):
            stated[domain] = int(count)
        nets = Counter(row["Net"] for row in here if row["Direction"] == "supply")
        for domain, (power, ground) in SUPPLY_PAIRS.items():
            if nets[power] != nets[ground]:
                messages.append(f"{side}: {nets[power]} {power} and {nets[ground]} {ground} pads in "
                                f"doc/pinout.rst do not form pairs")
            elif nets[power] != stated[domain]:
                messages.append(f"{side}: {stated[domain]} {domain} pairs in {where}, {nets[power]} in "
                                f"doc/pinout.rst")
        others = set(nets) - {net for pair in SUPPLY_PAIRS.values() for net in pair}
        if others:
            messages.append(f"{side}: supply pads on {sorted(others)} in doc/pinout.rst")

        # Pad count of the side
        if int(entry["Pads"]) != len(here):
            messages.append(f"{side}: {entry['Pads']} pads in {where}, {len(here)} in doc/pinout.rst")
    return messages


def test_pinout_table(report):
    rows = read_pinout(PINOUT)
    report(f"doc/pinout.rst: {len(rows)} pads")
    assert len(rows) == PAD_COUNT, f"doc/pinout.rst has {len(rows)} pads, expected {PAD_COUNT}"
    assert [row["No."] for row in rows] == list(range(1, PAD_COUNT + 1)), "pads are not numbered 1 to 78 in order"
    nets = Counter(row["Net"] for row in rows if row["Direction"] != "supply")
    assert all(count == 1 for count in nets.values()), f"signals on more than one pad: {nets.most_common(3)}"


def test_interface_pins(report):
    messages = interface_disagreements(read_pinout(PINOUT))
    report(f"doc/interface.rst Pins against doc/pinout.rst: {len(messages)} disagreements")
    assert not messages, "doc/interface.rst disagrees with doc/pinout.rst:\n" + "\n".join(messages)


def test_specification_pads(report):
    messages = specification_disagreements(read_pinout(PINOUT))
    report(f"doc/specification.rst pad table against doc/pinout.rst: {len(messages)} disagreements")
    assert not messages, "doc/specification.rst disagrees with doc/pinout.rst:\n" + "\n".join(messages)


# Each bad pinout changes one pad and must give exactly these disagreements
BAD_PINOUTS = {
    "pinout_wrong_side.rst": {
        "interface": ["ro_valid: side east in doc/interface.rst (Pins), north in doc/pinout.rst (pad 35)"],
        "specification": [
            "east side, ro_valid: in doc/specification.rst (Pads and floorplan), no pad in doc/pinout.rst",
            "east: 25 pads in doc/specification.rst (Pads and floorplan), 24 in doc/pinout.rst",
            "north side, ro_valid: in doc/pinout.rst, not in doc/specification.rst (Pads and floorplan)",
            "north: 12 pads in doc/specification.rst (Pads and floorplan), 13 in doc/pinout.rst",
        ],
    },
    "pinout_wrong_direction.rst": {
        "interface": ["tdo: direction tri-state out in doc/interface.rst (Pins), out in doc/pinout.rst (pad 11)"],
        "specification": [],
    },
}


@pytest.mark.parametrize("case", sorted(BAD_PINOUTS))
def test_bad_pinout_fails(case, report):
    rows = read_pinout(CASES / case)
    expected = BAD_PINOUTS[case]
    found = {"interface": interface_disagreements(rows), "specification": specification_disagreements(rows)}
    for document in ("interface", "specification"):
        report(f"{case}: {len(found[document])} {document} disagreements, as expected"
               if sorted(found[document]) == sorted(expected[document]) else f"{case}: {document} differs")
        assert sorted(found[document]) == sorted(expected[document]), \
            f"{case}, {document}: got {found[document]}, expected {expected[document]}"
