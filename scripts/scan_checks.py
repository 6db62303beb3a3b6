"""Scan chain checks"""

import os
import re
import sys

import odb

CHAINS = 8
LENGTH_SPREAD = 8
WIRING_LIMIT_PERCENT = 5.0
# In scan capture the tail flop is timed through its readout pad to the next clk edge, so a long
# wire to its scan-out buffer shows as output setup and port skew.
TAIL_DISTANCE_LIMIT_UM = 200
FIRST_STAGE = re.compile(r"sync.*[./]stage\[0\]")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SUPPLY = ("POWER", "GROUND")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  PASS {message}")


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def net_points(net, skip=()):
    points = [pin_point(iterm) for iterm in net.getITerms()
              if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in skip]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return points


def half_perimeter(points):
    if len(points) < 2:
        return 0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def clock_source(net):
    """The cell at the root of a clock net, past buffers, delay cells, inverters and clock gates,
    with the number of inversions on the way."""
    inversions = 0
    for _ in range(100):
        if net is None:
            return None, inversions
        driver = driver_of(net)
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|inv|dlygate\w*)_", master):
            inversions += master.startswith("sg13g2_inv_")
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_s?lgcp_", master):
            net = inst.findITerm("CLK").getNet()
        else:
            return inst, inversions
    return None, inversions


class Design:
    def __init__(self, block):
        self.block = block
        self.clk_pad = None
        for iterm in block.findBTerm("clk").getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                self.clk_pad = iterm.getInst()
        self.adc_mux = None
        self.scan_outs = {}
        self.flops = []
        for inst in block.getInsts():
            name = inst.getName()
            master = inst.getMaster().getName()
            if "adc_clock_mux" in name and master.startswith("sg13g2_mux2_"):
                self.adc_mux = inst
            match = re.search(r"u_scan_out_(\d+)$", name)
            if match and master.startswith("sg13g2_buf_"):
                self.scan_outs[int(match.group(1))] = inst
            if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None:
                self.flops.append(inst)

    def domain(self, inst, pin):
        source, inversions = clock_source(inst.findITerm(pin).getNet())
        if source is None:
            name = "none"
        elif self.clk_pad is not None and source.getName() == self.clk_pad.getName():
            name = "clk"
        elif self.adc_mux is not None and source.getName() == self.adc_mux.getName():
            name = "adc"
        else:
            name = source.getName()
        return name, inversions % 2


def scan_loads(net, scan_outs, held):
    """Pins on a net that continue a chain: SCD of a scan flop on a chained tree, D of a lockup
    latch, A of a scan-out buffer."""
    loads = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SCD":
            if inst.getName() not in held:
                loads.append(("flop", iterm))
        elif pin == "D" and master.startswith("sg13g2_dllrq_"):
            loads.append(("lockup", iterm))
        elif pin == "A" and inst.getName() in scan_outs:
            loads.append(("out", iterm))
    return loads


def follow(net, scan_outs, held, repeaters=()):
    """Scan loads of a net, also behind the buffers and inverters that repair put on it."""
    found = [(kind, iterm, repeaters) for kind, iterm in scan_loads(net, scan_outs, held)]
    if len(repeaters) > 20:
        return found
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if (iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName())
                and inst.getName() not in scan_outs):
            output = driver_pin(inst)
            if output is not None and output.getNet() is not None:
                found += follow(output.getNet(), scan_outs, held, repeaters + (inst,))
    return found


def driver_pin(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def walk(design, chain, start_net, held):
    """Follow one chain from its scan-in net; returns the elements and the links."""
    out_names = {inst.getName(): index for index, inst in design.scan_outs.items()}
    elements = []
    links = []
    seen = set()
    net = start_net
    while True:
        loads = follow(net, out_names, held)
        source = driver_of(net)
        if not loads:
            fail(f"chain {chain}: net {net.getName()} after {len(elements)} elements has no scan load")
            return elements, links, False
        if len(loads) > 1:
            names = ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for _, iterm, _ in loads[:3])
            fail(f"chain {chain}: net {net.getName()} branches to {names}")
            return elements, links, False
        kind, iterm, repeaters = loads[0]
        inversions = sum(inst.getMaster().getName().startswith("sg13g2_inv_") for inst in repeaters)
        if inversions % 2:
            fail(f"chain {chain}: {iterm.getInst().getName()} gets inverted scan data")
        links.append((iterm.getNet(), source, iterm))
        inst = iterm.getInst()
        if kind == "out":
            if out_names[inst.getName()] != chain:
                fail(f"chain {chain}: ends in {inst.getName()}")
                return elements, links, False
            return elements, links, True
        if inst.getName() in seen:
            fail(f"chain {chain}: loops back to {inst.getName()}")
            return elements, links, False
        seen.add(inst.getName())
        elements.append((kind, inst))
        net = inst.findITerm("Q").getNet()
        if net is None:
            fail(f"chain {chain}: {inst.getName()} has no output net")
            return elements, links, False


def terminal_loads(net, stops, repeaters=()):
    """Input pins and ports that a net reaches, seen through the buffers and inverters that
    repair put on it."""
    found = [(None, bterm.getName(), repeaters) for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = driver_pin(inst)
        if (REPEATER.match(inst.getMaster().getName()) and inst.getName() not in stops
                and output is not None and output.getNet() is not None and len(repeaters) < 20):
            found += terminal_loads(output.getNet(), stops, repeaters + (inst,))
        else:
            found.append((inst, iterm.getMTerm().getName(), repeaters))
    return found


def check_synchronizers(design):
    """Each synchronizer's first stage drives its own second stage (D and SCD) and nothing else."""
    stops = {inst.getName() for inst in design.scan_outs.values()}
    stages = [inst for inst in design.block.getInsts()
              if FIRST_STAGE.search(plain(inst.getName())) and inst.findITerm("Q") is not None]
    if not stages:
        fail("no synchronizer first stage found")
        return
    problems = 0
    buffered = 0
    for inst in stages:
        net = inst.findITerm("Q").getNet()
        loads = terminal_loads(net, stops) if net is not None else []

        # Take the flop of the same synchronizer, or else the only flop on D, as the second stage
        data_loads = [load for load, pin, _ in loads if load is not None and pin == "D"]
        prefix = plain(inst.getName()).split("stage[0]")[0] + "stage[1]"
        second = next((load for load in data_loads if plain(load.getName()).startswith(prefix)),
                       data_loads[0] if len(data_loads) == 1 else None)
        if second is None:
            fail(f"{inst.getName()} drives no second stage")
            problems += 1
            continue
        others = [f"{load.getName() if load is not None else 'port'}/{pin}" for load, pin, _ in loads
                  if load is None or load.getName() != second.getName() or pin not in ("D", "SCD")]
        if others:
            fail(f"{inst.getName()} drives {', '.join(others[:3])} besides its second stage")
            problems += 1
            continue
        buffered += any(repeaters for _, _, repeaters in loads)
        print(f"  info {plain(inst.getName())} -> {plain(second.getName())}")
    if problems == 0:
        passed(f"{len(stages)} synchronizer first stages each drive only their own second stage"
               f" ({buffered} through repair buffers)")


def check_lockups(design, chain, elements):
    """A lockup latch at every change of clock domain and nowhere else."""
    problems = 0
    crossings = 0
    previous = None
    pending = []
    for kind, inst in elements:
        if kind == "lockup":
            pending.append(inst)
            continue
        domain = design.domain(inst, "CLK")
        if previous is not None:
            previous_domain = design.domain(previous, "CLK")
            if previous_domain[0] != domain[0]:
                crossings += 1
                if len(pending) != 1:
                    fail(f"chain {chain}: {len(pending)} lockup latches from {previous.getName()} "
                         f"({previous_domain[0]}) to {inst.getName()} ({domain[0]})")
                    problems += 1
                else:
                    latch = pending[0]
                    gate = design.domain(latch, "GATE_N")
                    reset = latch.findITerm("RESET_B").getNet()
                    tie = driver_of(reset) if reset is not None else None
                    if gate != previous_domain:
                        fail(f"chain {chain}: {latch.getName()} gated from {gate[0]}, "
                             f"not the launching {previous_domain[0]} tree")
                        problems += 1
                    if tie is None or not tie.getInst().getMaster().getName().startswith("sg13g2_tiehi"):
                        fail(f"chain {chain}: {latch.getName()} RESET_B is not tied high")
                        problems += 1
            elif pending:
                fail(f"chain {chain}: lockup latch {pending[0].getName()} inside the {domain[0]} domain")
                problems += 1
        elif pending:
            fail(f"chain {chain}: lockup latch {pending[0].getName()} before the first flop")
            problems += 1
        pending = []
        previous = inst
    if pending:
        fail(f"chain {chain}: lockup latch {pending[0].getName()} after the last flop")
        problems += 1
    return crossings, problems


def routed_length(net):
    wire = net.getWire()
    return wire.getLength() if wire is not None else 0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -exit -no_init -python scripts/scan_checks.py DATABASE")
    database = odb.dbDatabase.create()
    if not os.path.isfile(sys.argv[1]) or odb.read_db(database, sys.argv[1]) is None:
        sys.exit(f"scan_checks: cannot read {sys.argv[1]}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    print(f"scan_checks: {sys.argv[1]}")
    design = Design(block)
    if design.clk_pad is None or design.adc_mux is None:
        fail("no clk pad or ADC clock mux found")
        print("scan_checks: FAIL")
        sys.exit(1)

    # Walk the chains
    print("chains")
    chains = sorted(design.scan_outs)
    if len(chains) != CHAINS or chains != list(range(CHAINS)):
        fail(f"{len(chains)} scan-out buffers ({chains}), expected {CHAINS}")
    else:
        passed(f"{CHAINS} scan-out buffers")
    held = {inst.getName() for inst in design.flops if design.domain(inst, "CLK")[0] not in ("clk", "adc")}
    walked = {}
    for chain in chains:
        pad = block.findInst(f"u_pad_adc_data_{chain}")
        if pad is None or pad.findITerm("p2c").getNet() is None:
            fail(f"chain {chain}: no scan-in pad u_pad_adc_data_{chain}")
            continue
        elements, links, complete = walk(design, chain, pad.findITerm("p2c").getNet(), held)
        walked[chain] = (elements, links, complete)
        flops = [inst for kind, inst in elements if kind == "flop"]
        lockups = len(elements) - len(flops)
        last = flops[-1].getName() if flops else "-"
        state = "complete" if complete else "broken"
        print(f"  chain {chain}: {len(flops)} flops, {lockups} lockup latches, {state}, last {last}")
    complete = [chain for chain in chains if chain in walked and walked[chain][2]]
    if len(complete) == len(chains) == CHAINS:
        passed(f"every chain runs from adc_data[k] to u_scan_out_k")

    # Count the scan flops
    print("scan flops")
    owner = {}
    for chain, (elements, _, _) in walked.items():
        for kind, inst in elements:
            if kind == "flop":
                owner.setdefault(inst.getName(), []).append(chain)
    missing = []
    held = 0
    for inst in design.flops:
        domain = design.domain(inst, "CLK")[0]
        chains_of = owner.get(inst.getName(), [])
        if domain in ("clk", "adc"):
            if len(chains_of) != 1:
                missing.append(f"{inst.getName()} on {len(chains_of)} chains")
        else:
            scan_data = inst.findITerm("SCD").getNet()
            data = inst.findITerm("D").getNet()
            if chains_of or scan_data is None or data is None or scan_data.getName() != data.getName():
                missing.append(f"{inst.getName()} on the {domain} tree is neither held nor chained alone")
            held += 1
    if missing:
        fail(f"{len(missing)} of {len(design.flops)} scan flops not on exactly one chain, e.g. {missing[0]}")
    else:
        passed(f"{len(design.flops) - held} scan flops each on exactly one chain, "
               f"{held} on other trees held off with SCD = D")

    # Compare the lengths
    lengths = {chain: sum(kind == "flop" for kind, _ in walked[chain][0]) for chain in walked}
    if lengths:
        spread = max(lengths.values()) - min(lengths.values())
        text = f"lengths {min(lengths.values())} to {max(lengths.values())}, spread {spread} (limit {LENGTH_SPREAD})"
        (passed if spread <= LENGTH_SPREAD and len(lengths) == CHAINS else fail)(text)

    # Check the lockup latches and chain ends
    print("domains")
    crossings = 0
    problems = 0
    for chain, (elements, _, _) in walked.items():
        count, errors = check_lockups(design, chain, elements)
        crossings += count
        problems += errors
    lockups = sum(kind == "lockup" for elements, _, _ in walked.values() for kind, _ in elements)
    if problems == 0:
        passed(f"{crossings} domain changes, {lockups} lockup latches, each transparent on the launching clock's low phase")
    ends = []
    for chain, (elements, _, whole) in walked.items():
        flops = [inst for kind, inst in elements if kind == "flop"]
        if whole and flops and FIRST_STAGE.search(plain(flops[-1].getName())):
            ends.append(f"chain {chain} ends on {flops[-1].getName()}")
    if ends:
        for end in ends:
            fail(end)
    else:
        passed("no chain ends on a synchronizer's first stage")

    # Check the synchronizer pairs
    print("synchronizers")
    check_synchronizers(design)

    # Measure each tail flop's distance to its scan-out buffer
    print("tails")
    far = []
    for chain, (elements, _, whole) in sorted(walked.items()):
        flops = [inst for kind, inst in elements if kind == "flop"]
        if not whole or not flops:
            continue
        tail = flops[-1]
        head = pin_point(tail.findITerm("Q"))
        foot = pin_point(design.scan_outs[chain].findITerm("A"))
        distance = (abs(head[0] - foot[0]) + abs(head[1] - foot[1])) / units
        print(f"  chain {chain}: tail {plain(tail.getName())} ({design.domain(tail, 'CLK')[0]}), "
              f"{distance:.0f} um from u_scan_out_{chain}")
        if distance > TAIL_DISTANCE_LIMIT_UM:
            far.append(f"chain {chain} tail {distance:.0f} um")
    if far:
        fail(f"tail flops over {TAIL_DISTANCE_LIMIT_UM} um from their scan-out buffer: {', '.join(far)}")
    elif len(complete) == CHAINS:
        passed(f"every tail flop within {TAIL_DISTANCE_LIMIT_UM} um of its scan-out buffer")
    else:
        fail("tail distances not measured on every chain")

    # Measure the scan wiring
    print("wiring")
    signal_nets = [net for net in block.getNets() if net.getSigType() not in SUPPLY]
    routed = any(net.getWire() is not None for net in signal_nets)
    link_nets = {}
    for elements, links, _ in walked.values():
        for net, source, iterm in links:
            link_nets.setdefault(net.getName(), (net, []))[1].append((source, iterm))
    added = {}
    for name, (net, pins) in link_nets.items():
        scan_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for _, iterm in pins}
        full = half_perimeter(net_points(net))
        added[name] = (full, full - half_perimeter(net_points(net, scan_pins)))
    added_total = sum(extra for _, extra in added.values())
    if routed:
        # Chain-only nets count whole, shared nets by the share of their half-perimeter that the
        # chain pins add
        total = sum(routed_length(net) for net in signal_nets)
        scan = sum(routed_length(net) * (added[name][1] / added[name][0] if added[name][0] else 1.0)
                   for name, (net, _) in link_nets.items())
        label = "routed"
    else:
        # Half-perimeter of each link, from its driver to the scan pin
        total = sum(half_perimeter(net_points(net)) for net in signal_nets)
        scan = sum(half_perimeter([pin_point(source), pin_point(iterm)])
                   for _, pins in link_nets.values() for source, iterm in pins if source is not None)
        label = "placed"
    print(f"  info half-perimeter that the scan pins add to their nets: {added_total / units:.0f} um")
    share = 100.0 * scan / total if total else 100.0
    text = (f"{label} scan wiring {scan / units:.0f} um of {total / units:.0f} um signal wiring, "
            f"{share:.2f}% (limit {WIRING_LIMIT_PERCENT}%)")
    (passed if share < WIRING_LIMIT_PERCENT else fail)(text)

    if failures:
        print(f"scan_checks: FAIL ({len(failures)} failed)")
        sys.exit(1)
    print("scan_checks: PASS")


if __name__ == "__main__":
    main()
