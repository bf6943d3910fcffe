# Window lock ECO plan on the routed top of release 1.1

import argparse
import collections
import math
import random
import re
import sys

from netlist import Evaluator, Netlist, liberty_cells

MAX_HOP = 190.0
FANOUT = 8
MAPPED = [0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x40, 0x44, 0x48, 0x4C]
ADDR_ID = 0x00
ADDR_WIN = [0x08, 0x0C]
TAP_CAPTURE_DR = 3
TAP_IDCODE = 1


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="register record of the released synthesis")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


class Plan:
    """Edits in the order the layout takes them, applied to the netlist model as they are made."""

    def __init__(self, netlist, places, sizes):
        self.netlist = netlist
        self.places = places
        self.sizes = sizes
        self.lines = []
        self.new_cells = []
        self.touched = set()
        self.count = collections.Counter()

    def net(self, name, clock=False):
        self.lines.append("eco_net {%s}%s" % (name, " CLOCK" if clock else ""))
        return name

    def cell(self, name, master, place):
        x, y = place
        self.lines.append("eco_cell {%s} %s %.2f %.2f" % (name, master, x, y))
        self.netlist.instances[name] = (master, {})
        self.places[name] = (x, y)
        self.new_cells.append(name)
        self.count[master] += 1
        return name

    def connect(self, instance, pin, net):
        master, pins = self.netlist.instances[instance]
        old = pins.get(pin)
        if old is not None:
            self.touched.add(old)
            if (instance, pin) in self.netlist.loads.get(old, []):
                self.netlist.loads[old].remove((instance, pin))
            if self.netlist.driver.get(old) == (instance, pin):
                del self.netlist.driver[old]
        pins[pin] = net
        self.touched.add(net)
        if self.netlist.cells[master]["pins"].get(pin) == "output":
            self.netlist.driver[net] = (instance, pin)
        else:
            self.netlist.loads[net].append((instance, pin))
        self.lines.append("eco_connect {%s} %s {%s}" % (instance, pin, net))

    def gate(self, name, master, inputs, place):
        """A new gate with its inputs connected, driving a new net named after it. Returns the net."""
        self.cell(name, master, place)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        out_pin = next(iter(self.netlist.cells[master]["functions"]))
        out = self.net(name + "_" + out_pin.lower())
        self.connect(name, out_pin, out)
        return out

    def centre(self, names):
        points = [self.places[n] for n in names if n in self.places]
        if not points:
            raise RuntimeError("no placed cell among %s" % ", ".join(sorted(names)[:4]))
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_def(path):
    places = {}
    masters = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000.0
    for line in open(path):
        found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = pattern.match(line)
        if found:
            name = found.group(1).replace("\\", "")
            places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
            masters[name] = found.group(2)
    return places, masters


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                           "elements": []})
        else:
            chains[-1]["elements"].append([words[0].replace("\\", "")] + words[1:])
    return chains


def write_chains(path, chains, lane_lengths):
    with open(path, "w") as out:
        out.write("# Scan chains of izar_dem after the window lock ECO, each from its scan-in port to its"
                  " scan-out port in shift order\n")
        for chain in chains:
            length = sum(lane_lengths[int(e[3])] if len(e) > 2 and e[2] == "lane" else
                         (0 if len(e) > 2 and e[2] == "latch" else 1) for e in chain["elements"])
            chain["length"] = length
            out.write("chain %d %s %s %d\n" % (chain["index"], chain["in"], chain["out"], length))
            for element in chain["elements"]:
                name = re.sub(r"([\[\]])", r"\\\1", element[0])
                out.write("  %s\n" % " ".join([name] + element[1:]))


def main():
    args = parse_arguments()
    cells = liberty_cells(args.liberty)
    netlist = Netlist(args.netlist, cells, "izar_dem")
    places, masters = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    centres = {n: (x + sizes.get(masters[n], (0, 0))[0] / 2, y + sizes.get(masters[n], (0, 0))[1] / 2)
               for n, (x, y) in places.items()}
    plan = Plan(netlist, centres, sizes)
    report = []

    # Registers by their RTL names, and their polarity in the released synthesis
    by_prefix = {}
    for name in netlist.instances:
        if "$" in name:
            by_prefix.setdefault(name.split("$")[0], name)
    polarity = {}
    for line in open(args.registers):
        words = line.rstrip("\n").split("\t")
        if len(words) >= 5:
            polarity[words[0]] = words[4]

    def register(rtl_name):
        if rtl_name not in by_prefix:
            raise RuntimeError("register %s is not in the released netlist" % rtl_name)
        return by_prefix[rtl_name]

    def q(rtl_name):
        return netlist.pin_net(register(rtl_name), "Q")

    def d(rtl_name):
        return netlist.pin_net(register(rtl_name), "D")

    # Random values with the skid buffers' entries drawn mostly from the mapped addresses and their
    # one-bit neighbours, so that every address decode is exercised
    evaluator = Evaluator(netlist)
    mask = evaluator.mask
    width = mask.bit_length()
    rng = random.Random(7)
    interesting = MAPPED + [a ^ (1 << b) for a in MAPPED for b in range(16)]
    for skid in ("u_aw_skid", "u_ar_skid"):
        for entry in range(2):
            words = [rng.choice(interesting) if rng.random() < 0.9 else rng.getrandbits(16) for _ in range(width)]
            for bit in range(16):
                value = 0
                for index, word in enumerate(words):
                    if (word >> bit) & 1:
                        value |= 1 << index
                evaluator.leaves[q("u_regs.%s.entry[%d][%d]" % (skid, entry, bit))] = value

    def value_of(rtl_name):
        """A register's RTL value, through its stored polarity."""
        stored = evaluator.value(q(rtl_name))
        return stored if polarity.get(rtl_name, "same") == "same" else mask ^ stored

    def address(skid, bit):
        pointer = value_of("u_regs.%s.read_pointer" % skid)
        return (pointer & value_of("u_regs.%s.entry[1][%d]" % (skid, bit))) | \
            ((mask ^ pointer) & value_of("u_regs.%s.entry[0][%d]" % (skid, bit)))

    def equals(bits, constant):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if (constant >> index) & 1 else mask ^ bit
        return result

    def find(label, target, roots, depth=12):
        """The one net in the roots' fan-in whose value is the target."""
        found = sorted({net for root in roots for net in netlist.fanin_nets(root, depth)
                        if evaluator.value(net) == target})
        if len(found) != 1:
            raise RuntimeError("%s: %d nets match (%s)" % (label, len(found), " ".join(found[:6])))
        report.append("found %s on net %s" % (label, found[0]))
        return found[0]

    aw = [address("u_aw_skid", bit) for bit in range(16)]
    ar = [address("u_ar_skid", bit) for bit in range(16)]
    state = [value_of("u_tap.state[%d]" % bit) for bit in range(4)]
    instruction = [value_of("u_tap.instruction[%d]" % bit) for bit in range(4)]
    win_decode = [find("the write decode of WIN%d" % carrier, equals(aw, ADDR_WIN[carrier]),
                       [d("u_regs.win%d[%d]" % (carrier, bit)) for bit in range(8)]) for carrier in range(2)]
    id_decode = find("the read decode of ID", equals(ar, ADDR_ID),
                     [d("u_regs.s_axi_rdata[%d]" % bit) for bit in (0, 16, 28)])
    capture = find("the TAP's Capture-DR state", equals(state, TAP_CAPTURE_DR),
                   [d("u_tap.dr_shift[%d]" % bit) for bit in (28, 29)])
    enable = [q("u_regs.carrier_enable[%d]" % carrier) for carrier in range(2)]
    for carrier in range(2):
        if polarity.get("u_regs.carrier_enable[%d]" % carrier, "same") != "same":
            raise RuntimeError("carrier_enable[%d] is stored inverted" % carrier)

    # Next-state functions of the changed registers before the edits
    changed = ["u_regs.win%d[%d]" % (c, b) for c in range(2) for b in range(8)] + \
        ["u_regs.s_axi_bresp[1]", "u_regs.s_axi_rdata[0]", "u_regs.s_axi_rdata[1]", "u_tap.dr_shift[28]",
         "u_tap.dr_shift[29]"]
    before = {name: evaluator.value(d(name)) for name in changed}

    def past_buffers(instance):
        """The instance, or the gates that a buffer drives, through further buffers."""
        master = netlist.master(instance)
        if not re.match(r"sg13g2_buf_", master):
            return [instance]
        return [gate for load, _pin in netlist.loads[netlist.pin_net(instance, "X")] for gate in past_buffers(load)]

    # Front ends: a copy of each window bit, loaded while the synchronized enable is low
    fe_registers = {}
    for carrier in range(2):
        sync = q("u_fe_wr%d.u_enable_sync.stage2" % carrier)
        for bit in range(8):
            name = "u_regs.win%d[%d]" % (carrier, bit)
            copy = "u_fe_wr%d.win_copy[%d]" % (carrier, bit)

            # Walk the window bit's buffers and inverters, and take the loads whose registers all
            # lie in this front end
            moved = []
            tree = [(q(name), polarity.get(name, "same") != "same")]
            true_net = None
            seen = set()
            while tree:
                net, inverted = tree.pop()
                if net in seen:
                    continue
                seen.add(net)
                if not inverted and true_net is None:
                    true_net = net
                for instance, pin in list(netlist.loads[net]):
                    master = netlist.master(instance)
                    if re.match(r"sg13g2_(buf|inv)_", master) and netlist.fanout_registers(
                            netlist.pin_net(instance, "X" if "buf" in master else "Y")):
                        out = netlist.pin_net(instance, "X" if "buf" in master else "Y")
                        registers = netlist.fanout_registers(out)
                        owners = {r.split(".")[0] for r, p in registers if p != "SCD"}
                        if owners == {"u_fe_wr%d" % carrier} and "buf" in master:
                            moved.append((instance, pin, inverted))
                            continue
                        tree.append((out, inverted != ("inv" in master)))
                        continue
                    if netlist.is_sequential(instance):
                        continue
                    registers = set()
                    for out_pin in cells[master]["functions"]:
                        registers |= netlist.fanout_registers(netlist.pin_net(instance, out_pin))
                    owners = {r.split(".")[0] for r, p in registers}
                    if owners == {"u_fe_wr%d" % carrier}:
                        moved.append((instance, pin, inverted))
                    elif "u_fe_wr%d" % carrier in owners:
                        raise RuntimeError("%s/%s feeds the front end and %s" % (instance, pin, owners))
            if true_net is None:
                raise RuntimeError("%s has no net of its own polarity" % name)
            if not moved:
                raise RuntimeError("%s reaches no load in the front end" % name)

            # The copy and its load multiplexer beside the loads it takes
            place = plan.centre([gate for instance, _pin, _inv in moved for gate in past_buffers(instance)])
            plan.net(copy)
            select = plan.gate("eco_win_copy_mux_%d_%d" % (carrier, bit), "sg13g2_mux2_1",
                               {"A0": true_net, "A1": copy, "S": sync}, place)
            flop = plan.cell(copy + "$_DFFE_PN0P_", "sg13g2_sdfrbpq_1", place)
            plan.connect(flop, "Q", copy)
            plan.connect(flop, "D", select)
            fe_registers.setdefault(carrier, []).append(flop)
            inverted_copy = None
            for instance, pin, inverted in moved:
                if inverted:
                    if inverted_copy is None:
                        inverted_copy = plan.gate("eco_win_copy_inv_%d_%d" % (carrier, bit), "sg13g2_inv_1",
                                                  {"A": copy}, place)
                    plan.connect(instance, pin, inverted_copy)
                else:
                    plan.connect(instance, pin, copy)
            report.append("%s: %d loads in the front end moved to %s" % (name, len(moved), copy))

            # The window bit now reaches its front end only through the copy's multiplexer
            left = {r for r, p in netlist.fanout_registers(q(name))
                    if r.startswith("u_fe_wr%d." % carrier) and r != flop}
            if left:
                raise RuntimeError("%s still reaches %s" % (name, sorted(left)[:3]))

    # Window registers: a write is taken only while the carrier is disabled
    for carrier in range(2):
        decode = win_decode[carrier]
        gate = "eco_win_write_%d" % carrier
        gated = plan.gate(gate, "sg13g2_nor2b_1", {"A": enable[carrier], "B_N": decode},
                          plan.centre([netlist.driver[decode][0]]))
        for instance, pin in list(netlist.loads[decode]):
            if instance == gate:
                continue
            registers = set()
            for out_pin in cells[netlist.master(instance)]["functions"]:
                registers |= netlist.fanout_registers(netlist.pin_net(instance, out_pin))
            owners = {r.split("$")[0].rsplit("[", 1)[0] for r, p in registers if p != "SCD"}
            if owners == {"u_regs.win%d" % carrier}:
                plan.connect(instance, pin, gated)

    # Write response: SLVERR for a locked window
    bresp = register("u_regs.s_axi_bresp[1]")
    place = plan.centre([bresp])
    unlocked = plan.gate("eco_win_locked", "sg13g2_a22oi_1", {"A1": win_decode[0], "A2": enable[0],
                                                             "B1": win_decode[1], "B2": enable[1]}, place)
    refused = plan.gate("eco_win_refused", "sg13g2_nor2_1", {"A": q("u_regs.s_axi_bvalid"), "B": unlocked}, place)
    response = plan.gate("eco_bresp_next", "sg13g2_or2_1", {"A": d("u_regs.s_axi_bresp[1]"), "B": refused}, place)
    plan.connect(bresp, "D", response)

    # ID: 0x1A3D0002
    read = [register("u_regs.s_axi_rdata[%d]" % bit) for bit in (0, 1)]
    place = plan.centre(read)
    id_read = plan.gate("eco_id_read", "sg13g2_nor2b_1", {"A": q("u_regs.s_axi_rvalid"), "B_N": id_decode}, place)
    bit0 = plan.gate("eco_id_bit0", "sg13g2_nor2b_1", {"A": id_read, "B_N": netlist.pin_net(read[0], "D")}, place)
    bit1 = plan.gate("eco_id_bit1", "sg13g2_or2_1", {"A": netlist.pin_net(read[1], "D"), "B": id_read}, place)
    plan.connect(read[0], "D", bit0)
    plan.connect(read[1], "D", bit1)

    # IDCODE: version 2 in bits 31:28
    shift = [register("u_tap.dr_shift[%d]" % bit) for bit in (28, 29)]
    place = plan.centre(shift)
    others = plan.gate("eco_idcode_high", "sg13g2_nor3_1", {"A": q("u_tap.instruction[1]"),
                                                           "B": q("u_tap.instruction[2]"),
                                                           "C": q("u_tap.instruction[3]")}, place)
    for bit in (1, 2, 3):
        if polarity.get("u_tap.instruction[%d]" % bit, "same") != "same":
            raise RuntimeError("u_tap.instruction[%d] is stored inverted" % bit)
    low = q("u_tap.instruction[0]")
    if polarity.get("u_tap.instruction[0]", "same") == "same":
        selected = plan.gate("eco_idcode_selected", "sg13g2_and2_1", {"A": capture, "B": low}, place)
    else:
        selected = plan.gate("eco_idcode_selected", "sg13g2_nor2b_1", {"A": low, "B_N": capture}, place)
    idcode = plan.gate("eco_idcode_capture", "sg13g2_and2_1", {"A": selected, "B": others}, place)
    bit28 = plan.gate("eco_idcode_bit28", "sg13g2_nor2b_1", {"A": idcode, "B_N": netlist.pin_net(shift[0], "D")},
                      place)
    bit29 = plan.gate("eco_idcode_bit29", "sg13g2_or2_1", {"A": netlist.pin_net(shift[1], "D"), "B": idcode}, place)
    plan.connect(shift[0], "D", bit28)
    plan.connect(shift[1], "D", bit29)

    # Check the new next-state functions against the change, on fresh values of the same leaves
    evaluator.values = {}
    after = {name: evaluator.value(d(name)) for name in changed}
    locked = [equals(aw, ADDR_WIN[c]) & value_of("u_regs.carrier_enable[%d]" % c) for c in range(2)]
    expected = {}
    for carrier in range(2):
        for bit in range(8):
            name = "u_regs.win%d[%d]" % (carrier, bit)
            hold = evaluator.value(q(name))
            expected[name] = (enable[carrier] and
                              (evaluator.value(enable[carrier]) & hold) |
                              ((mask ^ evaluator.value(enable[carrier])) & before[name]))
    not_valid = mask ^ value_of("u_regs.s_axi_bvalid")
    expected["u_regs.s_axi_bresp[1]"] = before["u_regs.s_axi_bresp[1]"] | (not_valid & (locked[0] | locked[1]))
    id_hit = (mask ^ value_of("u_regs.s_axi_rvalid")) & equals(ar, ADDR_ID)
    expected["u_regs.s_axi_rdata[0]"] = before["u_regs.s_axi_rdata[0]"] & (mask ^ id_hit)
    expected["u_regs.s_axi_rdata[1]"] = before["u_regs.s_axi_rdata[1]"] | id_hit
    id_capture = equals(state, TAP_CAPTURE_DR) & equals(instruction, TAP_IDCODE)
    expected["u_tap.dr_shift[28]"] = before["u_tap.dr_shift[28]"] & (mask ^ id_capture)
    expected["u_tap.dr_shift[29]"] = before["u_tap.dr_shift[29]"] | id_capture
    for carrier in range(2):
        sync = evaluator.value(q("u_fe_wr%d.u_enable_sync.stage2" % carrier))
        for bit in range(8):
            copy = "u_fe_wr%d.win_copy[%d]" % (carrier, bit)
            flop = copy + "$_DFFE_PN0P_"
            got = evaluator.value(netlist.pin_net(flop, "D"))
            want = (sync & evaluator.value(copy)) | ((mask ^ sync) & value_of("u_regs.win%d[%d]" % (carrier, bit)))
            if got != want:
                raise RuntimeError("the copy %s does not load its window bit" % copy)
    wrong = [name for name in changed if after[name] != expected[name]]
    if wrong:
        raise RuntimeError("next state differs from the change at %s" % ", ".join(wrong))
    report.append("next state of %d changed registers and 16 window copies checked on %d random values" % (
        len(changed), width))

    # Scan and clock connections of the copies: a leaf of their own for each front end, on the
    # parent of the nearest front-end leaf with room, and the scan enable and reset of the nearest
    # front-end register
    leaf_buffers = [n for n in netlist.instances if re.match(r"clkbuf_leaf_\d+_clk_fe$", n)]
    for carrier in range(2):
        flops = fe_registers[carrier]
        place = plan.centre(flops)
        candidates = []
        for buffer in leaf_buffers:
            parent = netlist.pin_net(buffer, "A")
            if len(netlist.loads[parent]) < FANOUT and buffer in plan.places:
                bx, by = plan.places[buffer]
                candidates.append((abs(bx - place[0]) + abs(by - place[1]), buffer, parent))
        if not candidates:
            raise RuntimeError("no front-end clock leaf has a parent with room")
        _distance, twin, parent = min(candidates)
        leaf = plan.gate("eco_clkbuf_fe%d" % carrier, netlist.master(twin), {"A": parent}, place)
        plan.lines.append("eco_clock_net {%s}" % leaf)
        neighbours = sorted((abs(plan.places[n][0] - place[0]) + abs(plan.places[n][1] - place[1]), n)
                            for n in netlist.instances if n.startswith("u_fe_wr%d." % carrier)
                            and netlist.master(n).startswith("sg13g2_sdf") and n not in flops and n in plan.places)
        nearest = neighbours[0][1]
        for flop in flops:
            plan.connect(flop, "CLK", leaf)
            plan.connect(flop, "RESET_B", netlist.pin_net(nearest, "RESET_B"))
            plan.connect(flop, "SCE", netlist.pin_net(nearest, "SCE"))
        report.append("front end %d: copies on the new leaf net %s (its buffer a twin of %s on %s), reset and scan enable of %s" % (
            carrier, leaf, twin, parent, nearest))

    # Scan: each copy goes into the chain hop between two front-end registers of the same clock that
    # it lengthens least, then single registers move between chains where they meet until every
    # chain is within one flop of the others
    chains = read_chains(args.chains)
    lane_lengths = {c["index"]: c["length"] for c in read_chains(args.lane_chains)}

    def flop_count(chain):
        return sum(lane_lengths[int(e[3])] if len(e) > 2 and e[2] == "lane" else
                   (0 if len(e) > 2 and e[2] == "latch" else 1) for e in chain["elements"])

    def plain(element):
        return len(element) == 2

    def distance(a, b):
        return abs(plan.places[a][0] - plan.places[b][0]) + abs(plan.places[a][1] - plan.places[b][1])

    def scan_input(instance):
        return netlist.pin_net(instance, "SCD")

    for carrier in range(2):
        for flop in fe_registers[carrier]:
            best = None
            for chain in chains:
                elements = chain["elements"]
                for index in range(len(elements) - 1):
                    a, b = elements[index], elements[index + 1]
                    if not (plain(a) and plain(b) and a[1] == b[1] == "clk_fe"):
                        continue
                    cost = distance(a[0], flop) + distance(flop, b[0]) - distance(a[0], b[0])
                    if max(distance(a[0], flop), distance(flop, b[0])) <= MAX_HOP and (best is None or cost < best[0]):
                        best = (cost, chain, index)
            if best is None:
                raise RuntimeError("no front-end hop within %.0f um of %s" % (MAX_HOP, flop))
            _cost, chain, index = best
            after_element = chain["elements"][index + 1][0]
            plan.connect(flop, "SCD", scan_input(after_element))
            plan.connect(after_element, "SCD", netlist.pin_net(flop, "Q"))
            chain["elements"].insert(index + 1, [flop.replace("\\", ""), "clk_fe"])
            report.append("scan: %s into chain %d before %s" % (flop, chain["index"], after_element))

    # Balance: the target gives the longer length to as many chains as the total asks
    total = sum(flop_count(c) for c in chains)
    low = total // len(chains)
    longer = total - low * len(chains)
    lengths = {c["index"]: flop_count(c) for c in chains}
    order = sorted(chains, key=lambda c: -lengths[c["index"]])
    target = {c["index"]: low + (1 if rank < longer else 0) for rank, c in enumerate(order)}
    moves = 0

    def best_move(source, sink):
        """The register of the source chain whose move into a hop of the sink chain adds least wire."""
        best = None
        elements = source["elements"]
        hops = collections.defaultdict(list)
        for j in range(len(sink["elements"]) - 1):
            if plain(sink["elements"][j]) and plain(sink["elements"][j + 1]):
                x, y = plan.places[sink["elements"][j][0]]
                hops[(int(x // MAX_HOP), int(y // MAX_HOP))].append((j, sink["elements"][j], sink["elements"][j + 1]))
        for i in range(1, len(elements) - 1):
            before_element, element, after_element = elements[i - 1], elements[i], elements[i + 1]
            if not (plain(before_element) and plain(element) and plain(after_element)):
                continue
            clock = element[1]
            if before_element[1] != clock or after_element[1] != clock or element[0] in plan.new_cells:
                continue
            if distance(before_element[0], after_element[0]) > MAX_HOP:
                continue
            saved = distance(before_element[0], element[0]) + distance(element[0], after_element[0]) - \
                distance(before_element[0], after_element[0])
            x, y = plan.places[element[0]]
            cell = (int(x // MAX_HOP), int(y // MAX_HOP))
            near = [hop for dx in (-1, 0, 1) for dy in (-1, 0, 1) for hop in hops.get((cell[0] + dx, cell[1] + dy), [])]
            for j, q_element, r_element in sorted(near):
                if q_element[1] != clock or r_element[1] != clock:
                    continue
                if distance(q_element[0], element[0]) > MAX_HOP or distance(element[0], r_element[0]) > MAX_HOP:
                    continue
                cost = distance(q_element[0], element[0]) + distance(element[0], r_element[0]) - \
                    distance(q_element[0], r_element[0]) - saved
                if best is None or cost < best[0]:
                    best = (cost, i, j)
        return best

    def move(source, sink, found):
        _cost, i, j = found
        element = source["elements"][i]
        after_element = source["elements"][i + 1][0]
        r_element = sink["elements"][j + 1][0]

        # The three scan inputs trade nets, so that every buffer on a hop keeps its load
        own = scan_input(element[0])
        sink_net = scan_input(r_element)
        after_net = scan_input(after_element)
        plan.connect(after_element, "SCD", own)
        plan.connect(element[0], "SCD", sink_net)
        plan.connect(r_element, "SCD", after_net)
        del source["elements"][i]
        sink["elements"].insert(j + 1, element)
        report.append("scan: %s moved from chain %d to chain %d before %s" % (
            element[0], source["index"], sink["index"], r_element))

    while True:
        lengths = {c["index"]: flop_count(c) for c in chains}
        surplus = [c for c in chains if lengths[c["index"]] > target[c["index"]]]
        deficit = [c for c in chains if lengths[c["index"]] < target[c["index"]]]
        if not surplus:
            break

        # Shortest path of chains from a chain with too many to one with too few, through chains that
        # meet; each step moves one register
        options = {}
        for a in chains:
            for b in chains:
                if a is not b:
                    found = best_move(a, b)
                    if found is not None:
                        options[(a["index"], b["index"])] = found
        paths = []
        for start in surplus:
            previous = {start["index"]: None}
            queue = collections.deque([start["index"]])
            while queue:
                current = queue.popleft()
                for (a, b) in options:
                    if a == current and b not in previous:
                        previous[b] = a
                        queue.append(b)
            for end in deficit:
                if end["index"] in previous:
                    path = [end["index"]]
                    while previous[path[-1]] is not None:
                        path.append(previous[path[-1]])
                    path.reverse()
                    cost = sum(options[(path[k], path[k + 1])][0] for k in range(len(path) - 1))
                    paths.append((len(path), cost, path))
        if not paths:
            raise RuntimeError("no register can move towards a shorter chain")
        _steps, _cost, path = min(paths)
        by_index = {c["index"]: c for c in chains}
        for k in range(len(path) - 1):
            source, sink = by_index[path[k]], by_index[path[k + 1]]
            found = best_move(source, sink)
            move(source, sink, found)
            moves += 1
        if moves > 64:
            raise RuntimeError("balancing the chains took over 64 moves")

    write_chains(args.out_chains, chains, lane_lengths)
    lengths = [c["length"] for c in chains]
    if max(lengths) - min(lengths) > 1:
        raise RuntimeError("chains are %s after balancing" % lengths)
    report.append("scan: %d moves, chains of %s flops" % (moves, " ".join(map(str, lengths))))

    # Edits and the nets that they touch
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/izar_dem_eco1/plan.py from the released top's netlist, DEF and chains\n")
        out.write("\n".join(plan.lines) + "\n")
        out.write("set eco_touched_nets {\n")
        for net in sorted(plan.touched):
            out.write("    {%s}\n" % net)
        out.write("}\n")
    report.append("cells added: %d (%s)" % (len(plan.new_cells), ", ".join(
        "%d %s" % (count, master) for master, count in sorted(plan.count.items()))))
    report.append("nets touched: %d" % len(plan.touched))
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    for line in report:
        print("eco: " + line)


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        print("eco: plan failed: %s" % error)
        sys.exit(1)
