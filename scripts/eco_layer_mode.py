#!/usr/bin/env python3
"""Writes the metal-only patch that builds LAYER_MODE (release 1.3.1) from the
spare cells of the release 1.3 base.

The logic is fixed below (specification, section Assigner and the depth-order
loop, subsection Layer mode in metal): which spare cell of which cluster takes
each part, and which nets of the base it joins. The nets of the base that the
change joins are found from registers of the RTL and checked for the cell
types that release 1.3 has there, so a different base stops the script. The
script chooses by rule, from the base's netlist and placement:

* the clock of each new flip-flop: the leaf net of the register group's gated
  clock that lies nearest the spare and has at most 7 sinks;
* its reset: the group's reset net nearest the spare with at most 7 loads
  (the copy's holding register has no reset, so its RESET_B stays tied high);
* its place in a scan chain: a chain link X -> Y whose Y (and, where
  possible, X) is clocked by that same leaf, nearest the spare, where X's
  output drives Y's scan input directly; the new flip-flop goes between them
  and takes Y's scan enable net;
* the pins that carry the east record's layer: every load of the layer L'
  whose logic reaches only the east queue's registers moves onto the new
  layer E, split by distance between two drivers.

Usage: scripts/eco_layer_mode.py --netlist BASE.v --def BASE.def -o flow/eco/layer_mode.eco
"""
import argparse
import math
import re
import sys

FANOUT_LIMIT = 8  # the kit's Liberty fanout limit, also set in the SDC
FAR_UM = 300.0    # loads of E farther than this from its logic get their own driver

# spare cells, by role: (cluster, cell type)
SPARES = {
    # register file: the two mode bits, their write selects, the read-back
    "reg_0": ("c5_r0", "sdfrbpq_1"), "reg_1": ("c5_r0", "sdfrbpq_1"),
    "reg_write_0": ("c5_r0", "a22oi_1"), "reg_write_1": ("c5_r0", "a22oi_1"),
    "reg_write_inv_0": ("c5_r0", "nand2_1"), "reg_write_inv_1": ("c5_r0", "a21oi_1"),
    "reg_select_inv": ("c5_r0", "nor2_1"),
    "read_0": ("c5_r0", "mux2_1"), "read_1": ("c6_r0", "mux2_1"),
    "wdata_buf_0": ("c5_r0", "buf_1"), "wdata_buf_1": ("c4_r0", "buf_1"),
    # copy: holding and received registers
    "held_0": ("c5_r0", "sdfrbpq_1"), "held_1": ("c6_r0", "sdfrbpq_1"),
    "recv_0": ("c6_r0", "sdfrbpq_1"), "recv_1": ("c6_r0", "sdfrbpq_1"),
    # strip queue entries
    "entry0_0": ("c7_r0", "sdfrbpq_1"), "entry0_1": ("c7_r0", "sdfrbpq_1"),
    "entry1_0": ("c7_r0", "sdfrbpq_1"), "entry1_1": ("c6_r1", "sdfrbpq_1"),
    # assigner: the strip entry's mode by address_strip, layer_mode_3, E
    "mode_select_0": ("c6_r0", "a22oi_1"), "mode_select_1": ("c6_r0", "a22oi_1"),
    "mode_select_inv_0": ("c6_r0", "inv_1"), "mode_select_inv_1": ("c6_r0", "inv_1"),
    "mode3_0": ("c9_r1", "sdfrbpq_1"), "mode3_1": ("c9_r1", "sdfrbpq_1"),
    "layer_mux": ("c8_r0", "mux2_1"), "mode3_inv_1": ("c8_r0", "nor2_1"),
    "layer_select": ("c8_r0", "a22oi_1"),
    "layer_near": ("c8_r0", "a21oi_1"), "layer_far": ("c8_r0", "inv_1"),
    # E's far loads lie about 550 um west, by the vector selects: two repeaters
    "layer_far_repeat_1": ("c7_r0", "buf_1"), "layer_far_repeat_2": ("c6_r0", "buf_1"),
}

# Spare cells used as inverters: the pin that takes the input, and the pin
# that goes to the cluster's tie high (the other inputs stay on their tie
# low). An a21oi_1 inverts B1, and a nand2_1 with B high inverts A. They stand
# in for the inv_1 cells of cluster c5_r0 and the second inv_1 of c8_r0,
# whose input pins the router reached only by moving a wire of another net
# that passes over them (trials of the patch in run 077). An o21ai_1 with A1
# high would also invert B1, but in front of a register it left the hand-off
# timing view's setup arc of cfg_wdata[12] 25 ps off the block's own timing
# (run 079), so it is not offered. The far branch of E keeps the inv_1, whose
# rising edge is the stronger.
INVERTERS = {"inv_1": ("A", None), "a21oi_1": ("B1", None), "nand2_1": ("A", "B")}

# new flip-flops: role -> (register group of the RTL whose clock, reset and chain it joins, has a reset)
FLOPS = {
    "reg_0": (r"u_regport\.hysteresis\[", True),
    "reg_1": (r"u_regport\.hysteresis\[", True),
    "held_0": (r"u_regport\.u_copy_sender\.held_data\[", False),
    "held_1": (r"u_regport\.u_copy_sender\.held_data\[", False),
    "recv_0": (r"u_regport\.u_copy_receiver\.data_out\[", True),
    "recv_1": (r"u_regport\.u_copy_receiver\.data_out\[", True),
    "entry0_0": (r"u_strips\.g_entry\[0\]\.", True),
    "entry0_1": (r"u_strips\.g_entry\[0\]\.", True),
    "entry1_0": (r"u_strips\.g_entry\[1\]\.", True),
    "entry1_1": (r"u_strips\.g_entry\[1\]\.", True),
    "mode3_0": (r"u_assigner\.y_3\[", True),
    "mode3_1": (r"u_assigner\.y_3\[", True),
}

OUTPUT_PINS = {"X", "Y", "Q", "L_LO", "L_HI", "GCLK"}


class BadBase(Exception):
    pass


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise BadBase("%s: %s" % (path, error.strerror))
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise BadBase("%s: no cells" % path)
    drivers, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_places(path):
    places = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BadBase("%s: %s" % (path, error.strerror))
    with handle:
        inside = False
        statement = ""
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", " ".join(words))
            if found:
                places[words[1].replace("\\", "")] = (int(found.group(1)) / 1000.0, int(found.group(2)) / 1000.0)
    if not places:
        raise BadBase("%s: no placed components" % path)
    return places


class Base:
    def __init__(self, netlist, def_path):
        self.cells, self.drivers, self.loads = read_netlist(netlist)
        self.places = read_places(def_path)
        self.added = {}  # loads that the patch adds to existing nets

    def master(self, name):
        if name not in self.cells:
            raise BadBase("the base has no cell %s" % name)
        return self.cells[name][0]

    def pin(self, name, pin):
        master, pins = self.cells.get(name, (None, {}))
        if pin not in pins:
            raise BadBase("the base has no pin %s/%s" % (name, pin))
        return pins[pin]

    def driver(self, net):
        if net not in self.drivers:
            raise BadBase("net %s has no driving cell" % net)
        return self.drivers[net]

    def expect(self, net, kinds, what):
        name, _ = self.driver(net)
        if not self.master(name).startswith(kinds):
            raise BadBase("%s: net %s is driven by %s (%s), not by %s" % (what, net, name, self.master(name), " or ".join(kinds)))
        return name

    def fanout(self, net):
        return len(self.loads.get(net, [])) + self.added.get(net, 0)

    def add_load(self, net, what):
        self.added[net] = self.added.get(net, 0) + 1
        if self.fanout(net) > FANOUT_LIMIT:
            raise BadBase("%s: net %s would drive %d pins" % (what, net, self.fanout(net)))

    def place(self, name):
        if name not in self.places:
            raise BadBase("the base's DEF has no place of %s" % name)
        return self.places[name]

    def register(self, rtl_name):
        matches = [name for name in self.cells if name.startswith(rtl_name + "$") and self.is_flop(name)]
        if len(matches) != 1:
            raise BadBase("register %s: %d cells in the base" % (rtl_name, len(matches)))
        return matches[0]

    def is_flop(self, name):
        return self.master(name).startswith("sg13g2_sdf")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


class Patch:
    def __init__(self, base):
        self.base = base
        self.lines = []
        self.taken = set()
        self.cells = {}

    def spare(self, role):
        cluster, kind = SPARES[role]
        if role in self.cells:
            return self.cells[role]
        prefix = "spare_%s_" % cluster
        for index in range(1, 100):
            name = prefix + str(index)
            if name in self.base.cells and self.base.master(name) == "sg13g2_" + kind and name not in self.taken:
                self.taken.add(name)
                self.cells[role] = name
                return name
        raise BadBase("cluster %s has no free %s for %s" % (cluster, kind, role))

    def inverter_input(self, role):
        cluster, kind = SPARES[role]
        if kind not in INVERTERS:
            raise BadBase("%s: %s is not a cell that the script uses as an inverter" % (role, kind))
        data, tie_high = INVERTERS[kind]
        if tie_high:
            self.connect(self.cells[role], tie_high, "spare_%s_3_tie" % cluster, "tie high: an inverter of %s" % data)
        return data

    def comment(self, text):
        self.lines.append("")
        for line in text.strip().splitlines():
            self.lines.append("# " + line)

    def net(self, name):
        self.lines.append("net %s" % name)

    def connect(self, inst, pin, net, note=""):
        self.lines.append("connect %s %s %s%s" % (inst, pin, net, ("  # " + note) if note else ""))


def nearest_net(base, group, pin, at, what):
    regex = re.compile(group)
    nets = {}
    for name, (master, pins) in base.cells.items():
        if master.startswith("sg13g2_sdf") and regex.match(name) and pin in pins:
            nets.setdefault(pins[pin], []).append(name)
    choices = []
    for net in nets:
        points = [base.place(name) for name, _ in base.loads.get(net, []) if name in base.places]
        if net in base.drivers and base.drivers[net][0] in base.places:
            points.append(base.place(base.drivers[net][0]))
        if base.fanout(net) + 1 <= FANOUT_LIMIT:
            choices.append((min(distance(point, at) for point in points), net))
    if not choices:
        raise BadBase("%s: no %s net of %s with room for one more pin" % (what, pin, group))
    return min(choices)


def scan_link(base, leaf, leaves, at, used, what):
    """A link X -> Y with Y on the leaf, else on another leaf of the group's clock."""
    best = None
    for name, (master, pins) in base.cells.items():
        if not master.startswith("sg13g2_sdf") or name.startswith("spare_"):
            continue
        scan_in = pins.get("SCD")
        source = base.drivers.get(scan_in)
        if source is None or not base.is_flop(source[0]) or source[1] != "Q":
            continue
        if (source[0], name) in used:
            continue
        if base.fanout(scan_in) + 1 > FANOUT_LIMIT or base.fanout(pins["SCE"]) + 1 > FANOUT_LIMIT:
            continue
        if pins["CLK"] not in leaves:
            continue
        same = (pins["CLK"] == leaf) * 2 + (base.pin(source[0], "CLK") == leaf)
        key = (-same, distance(base.place(name), at))
        if best is None or key < best[0]:
            best = (key, source[0], name)
    if best is None:
        raise BadBase("%s: no scan link to join" % what)
    return best


def build(base):
    patch = Patch(base)
    cells = patch.cells
    for role in SPARES:
        patch.spare(role)

    def q(role):
        return "eco_lm_%s" % role

    # ---------------------------------------------------------------- anchors
    # register file: the write select of HYSTERESIS, from the select of its bit 0
    hyst0 = base.register("u_regport.hysteresis[0]")
    write_inv = base.expect(base.pin(hyst0, "D"), ("sg13g2_inv",), "hysteresis[0] D")
    write_aoi = base.expect(base.pin(write_inv, "A"), ("sg13g2_a22oi",), "hysteresis[0] select")
    if base.pin(write_aoi, "A2") != base.pin(hyst0, "Q").lstrip("\\"):
        raise BadBase("hysteresis[0]: the select %s does not hold through A2" % write_aoi)
    select = base.pin(write_aoi, "B2")
    # the buffer chain of the select, up to the net with the fewest loads
    chain = [select]
    while base.master(base.driver(chain[-1])[0]).startswith("sg13g2_buf"):
        chain.append(base.pin(base.driver(chain[-1])[0], "A"))
    select = min(chain, key=base.fanout)
    read_tie = []
    for bit in (12, 13):
        flop = base.register("u_regport.cfg_rdata[%d]" % bit)
        net = base.pin(flop, "D")
        base.expect(net, ("sg13g2_tielo",), "cfg_rdata[%d] D" % bit)
        read_tie.append((flop, net))
    for bit in (12, 13):
        if base.loads.get("cfg_wdata[%d]" % bit):
            raise BadBase("cfg_wdata[%d] has loads in the base" % bit)

    # strip entry select of the assigner: the select of entry hysteresis bit 0
    entry0 = base.pin(base.register("u_strips.g_entry[0].hysteresis[0]"), "Q")
    entry1 = base.pin(base.register("u_strips.g_entry[1].hysteresis[0]"), "Q")
    muxes = [name for name, pin in base.loads.get(entry0, [])
             if pin == "B1" and base.master(name).startswith("sg13g2_a22oi") and base.pin(name, "A2") == entry1]
    if len(muxes) != 1:
        raise BadBase("no single entry select of hysteresis bit 0 (%s)" % muxes)

    def unbuffered(net):
        while base.master(base.driver(net)[0]).startswith("sg13g2_buf"):
            net = base.pin(base.driver(net)[0], "A")
        return net
    strip = unbuffered(base.pin(muxes[0], "A1"))
    strip_inverse = unbuffered(base.pin(muxes[0], "B2"))
    if base.pin(base.expect(strip_inverse, ("sg13g2_inv",), "address_strip inverse"), "A") != strip:
        raise BadBase("%s is not the inverse of %s" % (strip_inverse, strip))

    # the loop's result: L' and F' at the inverters beside the loop register's D nets
    def beside_loop(bit, what):
        d_net = base.pin(base.register("u_assigner.loop_register[%d]" % bit), "D")
        inv = base.expect(d_net, ("sg13g2_inv",), what)
        inverse = base.pin(inv, "A")
        base.expect(inverse, ("sg13g2_a22oi",), what + " inverse")
        siblings = [name for name, pin in base.loads[inverse]
                    if name != inv and base.master(name).startswith("sg13g2_inv") and pin == "A"]
        if not siblings:
            raise BadBase("%s: no second inverter of %s" % (what, inverse))
        other = min(siblings, key=lambda name: base.fanout(base.pin(name, "Y")))
        return d_net, base.pin(other, "Y")
    layer_d, layer = beside_loop(1, "L'")
    _, front = beside_loop(0, "F'")

    # loads of L' that carry only the east record
    def east_only(net, seen=None):
        seen = set() if seen is None else seen
        found = set()
        for name, pin in base.loads.get(net, []):
            if base.is_flop(name):
                found.add(name.startswith("u_assigner.u_east_queue."))
                continue
            for out_pin, out in base.cells[name][1].items():
                if out_pin in OUTPUT_PINS and out not in seen:
                    seen.add(out)
                    found |= east_only(out, seen)
        return found

    moves = []

    def collect(net):
        for name, pin in base.loads.get(net, []):
            if base.is_flop(name):
                if name.startswith("u_assigner.u_east_queue."):
                    moves.append((name, pin, net))
                continue
            master = base.master(name)
            out = [n for p, n in base.cells[name][1].items() if p in OUTPUT_PINS][0]
            reach = east_only(out)
            if reach == {True}:
                moves.append((name, pin, net))
            elif True in reach:
                if not master.startswith("sg13g2_buf"):
                    raise BadBase("%s (%s) on L' feeds the east queue and other logic" % (name, master))
                collect(out)
    collect(layer_d)
    collect(layer)
    if not moves:
        raise BadBase("no load of L' reaches the east queue")

    # ------------------------------------------------------------- the patch
    lines = patch
    lines.comment("""Register file (cfg_clk): LAYER_MODE[1:0] beside HYSTERESIS, written with
it through the HYSTERESIS select %s, read back in cfg_rdata[13:12].""" % select)
    for bit in (0, 1):
        lines.net(q("wdata_%d" % bit))
        lines.connect(cells["wdata_buf_%d" % bit], "A", "cfg_wdata[%d]" % (12 + bit), "input buffer of the port")
        lines.connect(cells["wdata_buf_%d" % bit], "X", q("wdata_%d" % bit))
    lines.net(q("select_n"))
    lines.connect(cells["reg_select_inv"], "A", select, "B stays on its tie low: an inverter")
    base.add_load(select, "select")
    lines.connect(cells["reg_select_inv"], "Y", q("select_n"))
    def selected_register(select_role, inverter_role, flop_role, inputs, inverse, following, output):
        """A register loaded through an a22oi select and an inverter, its pins in order."""
        for pin in ("A1", "A2", "B1", "B2"):
            lines.connect(cells[select_role], pin, inputs[pin])
        lines.connect(cells[select_role], "Y", inverse)
        lines.connect(cells[inverter_role], patch.inverter_input(inverter_role), inverse)
        lines.connect(cells[inverter_role], "Y", following)
        lines.connect(cells[flop_role], "D", following)
        lines.connect(cells[flop_role], "Q", output)

    for bit in (0, 1):
        lines.net(q("reg_%d" % bit))
        lines.net(q("reg_next_n_%d" % bit))
        lines.net(q("reg_next_%d" % bit))
        base.add_load(select, "select")
        selected_register("reg_write_%d" % bit, "reg_write_inv_%d" % bit, "reg_%d" % bit,
                          {"A1": q("select_n"), "A2": q("reg_%d" % bit), "B1": q("wdata_%d" % bit), "B2": select},
                          q("reg_next_n_%d" % bit), q("reg_next_%d" % bit), q("reg_%d" % bit))
    # read-back: each bit by a mux2 (0 or the mode bit), bit 13 from cluster c6_r0
    flop12, tie12 = read_tie[0]
    flop13, _ = read_tie[1]
    lines.net(q("read_0"))
    lines.connect(cells["read_0"], "A0", tie12, "the read register's own tie low, which keeps a load")
    lines.connect(cells["read_0"], "A1", q("reg_0"))
    lines.connect(cells["read_0"], "S", select)
    base.add_load(select, "select")
    lines.connect(cells["read_0"], "X", q("read_0"))
    lines.connect(flop12, "D", q("read_0"))
    lines.net(q("read_1"))
    lines.connect(cells["read_1"], "A1", q("reg_1"), "A0 stays on its tie low")
    lines.connect(cells["read_1"], "S", select)
    base.add_load(select, "select")
    lines.connect(cells["read_1"], "X", q("read_1"))
    lines.connect(flop13, "D", q("read_1"))

    lines.comment("Copy: bits 44:43 of the holding register (cfg_clk, no reset) and of the received register (clk).")
    for bit in (0, 1):
        lines.net(q("held_%d" % bit))
        lines.net(q("recv_%d" % bit))
        lines.connect(cells["held_%d" % bit], "D", q("reg_%d" % bit))
        lines.connect(cells["held_%d" % bit], "Q", q("held_%d" % bit))
        lines.connect(cells["recv_%d" % bit], "D", q("held_%d" % bit))
        lines.connect(cells["recv_%d" % bit], "Q", q("recv_%d" % bit))

    lines.comment("Strip queue: the mode bits of entries 0 and 1 (clk), behind each entry's gate.")
    for entry in (0, 1):
        for bit in (0, 1):
            role = "entry%d_%d" % (entry, bit)
            lines.net(q(role))
            lines.connect(cells[role], "D", q("recv_%d" % bit))
            lines.connect(cells[role], "Q", q(role))

    lines.comment("""Assigner: layer_mode_3 loads with y_3 from the strip entry that address_strip
(%s, inverse %s) names.""" % (strip, strip_inverse))
    for bit in (0, 1):
        lines.net(q("mode_next_n_%d" % bit))
        lines.net(q("mode_next_%d" % bit))
        lines.net(q("mode3_%d" % bit))
        base.add_load(strip, "address_strip")
        base.add_load(strip_inverse, "address_strip inverse")
        selected_register("mode_select_%d" % bit, "mode_select_inv_%d" % bit, "mode3_%d" % bit,
                          {"A1": strip, "A2": q("entry1_%d" % bit), "B1": q("entry0_%d" % bit), "B2": strip_inverse},
                          q("mode_next_n_%d" % bit), q("mode_next_%d" % bit), q("mode3_%d" % bit))

    lines.comment("""E = mode[1] ? mode[0] : (mode[0] ? F' : L'), after the loop's selection:
L' taken at %s and F' at %s, beside the loop register's D nets, which keep
their loads. E's two drivers split its loads by distance.""" % (layer, front))
    base.add_load(layer, "L'")
    base.add_load(front, "F'")
    for name in ("layer_choice", "mode3_n_1", "layer_n", "layer_near", "layer_far_0", "layer_far_1", "layer_far"):
        lines.net(q(name))
    lines.connect(cells["layer_mux"], "A0", layer)
    lines.connect(cells["layer_mux"], "A1", front)
    lines.connect(cells["layer_mux"], "S", q("mode3_0"))
    lines.connect(cells["layer_mux"], "X", q("layer_choice"))
    lines.connect(cells["mode3_inv_1"], "A", q("mode3_1"), "B stays on its tie low: an inverter")
    lines.connect(cells["mode3_inv_1"], "Y", q("mode3_n_1"))
    aoi = cells["layer_select"]
    lines.connect(aoi, "A1", q("mode3_1"))
    lines.connect(aoi, "A2", q("mode3_0"))
    lines.connect(aoi, "B1", q("mode3_n_1"))
    lines.connect(aoi, "B2", q("layer_choice"))
    lines.connect(aoi, "Y", q("layer_n"))
    lines.connect(cells["layer_near"], patch.inverter_input("layer_near"), q("layer_n"))
    lines.connect(cells["layer_near"], "Y", q("layer_near"))
    lines.connect(cells["layer_far"], patch.inverter_input("layer_far"), q("layer_n"))
    lines.connect(cells["layer_far"], "Y", q("layer_far_0"))
    lines.connect(cells["layer_far_repeat_1"], "A", q("layer_far_0"))
    lines.connect(cells["layer_far_repeat_1"], "X", q("layer_far_1"))
    lines.connect(cells["layer_far_repeat_2"], "A", q("layer_far_1"))
    lines.connect(cells["layer_far_repeat_2"], "X", q("layer_far"))
    at = base.place(aoi)
    counts = {"near": 0, "far": 0}
    # a load counts as far by its distance from the logic of E
    lines.comment("The east record's loads of L' move onto E.")
    for name, pin, net in sorted(moves, key=lambda move: distance(base.place(move[0]), at)):
        side = "far" if distance(base.place(name), at) > FAR_UM else "near"
        counts[side] += 1
        lines.connect(name, pin, q("layer_" + side), "was on %s, %.0f um away" % (net, distance(base.place(name), at)))
    for side, count in counts.items():
        if count > FANOUT_LIMIT or count == 0:
            raise BadBase("E's %s driver would drive %d pins" % (side, count))

    # ------------------------------------------------------ clocks, resets, scan
    lines.comment("""Clock, reset and scan chain of each new flip-flop: the leaf of its group's
gated clock nearest the spare, the group's reset, and a chain link of that
leaf (X -> new -> Y, with Y's scan enable).""")
    used = set()
    summary = []
    for role, (group, has_reset) in FLOPS.items():
        flop = cells[role]
        where = base.place(flop)
        leaf_um, leaf = nearest_net(base, group, "CLK", where, role)
        base.add_load(leaf, role + " clock")
        lines.connect(flop, "CLK", leaf, "%.0f um to the leaf" % leaf_um)
        if has_reset:
            reset_um, reset = nearest_net(base, group, "RESET_B", where, role)
            base.add_load(reset, role + " reset")
            lines.connect(flop, "RESET_B", reset)
        else:
            reset = "none (RESET_B stays tied high)"
        leaves = set(pins["CLK"] for name, (master, pins) in base.cells.items()
                     if master.startswith("sg13g2_sdf") and re.match(group, name))
        key, source, target = scan_link(base, leaf, leaves, where, used, role)
        used.add((source, target))
        scan_in = base.pin(target, "SCD")
        enable = base.pin(target, "SCE")
        base.add_load(scan_in, role + " scan in")
        base.add_load(enable, role + " scan enable")
        lines.connect(flop, "SCD", scan_in, "output of %s" % source)
        lines.connect(flop, "SCE", enable)
        lines.connect(target, "SCD", q(role), "was %s" % scan_in)
        summary.append((role, flop, leaf, reset, source, target))

    header = [
        "# Metal-only patch of release 1.3.1: LAYER_MODE (HYSTERESIS bits 13:12) built",
        "# from spare cells of the release 1.3 base. Written by scripts/eco_layer_mode.py",
        "# from the base's final netlist and DEF; do not edit, run the script again.",
        "#",
        "# spare cells by role:",
    ]
    for role, name in cells.items():
        header.append("#   %-18s %-16s %s" % (role, name, base.master(name)))
    header.append("#")
    header.append("# new flip-flops: role, cell, clock leaf, reset, scan link X -> new -> Y")
    for role, flop, leaf, reset, source, target in summary:
        header.append("#   %-9s %-15s %-24s %-10s %s -> %s" % (role, flop, leaf, reset.split()[0], source, target))
    return "\n".join(header + patch.lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist of the base")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the base")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        text = build(Base(args.netlist, args.def_path))
    except BadBase as error:
        print("eco_layer_mode.py: %s" % error, file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print("eco_layer_mode.py: wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
