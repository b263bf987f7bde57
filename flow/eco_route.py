import argparse
import collections
import os
import re
import resource
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
rams = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_2P_512x32_c2_bm_bist"]
layout_lefs = [f"{platform_dir}/lef/sg13g2_tech.lef", f"{platform_dir}/lef/sg13g2_stdcell.lef"] + \
    [f"{sram_dir}/lef/{ram}.lef" for ram in rams]

# global-route adjustments of flow/global_route.tcl
layer_adjustments = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}
watched_layers = ["Metal4", "Metal5", "Via3", "Via4", "TopMetal1", "TopVia1"]

wiring_starts = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# odb's private wire encoding (dbWireOpcode.h), which Python does not wrap;
# the held-shape check fails if a later odb changes it
wire_opcode_mask = 0x1F
wire_path, wire_short, wire_junction = 0, 1, 2
wire_via, wire_tech_via, wire_rect = 7, 8, 14
via_exit_top = 0x80

started = time.time()
failures = []


def say(text):
    print(text, flush=True)


def verdict(passed, text):
    say(f"{'PASS' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def step_time(name, since):
    say(f"time: {name} {time.time() - since:.1f} s")
    return time.time()


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0


# evalTclString returns a command's error message as its result, so errors are
# caught in Tcl and raised here
def tcl(command):
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result


# odb aborts on a missing database instead of raising
def inputs_readable(paths):
    unreadable = [path for path in paths if path and not os.path.isfile(path)]
    verdict(not unreadable, f"inputs readable ({' '.join(unreadable) or 'all'})")
    if unreadable:
        sys.exit(1)


def read_net_list(path):
    names = []
    with open(path) as file:
        for line in file:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    return names


# DEF sections and entries
class DefText:
    def __init__(self, path):
        with open(path) as file:
            self.lines = file.read().split("\n")
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS) \d+ ;", line)
            if match:
                self.sections[match.group(1)] = [index, None]
            match = re.match(r"^END (VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)$", line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = index
        if "NETS" not in self.sections or self.sections["NETS"][1] is None:
            raise RuntimeError(f"{path}: no NETS section")
        self.nets = self.entries("NETS")
        self.vias = self.entries("VIAS") if "VIAS" in self.sections else {}

    # entry name to its line range, end excluded
    def entries(self, section):
        first, last = self.sections[section]
        found = {}
        name = None
        for index in range(first + 1, last):
            match = re.match(r"^\s*- (\S+)", self.lines[index])
            if match:
                if name is not None:
                    found[name] = (start, index)
                name, start = match.group(1), index
        if name is not None:
            found[name] = (start, last)
        return found

    def net_text(self, name):
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last])

    def via_text(self, name):
        first, last = self.vias[name]
        return "\n".join(self.lines[first:last])


def split_entry(text):
    tokens = text.split()
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in wiring_starts:
            return tokens[:index], tokens[index:]
    return tokens[:-1] if tokens[-1:] == [";"] else tokens, []


# routing elements of one NETS entry: segments, vias and patches
def wiring_elements(text, via_layers):
    _, tokens = split_entry(text)
    elements = []
    unknown = []
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in wiring_starts:
                layer, previous = tokens[index + 2], None
                index += 3
                continue
            break
        if token == ";":
            break
        if token == "NEW":
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            # a repeated point with an extension only sets the next segment's start
            if previous is not None and not ((x, y) == previous[:2] and extension is not None):
                elements.append(("segment", layer, previous, point))
            previous = point
            index = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = previous[:2]
            elements.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 7
        elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
            unknown.append(token)
            index += 1
        else:
            if token not in via_layers:
                unknown.append(token)
                index += 1
                continue
            bottom, _, top = via_layers[token]
            elements.append(("via", token, previous[0], previous[1]))
            layer = top if layer == bottom else bottom
            previous = (previous[0], previous[1], None)
            index += 1
    return elements, unknown


# the rectangle that odb gives a segment (dbShape::setSegment)
def segment_box(layer_width, start, end):
    half = layer_width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if x1 == x2:
        if y2 > y1:
            return (x1 - half, y1 - e1, x1 + half, y2 + e2)
        if y2 < y1:
            return (x1 - half, y2 - e2, x1 + half, y1 + e1)
        return (x1 - half, y1 - half, x1 + half, y1 + half)
    if x2 > x1:
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    return (x2 - e2, y1 - half, x1 + e1, y1 + half)


def element_keys(elements, layer_widths):
    keys = collections.Counter()
    for element in elements:
        if element[0] == "segment":
            keys[(element[1],) + segment_box(layer_widths[element[1]], element[2], element[3])] += 1
        elif element[0] == "rect":
            keys[element[1:2] + (min(element[2], element[4]), min(element[3], element[5]),
                                 max(element[2], element[4]), max(element[3], element[5]))] += 1
        else:
            keys[element[1:]] += 1
    return keys


def element_layer(element, via_layers):
    return via_layers[element[1]][1] if element[0] == "via" else element[1]


def via_layer_map(tech, block):
    found = {}
    for via in list(tech.getVias()) + list(block.getVias()):
        cut = [box.getTechLayer().getName() for box in via.getBoxes()
               if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
        found[via.getName()] = (via.getBottomLayer().getName(), cut[0] if cut else "?",
                                via.getTopLayer().getName())
    return found


# wire to special wire
# the path iterator skips the router's patches (RECT in the DEF), so they are
# read from the wire's raw opcodes, at the point and layer before them
def patch_rects(wire, layers_by_id, tech_vias_by_id, block_vias_by_id):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & wire_opcode_mask != wire_rect:
            continue
        dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
        point = wire.getCoord(index)
        layer = None
        back = index - 1
        while layer is None and back >= 0:
            opcode = wire.getOpcode(back)
            code = opcode & wire_opcode_mask
            if code in (wire_path, wire_short):
                layer = layers_by_id[wire.getData(back)]
            elif code == wire_junction:
                back = wire.getData(back)
                continue
            elif code in (wire_via, wire_tech_via):
                via = (block_vias_by_id if code == wire_via else tech_vias_by_id)[wire.getData(back)]
                layer = via.getTopLayer() if opcode & via_exit_top else via.getBottomLayer()
            back -= 1
        x, y = point[0], point[1]
        rects.append((layer, min(x + dx1, x + dx2), min(y + dy1, y + dy2),
                      max(x + dx1, x + dx2), max(y + dy1, y + dy2)))
    return rects


def hold_as_special(block, tech, listed, patched_text, via_layers, layer_widths):
    layers_by_id = {layer.getId(): layer for layer in tech.getLayers()}
    tech_vias_by_id = {via.getId(): via for via in tech.getVias()}
    block_vias_by_id = {via.getId(): via for via in block.getVias()}
    path_itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    held = shapes = mismatched = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            made = collections.Counter()
            path_itr.begin(wire)
            while path_itr.getNextPath(path):
                while path_itr.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = path_shape.point.x(), path_shape.point.y()
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                        made[(via.getName(), x, y)] += 1
                    else:
                        layer = shape.getTechLayer()
                        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        odb.dbSBox_create(swire, layer, *box, "NONE")
                        made[(layer.getName(),) + box] += 1
            for layer, *box in patch_rects(wire, layers_by_id, tech_vias_by_id, block_vias_by_id):
                odb.dbSBox_create(swire, layer, *box, "NONE")
                made[(layer.getName(),) + tuple(box)] += 1
            odb.dbWire_destroy(wire)
            shapes += sum(made.values())
            name = net.getName()
            expected = collections.Counter()
            if name in patched_text.nets:
                elements, unknown = wiring_elements(patched_text.net_text(name), via_layers)
                expected = element_keys(elements, layer_widths) if not unknown else None
            if made != expected:
                mismatched += 1
                if mismatched <= 5:
                    say(f"  held net {name}: its special shapes differ from its DEF routing")
        net.setSpecial()
        held += 1
    return held, shapes, mismatched


# connectivity
# pins first, then wire shapes; patches are left out, which can only hide a
# connection, never make one
def connected(net):
    items = []
    for iterm in net.getITerms():
        items.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                      for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        items.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for bpin in bterm.getBPins() for box in bpin.getBoxes()])
    pins = len(items)
    wire = net.getWire()
    if wire is not None:
        path_itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        path_itr.begin(wire)
        while path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = path_shape.point.x(), path_shape.point.y()
                    boxes = [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y) for box in via.getBoxes()
                             if box.getTechLayer().getType() == "ROUTING"]
                else:
                    boxes = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax())]
                items.append(boxes)
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = collections.defaultdict(list)
    for index, boxes in enumerate(items):
        for box in boxes:
            by_layer[box[0]].append((index, box[1:]))
    for entries in by_layer.values():
        for position, (first, a) in enumerate(entries):
            for second, b in entries[position + 1:]:
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    parent[root(first)] = root(second)
    groups = {root(index) for index in range(pins)}
    return pins, len(groups) <= 1


# unlisted nets and the rest of the DEF
def compare_defs(reference, candidate, listed):
    differences = []
    compared = 0
    for name in reference.nets:
        if name in listed:
            continue
        compared += 1
        if name not in candidate.nets:
            differences.append(f"{name}: missing")
        elif reference.net_text(name) != candidate.net_text(name):
            differences.append(f"{name}: entry differs")
    for name in candidate.nets:
        if name not in reference.nets and name not in listed:
            differences.append(f"{name}: not in the reference")

    # other sections, with the order of a special net's wildcard pins ignored
    def outside(text):
        kept = []
        skip = [tuple(text.sections[name]) for name in ("VIAS", "NETS") if name in text.sections]
        special = text.sections.get("SPECIALNETS")
        for index, line in enumerate(text.lines):
            if any(first <= index <= last for first, last in skip):
                continue
            if special and special[0] < index < special[1] and "( * " in line:
                groups = re.findall(r"\( \* \S+ \)", line)
                line = re.sub(r"\( \* \S+ \)", "", line) + " ".join(sorted(groups))
            kept.append(line)
        return kept

    other = outside(reference) != outside(candidate)
    vias_kept = all(name in candidate.vias and reference.via_text(name) == candidate.via_text(name)
                    for name in reference.vias)
    return compared, differences, other, vias_kept


def layer_changes(before, after, listed, via_layers):
    added = collections.Counter()
    removed = collections.Counter()
    watched_nets = collections.defaultdict(set)
    unread = []
    for name in listed:
        old = collections.Counter()
        new = collections.Counter()
        for text, keys in ((before, old), (after, new)):
            if name in text.nets:
                elements, unknown = wiring_elements(text.net_text(name), via_layers)
                unread += unknown
                for element in elements:
                    keys[element] += 1
        for element, count in (new - old).items():
            added[element_layer(element, via_layers)] += count
            watched_nets[element_layer(element, via_layers)].add(name)
        for element, count in (old - new).items():
            removed[element_layer(element, via_layers)] += count
            watched_nets[element_layer(element, via_layers)].add(name)
    return added, removed, watched_nets, unread


def report_equality(reference, candidate, listed, against="the patched DEF"):
    compared, differences, other, vias_kept = compare_defs(reference, candidate, listed)
    for line in differences[:20]:
        say(f"  {line}")
    verdict(compared > 0 and not differences,
            f"unlisted nets equal to {against}: {compared} compared, {len(differences)} differ")
    verdict(not other, f"DEF outside NETS and VIAS equal to {against}")
    verdict(vias_kept, f"via definitions of {against} kept")


def check_output(reference, block, output_def, listed_names, before_path):
    listed = set(listed_names)
    output_text = DefText(output_def)
    report_equality(reference, output_text, listed)
    before = DefText(before_path) if before_path else None
    if before:
        gone = set(before.nets) - set(reference.nets)
        if gone:
            say(f"  note: {len(gone)} nets of {before_path} are not in the patched database")
        report_equality(before, output_text, listed | gone, against=before_path)

    opens = []
    for name in listed_names:
        net = block.findNet(name)
        if net is None:
            opens.append(name)
            continue
        pins, whole = connected(net)
        if pins > 1 and (net.getWire() is None or not whole):
            opens.append(name)
    for name in opens:
        say(f"  open: {name}")
    verdict(not opens, f"listed nets connect all their pins ({len(opens)} open)")
    unrouted = [net.getName() for net in block.getNets()
                if net.getName() not in listed and not net.isSpecial() and net.getWire() is None
                and net.getITermCount() + net.getBTermCount() > 1]
    for name in unrouted[:10]:
        say(f"  unlisted net without wires: {name}")
    verdict(not unrouted, f"every unlisted net with two pins or more has wires ({len(unrouted)} without)")

    # changes on the listed nets
    tech = block.getDb().getTech()
    via_layers = via_layer_map(tech, block)
    added, removed, changed_nets, unread = layer_changes(before or reference, output_text, listed_names, via_layers)
    verdict(not unread, f"listed nets' routing read ({len(unread)} unknown tokens)")
    say("listed nets, shapes by layer (vias by cut layer), against "
        + (before_path if before else "the patched DEF, whose listed nets have no wires"))
    for layer in tech.getLayers():
        name = layer.getName()
        if added[name] or removed[name]:
            say(f"  {name:10s} added {added[name]:6d} removed {removed[name]:6d}")
    for name in watched_layers:
        nets = " ".join(sorted(changed_nets[name]))
        say(f"  {name}: " + (f"changed, on {nets}" if nets else "unchanged"))


# DEF routing of one net into a dbWire, as the DEF reader encodes it
def encode_routing(net, text, tech, block):
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    start = next((index + 1 for index in range(len(tokens) - 1)
                  if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER")), None)
    if start is None:
        return 0
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    wire_type = tokens[start]
    index = start + 1
    x = y = None
    new_path = True
    shapes = 0
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        token = tokens[index]
        if new_path:
            layer = tech.findLayer(token)
            if layer is None:
                raise RuntimeError(f"{net.getName()}: no layer {token}")
            encoder.newPath(layer, wire_type)
            new_path = False
        elif token == "NEW":
            new_path = True
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                raise RuntimeError(f"{net.getName()}: point {values} not read")
            index = close
            shapes += 1
        elif token == "RECT":
            encoder.addRect(*(int(value) for value in tokens[index + 2:index + 6]))
            index += 6
            shapes += 1
        elif tech.findVia(token) is not None:
            encoder.addTechVia(tech.findVia(token))
            shapes += 1
        elif block.findVia(token) is not None:
            encoder.addVia(block.findVia(token))
            shapes += 1
        else:
            raise RuntimeError(f"{net.getName()}: '{token}' in its routing not read")
        index += 1
    encoder.end()
    return shapes


# a stage that stops is a failed stage
def stopped(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    say(f"FAIL: stage stopped: {error}")
    say(f"eco route: FAIL after {time.time() - started:.1f} s, peak memory {peak_memory_mb():.0f} MB")


sys.excepthook = stopped

parser = argparse.ArgumentParser(prog="eco_route.py")
commands = parser.add_subparsers(dest="command", required=True)
route_command = commands.add_parser("route")
route_command.add_argument("patched_db")
route_command.add_argument("net_list")
route_command.add_argument("output_db")
route_command.add_argument("work_dir")
route_command.add_argument("--layers", default="Metal2-Metal5")
route_command.add_argument("--before", help="DEF of the database before the patch, for removed shapes")
route_command.add_argument("--ripple", type=int, default=0,
                           help="rounds in which held nets that the router's markers name are routed as well")
compare_command = commands.add_parser("compare")
compare_command.add_argument("reference_def")
compare_command.add_argument("candidate_def")
compare_command.add_argument("net_list")
check_command = commands.add_parser("check")
check_command.add_argument("patched_def")
check_command.add_argument("output_db")
check_command.add_argument("net_list")
check_command.add_argument("work_dir")
check_command.add_argument("--before")
arguments = parser.parse_args()

if arguments.command == "compare":
    inputs_readable([arguments.reference_def, arguments.candidate_def, arguments.net_list])
    listed = set(read_net_list(arguments.net_list))
    report_equality(DefText(arguments.reference_def), DefText(arguments.candidate_def), listed)
    sys.exit(1 if failures else 0)

if arguments.command == "check":
    inputs_readable([arguments.patched_def, arguments.output_db, arguments.net_list, arguments.before])
    os.makedirs(arguments.work_dir, exist_ok=True)
    output_def = os.path.join(arguments.work_dir, "check.def")
    output_db = odb.dbDatabase.create()
    odb.read_db(output_db, arguments.output_db)
    odb.write_def(output_db.getChip().getBlock(), output_def)
    check_output(DefText(arguments.patched_def), output_db.getChip().getBlock(), output_def,
                 read_net_list(arguments.net_list), arguments.before)
    say(f"eco route check: {'FAIL, ' + str(len(failures)) + ' checks' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)

inputs_readable([arguments.patched_db, arguments.net_list, arguments.before])
work = arguments.work_dir
os.makedirs(work, exist_ok=True)
threads = int(os.environ.get("NUM_CORES", "8"))
bottom_layer, top_layer = arguments.layers.split("-")
patched_def = os.path.join(work, "patched.def")
scratch_def = os.path.join(work, "scratch.def")
spliced_def = os.path.join(work, "spliced.def")
output_def = os.path.join(work, "output.def")
drc_report = os.path.join(work, "route_drc.rpt")
antenna_report = os.path.join(work, "route_antennas.rpt")
for path in (drc_report, antenna_report, scratch_def, spliced_def, output_def):
    if os.path.exists(path):
        os.remove(path)
listed_names = read_net_list(arguments.net_list)
listed = set(listed_names)
say(f"eco route: {len(listed)} listed nets, layers {bottom_layer}-{top_layer}, {threads} threads")
since = time.time()

# patched database to DEF
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, arguments.patched_db)
patched_block = patched_db.getChip().getBlock()
missing = [name for name in listed_names if patched_block.findNet(name) is None]
verdict(not missing, f"listed nets found in the patched database ({len(missing)} missing)")
for name in missing:
    say(f"  missing: {name}")
if missing:
    sys.exit(1)
odb.write_def(patched_block, patched_def)
patched_text = DefText(patched_def)
since = step_time("patched DEF", since)

# scratch session
tech = Tech()
for lef in layout_lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
tcl(f"set_thread_count {threads}")
block = design.getBlock()
db_tech = block.getDb().getTech()
via_layers = via_layer_map(db_tech, block)
layer_widths = {layer.getName(): layer.getWidth() for layer in db_tech.getLayers()}
since = step_time("scratch read", since)

for name in listed_names:
    net = block.findNet(name)
    if net.getWire() is not None:
        say(f"  note: listed net {name} still had wires; they are dropped")
        odb.dbWire_destroy(net.getWire())
held, held_shapes, mismatched = hold_as_special(block, db_tech, listed, patched_text, via_layers, layer_widths)
say(f"held nets: {held}, special shapes made: {held_shapes}")
verdict(mismatched == 0, f"held nets' special shapes equal their DEF routing ({mismatched} nets differ)")
since = step_time("special wires", since)

# routing
routing_layers = f"{bottom_layer}-{top_layer}"
tcl(f"set_routing_layers -signal {routing_layers} -clock {routing_layers}")
in_range = False
for layer in db_tech.getLayers():
    in_range = in_range or layer.getName() == bottom_layer
    if in_range and layer.getName() in layer_adjustments:
        tcl(f"set_global_routing_layer_adjustment {layer.getName()} {layer_adjustments[layer.getName()]}")
    if layer.getName() == top_layer:
        break
tcl(f"global_route -congestion_report_file {work}/congestion.rpt -verbose")
since = step_time("global route", since)
# markers that remain after 16 iterations are blocked pins, which a ripple
# round clears faster than the router's stubborn passes
iterations = 16 if arguments.command == "route" and arguments.ripple > 0 else 64
tcl(f"detailed_route -output_drc {drc_report} -output_maze {work}/maze.log "
    f"-droute_end_iter {iterations} -drc_report_iter_step 10 -verbose 1")
since = step_time("detailed route", since)
antenna_count = int(tcl(f"check_antennas -report_file {antenna_report}"))

# antennas
# no diode may be added, so a gate behind too much metal gets a jumper to a
# higher layer next to it, and the router connects it again
for repair in range(2):
    if antenna_count == 0:
        break
    say(f"antennas: {antenna_count} nets over the ratio, jumpers in round {repair + 1}")
    tcl("repair_antennas sg13g2_antennanp -jumper_only -iterations 1")
    tcl(f"detailed_route -output_drc {drc_report} -output_maze {work}/maze.log "
        f"-droute_end_iter 64 -drc_report_iter_step 10 -verbose 1")
    antenna_count = int(tcl(f"check_antennas -report_file {antenna_report}"))
tcl(f"write_def {scratch_def}")
since = step_time("antennas and scratch DEF", since)

if os.path.exists(drc_report):
    with open(drc_report) as file:
        marker_text = file.read()
    markers = len(re.findall(r"^\s*violation type:", marker_text, re.M))
    verdict(markers == 0, f"router DRC markers: {markers}")
else:
    verdict(False, f"router DRC report {drc_report} not written")
    markers = 0
verdict(antenna_count == 0, f"antenna violations on the listed nets: {antenna_count}")

# a held net whose wires block a moved pin leaves markers that the router
# cannot clear; in another round it is routed with the listed nets
if markers and arguments.ripple > 0:
    blocking = set()
    for name in re.findall(r"net:(\S+)", marker_text):
        net = patched_block.findNet(name)
        if name not in listed and net is not None and not net.isSpecial():
            blocking.add(name)
    if blocking:
        ripple_list = os.path.join(work, f"nets_ripple_{arguments.ripple}.txt")
        with open(ripple_list, "w") as file:
            file.write("\n".join(listed_names + sorted(blocking)) + "\n")
        say(f"ripple: {len(blocking)} held nets in the markers are routed in another round: "
            + " ".join(sorted(blocking)))
        command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "route", arguments.patched_db,
                   ripple_list, arguments.output_db, work, "--layers", arguments.layers,
                   "--ripple", str(arguments.ripple - 1)]
        if arguments.before:
            command += ["--before", arguments.before]
        sys.stdout.flush()
        sys.exit(subprocess.run(command).returncode)

# splice
scratch_text = DefText(scratch_def)
lines = list(patched_text.lines)
replacements = []
for name in listed_names:
    if name not in scratch_text.nets or name not in patched_text.nets:
        verdict(False, f"net {name} in both DEFs' NETS")
        continue
    old_head, _ = split_entry(patched_text.net_text(name))
    new_head, _ = split_entry(scratch_text.net_text(name))
    if old_head != new_head:
        verdict(False, f"net {name}: pins and properties equal in the scratch DEF")
    replacements.append((patched_text.nets[name], scratch_text.net_text(name).split("\n")))
new_vias = [name for name in scratch_text.vias if name not in patched_text.vias]
for (first, last), entry in sorted(replacements, reverse=True):
    lines[first:last] = entry
via_lines = [line for name in new_vias for line in scratch_text.via_text(name).split("\n")]
if new_vias and "VIAS" in patched_text.sections:
    first, last = patched_text.sections["VIAS"]
    lines[last:last] = via_lines
    lines[first] = f"VIAS {len(patched_text.vias) + len(new_vias)} ;"
elif new_vias:
    first = patched_text.sections["COMPONENTS"][0]
    lines[first:first] = [f"VIAS {len(new_vias)} ;"] + via_lines + ["END VIAS"]
with open(spliced_def, "w") as file:
    file.write("\n".join(lines))
say(f"spliced: {len(replacements)} nets, {len(new_vias)} new vias")

# graft
# the routes go into the patched database itself, which keeps the netlist's
# hierarchy: a database read back from DEF is flat, and OpenSTA then finds
# none of the SPEF's instances whose names hold the divider
output_db = odb.dbDatabase.create()
odb.read_db(output_db, arguments.patched_db)
output_block = output_db.getChip().getBlock()
grafted = 0
for name in listed_names:
    net = output_block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    grafted += encode_routing(net, scratch_text.net_text(name), output_db.getTech(), output_block)
say(f"grafted: {len(listed_names)} nets, {grafted} points, vias and patches")
odb.write_def(output_block, output_def)
since = step_time("graft and output", since)

# checks
check_output(patched_text, output_block, output_def, listed_names, arguments.before)
since = step_time("checks", since)

# a failed stage leaves its database in the work folder only
if failures:
    kept = os.path.join(work, "failed.odb")
    if os.path.exists(arguments.output_db):
        os.remove(arguments.output_db)
else:
    kept = arguments.output_db
odb.write_db(output_db, kept)
say(f"database: {kept}")
with open(os.path.join(work, "routed_nets.txt"), "w") as file:
    file.write("\n".join(listed_names) + "\n")
say(f"run time: {time.time() - started:.1f} s, peak memory: {peak_memory_mb():.0f} MB")
say(f"eco route: {'FAIL, ' + str(len(failures)) + ' checks' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
