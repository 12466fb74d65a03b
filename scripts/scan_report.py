"""Scan chain report on a placed or final database (run with: openroad -python -exit scripts/scan_report.py ...)."""

import argparse
import json
import re
import sys

import odb

CELL_PREFIX = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"^(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|bufbuf)_\d+$")
INVERTER = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^s?dlclkp_\d+$")
# The clock roots are mux2 cells in the netlist and mux2i (inverting) after the tree step.
MUX = re.compile(r"^mux2i?_\d+$")
LOCKUP = re.compile(r"^dlxt[np]_\d+$")
PLAIN_FLOP = re.compile(r"^e?df[a-z]+_\d+$")
SPARE_PREFIX = "spare_"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or final .odb")
    parser.add_argument("--chains", help="chain description written by flow/scan_stitch.tcl")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--balance-limit", type=float, default=5.0, help="(longest - shortest) / shortest, percent")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--port-clock", default="clk_smp",
                        help="clock that the func SDC times scan_in and scan_out against: "
                             "each chain's first and last flop sit on its tree")
    parser.add_argument("--sync-module", default=r"(^|\\)mpr_(reset_)?sync([^A-Za-z0-9]|$)",
                        help="regular expression for synchroniser module names")
    return parser.parse_args()


def cell(inst):
    return inst.getMaster().getName().removeprefix(CELL_PREFIX)


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


class Design:
    def __init__(self, block, scan_clock):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.scan_clock = scan_clock
        self.domain_cache = {}
        self.rows = self.macro_rows()

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def input_net(self, inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm is not None else None

    def source(self, net):
        """Driver of a net through buffers, as INSTANCE/PIN or a port name."""
        for _ in range(64):
            if net is None:
                return ""
            driver = self.driver(net)
            if driver is None:
                return ""
            if isinstance(driver, odb.dbBTerm):
                return driver.getName()
            inst = driver.getInst()
            if not BUFFER.match(cell(inst)):
                return f"{inst.getName()}/{driver.getMTerm().getName()}"
            net = self.input_net(inst, "A")
        return ""

    def clock_domain(self, inst):
        """(domain, edge) of a flop or the latch enable of a lockup."""
        for pin, inverted in (("CLK", False), ("CLK_N", True), ("GATE_N", False), ("GATE", True)):
            iterm = inst.findITerm(pin)
            if iterm is not None:
                break
        else:
            return ("unclocked", "rise")
        net = iterm.getNet()
        if net is None:
            return ("unclocked", "rise")
        key = (net.getName(), inverted)
        if key in self.domain_cache:
            return self.domain_cache[key]
        gates = []
        root = ""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                root = f"undriven {net.getName()}"
                break
            if isinstance(driver, odb.dbBTerm):
                root = driver.getName()
                break
            source = driver.getInst()
            kind = cell(source)
            if BUFFER.match(kind):
                net = self.input_net(source, "A")
            elif INVERTER.match(kind):
                inverted = not inverted
                net = self.input_net(source, "A")
            elif CLOCK_GATE.match(kind):
                gates.append(self.source(self.input_net(source, "GATE")))
                net = self.input_net(source, "CLK")
            elif MUX.match(kind):
                if kind.startswith("mux2i"):
                    inverted = not inverted
                leg0 = self.input_net(source, "A0")
                leg1 = self.input_net(source, "A1")
                if self.source(leg1) == self.scan_clock:
                    net = leg0
                elif self.source(leg0) == self.scan_clock:
                    net = leg1
                else:
                    root = source.getName()
                    break
            else:
                root = f"{source.getName()}/{driver.getMTerm().getName()}"
                break
            if net is None:
                root = f"open input of {source.getName()}"
                break
        name = root + "".join(f" gated by {gate}" for gate in reversed(gates))
        result = (name, "fall" if inverted else "rise")
        self.domain_cache[key] = result
        return result

    def macro_rows(self):
        boxes = sorted((inst.getBBox().yMin() / self.dbu, inst.getBBox().yMax() / self.dbu)
                       for inst in self.block.getInsts() if inst.getMaster().isBlock())
        rows = []
        for low, high in boxes:
            if rows and low < rows[-1][1]:
                rows[-1][1] = max(rows[-1][1], high)
            else:
                rows.append([low, high])
        return rows

    def center(self, obj):
        box = obj.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu)

    def band(self, y):
        band = 0
        for low, high in self.rows:
            if y < low:
                return band
            if y <= high:
                return band + 1
            band += 2
        return band

    def crosses_row(self, a, b):
        low, high = sorted((self.band(self.center(a)[1]), self.band(self.center(b)[1])))
        return any(band % 2 == 1 for band in range(low + 1, high))

    def scan_successors(self, net, out_name):
        """Scan inputs reached from a net through buffers: flops by SCD, lockups by D, the chain's port."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(out_name):
                    found.append(bterm)
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                kind = cell(inst)
                if pin == "SCD" and is_scan_flop(inst):
                    found.append(inst)
                elif pin == "D" and LOCKUP.match(kind):
                    found.append(inst)
                elif pin == "A" and BUFFER.match(kind):
                    pending.append(inst.findITerm("X").getNet())
        return found


def synchroniser_first_stages(design, pattern):
    """Flops inside synchroniser modules whose Q feeds another stage of the same instance."""
    group = {}
    for inst in design.block.getInsts():
        if not is_scan_flop(inst) and not PLAIN_FLOP.match(cell(inst)):
            continue
        module = inst.getModule()
        while module is not None:
            module_inst = module.getModInst()
            if re.search(pattern, module.getName()):
                group[inst.getName()] = module_inst.getHierarchicalName() if module_inst else module.getName()
                break
            if module_inst is None:
                break
            module = module_inst.getParent()
    first = set()
    for name in group:
        inst = design.block.findInst(name)
        source = design.source(design.input_net(inst, "D"))
        if source.endswith("/Q"):
            source_name = source[:-2]
            if group.get(source_name) == group[name]:
                first.add(source_name)
    return group, first


def main():
    options = arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, options.db)
    block = db.getChip().getBlock()
    design = Design(block, options.scan_clock)
    violations = []
    notes = []

    # Spare flops (prefix spare_) stay off the chains until a metal fix uses them; their
    # inputs and placement are judged by scripts/check_spares.tcl.
    spare_flops = [inst for inst in block.getInsts() if is_scan_flop(inst) and inst.getName().startswith(SPARE_PREFIX)]
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst) and not inst.getName().startswith(SPARE_PREFIX)]
    plain_flops = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(cell(inst))]
    if plain_flops:
        violations.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    sync_group, first_stages = synchroniser_first_stages(design, options.sync_module)
    if not first_stages:
        violations.append("no synchroniser first stage found, so the chain-end rule cannot be checked")

    # Trace the chains from the scan inputs
    chains = []
    for index in range(options.chain_count):
        in_bterm = block.findBTerm(f"{options.scan_in}[{index}]")
        out_name = f"{options.scan_out}[{index}]"
        if in_bterm is None or block.findBTerm(out_name) is None:
            violations.append(f"chain {index}: port {options.scan_in}[{index}] or {out_name} missing")
            chains.append([])
            continue
        elements = []
        visited = set()
        net = in_bterm.getNet()
        while True:
            successors = design.scan_successors(net, options.scan_out)
            if len(successors) != 1:
                names = [item.getName() for item in successors]
                violations.append(f"chain {index}: {len(successors)} scan successors after "
                                  f"{elements[-1].getName() if elements else in_bterm.getName()}: {names[:4]}")
                break
            successor = successors[0]
            if isinstance(successor, odb.dbBTerm):
                if successor.getName() != out_name:
                    violations.append(f"chain {index}: ends at {successor.getName()}")
                break
            if successor.getName() in visited:
                violations.append(f"chain {index}: loops at {successor.getName()}")
                break
            visited.add(successor.getName())
            elements.append(successor)
            net = successor.findITerm("Q").getNet()
        chains.append(elements)

    # Membership and balance
    seen = {}
    for index, elements in enumerate(chains):
        for element in elements:
            if is_scan_flop(element):
                if element.getName() in seen:
                    violations.append(f"{element.getName()} is in chains {seen[element.getName()]} and {index}")
                seen[element.getName()] = index
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    if missing:
        violations.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    lengths = [sum(1 for element in elements if is_scan_flop(element)) for elements in chains]
    balance = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else float("inf")
    if balance > options.balance_limit:
        violations.append(f"balance {balance:.2f} % over {options.balance_limit} %")

    # Links: domains, lockups, macro rows, chain ends
    lockup_rows = []
    domain_count = {}
    links = []
    for index, elements in enumerate(chains):
        previous = None
        between = []
        for position, element in enumerate(elements):
            if position > 0:
                (xa, ya), (xb, yb) = design.center(elements[position - 1]), design.center(element)
                links.append((abs(xa - xb) + abs(ya - yb), index, elements[position - 1].getName(), element.getName()))
            if position > 0 and design.crosses_row(elements[position - 1], element):
                violations.append(f"chain {index}: link {elements[position - 1].getName()} -> "
                                  f"{element.getName()} crosses a macro row")
            if not is_scan_flop(element):
                between.append(element)
                continue
            domain, edge = design.clock_domain(element)
            domain_count[(domain, edge)] = domain_count.get((domain, edge), 0) + 1
            if previous is not None:
                previous_domain, previous_edge = design.clock_domain(previous)
                link = f"chain {index}: {previous.getName()} -> {element.getName()}"
                if previous_edge == "rise" and edge == "fall":
                    violations.append(f"{link} goes from a rising to a falling edge")
                elif previous_edge != edge:
                    if between:
                        violations.append(f"{link} has a lockup between a falling and a rising edge")
                elif previous_domain != domain:
                    if len(between) != 1:
                        violations.append(f"{link} changes domain with {len(between)} lockups")
                    else:
                        # The lockup sits on the launching flop's clock tree and edge; a gate
                        # on the flop's branch may be left out, since scan_en holds every gate
                        # open in shift (specification, "DFT").
                        lockup_domain = design.clock_domain(between[0])
                        if (lockup_domain[0].split(" ")[0] != previous_domain.split(" ")[0]
                                or lockup_domain[1] != previous_edge
                                or not previous_domain.startswith(lockup_domain[0])):
                            violations.append(f"{link}: lockup {between[0].getName()} is enabled by "
                                              f"{lockup_domain[0]}, not the launching flop's clock")
                        lockup_rows.append((index, between[0].getName(), previous_domain, domain))
                elif between:
                    notes.append(f"{link} has {len(between)} lockups inside one domain")
            previous = element
            between = []
        if elements:
            last = elements[-1]
            if last.getName() in first_stages:
                violations.append(f"chain {index} ends on synchroniser first stage {last.getName()}")
            # A chain end off the port clock makes scan_in or scan_out a crossing in func.
            flops = [element for element in elements if is_scan_flop(element)]
            for end, name in ((flops[0], "starts"), (flops[-1], "ends")) if flops else ():
                domain = design.clock_domain(end)[0]
                if domain.split(" ")[0] != options.port_clock:
                    violations.append(f"chain {index} {name} on {end.getName()} in {domain}, off {options.port_clock}")
        for position, element in enumerate(elements):
            if element.getName() in first_stages:
                following = elements[position + 1] if position + 1 < len(elements) else None
                if following is None or not is_scan_flop(following):
                    violations.append(f"chain {index}: synchroniser first stage {element.getName()} feeds no flip-flop")

    # Chain description
    if options.chains:
        with open(options.chains) as handle:
            description = json.load(handle)
        if description.get("chain_count") != options.chain_count or len(description.get("chains", [])) != len(chains):
            violations.append(f"{options.chains}: chain count differs from the database")
        for entry in description.get("chains", []):
            index = entry["index"]
            traced = [element.getName() for element in chains[index] if is_scan_flop(element)] if index < len(chains) else []
            if entry["flops"] != traced or entry["length"] != len(traced):
                violations.append(f"{options.chains}: chain {index} differs from the database")
            traced_lockups = [element.getName() for element in chains[index] if not is_scan_flop(element)]
            if [lockup["name"] for lockup in entry["lockups"]] != traced_lockups:
                violations.append(f"{options.chains}: lockups of chain {index} differ from the database")

    # Report
    print(f"scan report: {options.db}")
    print(f"scan flops {len(scan_flops)}, chains {len(chains)}, lockups {len(lockup_rows)}, "
          f"synchroniser flops {len(sync_group)} ({len(first_stages)} first stages), "
          f"spare flops off the chains {len(spare_flops)}")
    print()
    print(f"{'chain':>5} {'length':>7} {'lockups':>7} {'in um':>7} {'out um':>7}  first and last flop")
    for index, elements in enumerate(chains):
        flops = [element for element in elements if is_scan_flop(element)]
        if not flops:
            print(f"{index:>5} {0:>7}")
            continue
        in_bterm = block.findBTerm(f"{options.scan_in}[{index}]")
        out_bterm = block.findBTerm(f"{options.scan_out}[{index}]")
        def distance(a, b):
            (xa, ya), (xb, yb) = design.center(a), design.center(b)
            return abs(xa - xb) + abs(ya - yb)
        print(f"{index:>5} {lengths[index]:>7} {len(elements) - len(flops):>7} "
              f"{distance(in_bterm, flops[0]):>7.0f} {distance(flops[-1], out_bterm):>7.0f}  "
              f"{flops[0].getName()} ... {flops[-1].getName()}")
    print(f"balance {balance:.2f} % (limit {options.balance_limit} %)")
    print()
    print("segments (domain and flop count, in chain order)")
    for index, elements in enumerate(chains):
        segments = []
        for element in elements:
            if not is_scan_flop(element):
                continue
            domain, edge = design.clock_domain(element)
            label = domain if edge == "rise" else f"{domain} (fall)"
            if segments and segments[-1][0] == label:
                segments[-1][1] += 1
            else:
                segments.append([label, 1])
        print(f"  chain {index}: " + " | ".join(f"{label}: {count}" for label, count in segments))
    print()
    if links:
        total = sum(link[0] for link in links)
        print(f"links {total:.0f} um in all, {total / len(links):.1f} um on average; longest:")
        for length, index, source, target in sorted(links, reverse=True)[:3]:
            print(f"  chain {index}: {length:.0f} um  {source} -> {target}")
        print()
    print("domains")
    for (domain, edge), count in sorted(domain_count.items(), key=lambda item: -item[1]):
        print(f"{count:>7}  {domain} ({edge})")
    print()
    print("lockups")
    for index, name, source, target in lockup_rows:
        print(f"  chain {index}: {name}  {source} -> {target}")
    for note in notes:
        print(f"note: {note}")
    print()
    for violation in violations:
        print(f"VIOLATION: {violation}")
    print(f"scan report: {'FAIL' if violations else 'PASS'} ({len(violations)} violations)")
    sys.exit(1 if violations else 0)


main()
