import argparse
import os
import re
import sys

import odb
import utilization

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PARTITION = "gapfit"
TOP_LAYER = {"gapfit": "met4", "mmtp": "met5"}
PARTITION_CHANNEL_MAX_UM = 35.0
CHAIN_MAX = 400

# A channel counts as kept out when blockages or halos cover all but slivers
# left by rounding to the site grid. Between the columns that is the whole
# width. At the die edges it is the 60 um that the specification derives for
# an edge channel, because the outer part beside copy A is placeable.
CHANNEL_COVER_MIN = 0.98
EDGE_CHANNEL_UM = 60.0

# Partition pins fan out under the partition, so a keep-out must reach at
# least this far below each partition's south edge.
PIN_STRIP_MIN_UM = 10.0

WEST_PATTERNS = [r"apb_\w+(\[\d+\])?", r"clk_core", r"apb_clk", r"rst_core_n", r"apb_rst_n",
                 r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]


class Report:
    def __init__(self, level, pending):
        self.failures = 0
        self.level = level
        self.pending = pending

    def listed(self, check):
        return self.pending.get(f"{check.replace(' ', '_')}_{self.level}")

    def result(self, passed, check, detail):
        reason = None if passed else self.listed(check)
        if reason:
            print(f"OPEN  {check}: {detail} (listed: {reason})")
            return
        print(f"{'PASS' if passed else 'FAIL'}  {check}: {detail}")
        if not passed:
            self.failures += 1

    def not_checked(self, check, detail):
        print(f"NOT CHECKED  {check}: {detail}")

    def not_applicable(self, check, detail):
        print(f"N/A  {check}: {detail}")


def read_pending(path):
    """Own-script rows of the pending list: a key without a colon, then its reason."""
    rows = {}
    if path is None:
        return rows
    with open(path) as listing:
        for line in listing:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else "listed"
    return rows


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def um(value, dbu):
    return value / float(dbu)


# MACROS

def macros_by_gap(block, report):
    srams, partitions = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master == SRAM:
            match = re.search(r"u_lookup(\d+)\.u_ram_([ab])\.", name)
            if not match:
                report.result(False, "macros", f"SRAM {name} is not in a gap's lookup")
                continue
            srams[(int(match.group(1)), match.group(2))] = inst
        elif master == PARTITION:
            match = re.search(r"u_gapfit(\d+)$", name)
            if not match:
                report.result(False, "macros", f"partition {name} carries no gap number")
                continue
            partitions[int(match.group(1))] = inst
    return srams, partitions


def check_macros(block, srams, partitions, report):
    gaps = sorted(partitions)
    expected = list(range(4))
    if gaps != expected or sorted(srams) != [(gap, copy) for gap in expected for copy in "ab"]:
        report.result(False, "macros", f"expected 4 partitions and 8 SRAMs by gap, found {len(partitions)} and {len(srams)}")
        return False
    unplaced = [inst.getName() for inst in list(srams.values()) + list(partitions.values()) if not inst.isPlaced()]
    if unplaced:
        report.result(False, "macros", f"not placed: {' '.join(unplaced)}")
        return False

    wrong = []
    for (gap, copy), inst in sorted(srams.items()):
        wanted = "R0" if gap % 2 == 0 else "MY"
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} {inst.getOrient()} (wants {wanted})")
    for gap, inst in sorted(partitions.items()):
        if inst.getOrient() != "R0":
            wrong.append(f"{inst.getName()} {inst.getOrient()} (wants R0)")
    report.result(not wrong, "macro orientation",
                  "SRAM pairs R0, MY, R0, MY and every partition R0" if not wrong else "; ".join(wrong))

    # Gap 0 lies at the west, and each column stacks A, B and the partition upwards.
    problems = []
    for gap in gaps:
        sram_a, sram_b, partition = (box(srams[(gap, "a")].getBBox()), box(srams[(gap, "b")].getBBox()),
                                     box(partitions[gap].getBBox()))
        if not (sram_a[3] <= sram_b[1] and sram_b[3] <= partition[1]):
            problems.append(f"gap {gap} is not stacked A, B, partition from south to north")
        if sram_a[0] != sram_b[0]:
            problems.append(f"gap {gap} copies A and B are not in one column")
        if gap > 0 and box(srams[(gap - 1, "a")].getBBox())[2] > sram_a[0]:
            problems.append(f"gap {gap} is not east of gap {gap - 1}")
    report.result(not problems, "column order", "gap 0 west, A, B, partition upwards" if not problems else "; ".join(problems))
    return True


def check_partition_channels(block, partitions, report):
    dbu = block.getDbUnitsPerMicron()
    boxes = [box(partitions[gap].getBBox()) for gap in sorted(partitions, key=lambda gap: partitions[gap].getBBox().xMin())]
    widths = [um(right[0] - left[2], dbu) for left, right in zip(boxes, boxes[1:])]
    bad = [width for width in widths if width > PARTITION_CHANNEL_MAX_UM or width < 0]
    report.result(not bad, "partition channels",
                  f"{', '.join(f'{width:.2f}' for width in widths)} um (at most {PARTITION_CHANNEL_MAX_UM:.0f}, no overlap)")


# KEEP-OUTS

def check_keep_outs(block, srams, partitions, report):
    dbu = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    keep_outs = [rect for rect in (utilization.clip(rect, core) for rect in utilization.keep_outs(block)) if rect]
    south = min(box(inst.getBBox())[1] for inst in srams.values())
    north = min(box(inst.getBBox())[1] for inst in partitions.values())

    columns = sorted(box(srams[(gap, "a")].getBBox()) for gap in range(4))
    edges = [core[0]] + [edge for column in columns for edge in (column[0], column[2])] + [core[2]]
    edge_channel = round(EDGE_CHANNEL_UM * dbu)
    edges[0] = max(edges[0], edges[1] - edge_channel)
    edges[-1] = min(edges[-1], edges[-2] + edge_channel)
    channels = [(edges[index], south, edges[index + 1], north) for index in range(0, len(edges), 2)]
    strips = [(rect[0], rect[1] - round(PIN_STRIP_MIN_UM * dbu), rect[2], rect[1])
              for rect in (box(inst.getBBox()) for inst in partitions.values())]

    uncovered = []
    for kind, areas in (("channel", channels), ("pin strip", strips)):
        for rect in areas:
            if rect[2] <= rect[0] or rect[3] <= rect[1]:
                continue
            covered = utilization.union_area([piece for piece in (utilization.clip(keep, rect) for keep in keep_outs) if piece])
            cover = covered / float((rect[2] - rect[0]) * (rect[3] - rect[1]))
            if cover < CHANNEL_COVER_MIN:
                uncovered.append(f"{kind} x {um(rect[0], dbu):.1f}-{um(rect[2], dbu):.1f} y {um(rect[1], dbu):.1f}-"
                                 f"{um(rect[3], dbu):.1f} only {100 * cover:.0f}% kept out")
    report.result(not uncovered, "keep-outs",
                  f"{len(channels)} vertical channels and {len(strips)} pin strips covered" if not uncovered else "; ".join(uncovered))


# PINS

def read_pin_list(path):
    with open(path) as pin_file:
        return [line.strip() for line in pin_file if line.strip() and not line.startswith("#")]


def pin_places(block):
    die = box(block.getDieArea())
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(pin_box, pin_box.getTechLayer().getName()) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
        if not shapes:
            places[bterm.getName()] = None
            continue
        shape, layer = shapes[0]
        rect = box(shape)
        side = None
        if rect[1] == die[1]:
            side = "south"
        elif rect[3] == die[3]:
            side = "north"
        elif rect[0] == die[0]:
            side = "west"
        elif rect[2] == die[2]:
            side = "east"
        places[bterm.getName()] = (side, layer, (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
    return places


def check_top_pins(block, pin_list, report):
    places = pin_places(block)
    unplaced = sorted(name for name, place in places.items() if place is None)
    if unplaced:
        report.result(False, "pins placed", f"{len(unplaced)} without a place, first {unplaced[0]}")

    try:
        south = read_pin_list(pin_list)
    except OSError as error:
        report.result(False, "south pins", f"cannot read {pin_list}: {error.strerror}")
        return
    wrong = [name for name in south if name not in places or places[name] is None
             or places[name][0] != "south" or places[name][1] != "met2"]
    report.result(not wrong, "south pins", f"{len(south)} on the south edge on met2" if not wrong
                  else f"{len(wrong)} missing or off the south edge or met2, first {wrong[0]}")

    on_south = sorted((place[2], name) for name, place in places.items() if place and place[0] == "south")
    order = [name for _, name in on_south]
    if order == south:
        report.result(True, "south pin order", f"west to east exactly as {pin_list}")
    else:
        first = next((index for index, (have, want) in enumerate(zip(order, south)) if have != want), min(len(order), len(south)))
        have = order[first] if first < len(order) else "(none)"
        want = south[first] if first < len(south) else "(none)"
        report.result(False, "south pin order", f"position {first} holds {have}, {pin_list} wants {want}")

    west = [name for name in places if any(re.fullmatch(pattern, name) for pattern in WEST_PATTERNS)]
    wrong = [name for name in west if places[name] is None or places[name][0] != "west" or places[name][1] != "met3"]
    report.result(not wrong, "west pins", f"{len(west)} bus, clock, reset and test pins on the west edge on met3" if not wrong
                  else f"{len(wrong)} off the west edge or met3, first {wrong[0]}")

    stray = sorted(name for name in places if name not in south and name not in west)
    report.result(not stray, "pin sides", "every port on its specified edge" if not stray
                  else f"{len(stray)} ports with no specified edge, first {stray[0]}")


def check_partition_pins(block, report):
    places = pin_places(block)
    wrong = sorted(name for name, place in places.items() if place is None or place[0] != "south")
    report.result(not wrong, "pin sides", f"all {len(places)} signal pins on the south edge" if not wrong
                  else f"{len(wrong)} not on the south edge, first {wrong[0]}")


# ROUTING LAYERS

def settings_layer(settings, level):
    try:
        text = open(settings).read()
    except OSError as error:
        return None, f"cannot read {settings}: {error.strerror}"
    match = re.search(r"array\s+set\s+top_routing_layer\s+\{([^}]*)\}", text)
    if not match:
        return None, f"{settings} sets no top_routing_layer"
    pairs = match.group(1).split()
    layers = dict(zip(pairs[0::2], pairs[1::2]))
    if level not in layers:
        return None, f"{settings} gives no top routing layer for {level}"
    return layers[level], None


def check_routing_layers(block, level, settings, report):
    wanted = TOP_LAYER[level]
    number = block.getMaxRoutingLayer()
    layer = block.getTech().findRoutingLayer(number) if number > 0 else None
    in_database = layer.getName() if layer else None
    in_settings, problem = settings_layer(settings, level)
    passed = in_database == wanted and in_settings == wanted
    detail = f"database {in_database or 'unset'}, settings {in_settings or problem}, wanted {wanted}"
    report.result(passed, "routing layers", detail)


def check_partition_abstract(block, report):
    tech = block.getTech()
    limit = tech.findLayer(TOP_LAYER[PARTITION]).getRoutingLevel()
    master = block.getDataBase().findMaster(PARTITION)
    high = set()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > limit:
                    high.add(shape.getTechLayer().getName())
    for shape in master.getObstructions():
        if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > limit:
            high.add(shape.getTechLayer().getName())
    report.result(not high, "partition abstract layers",
                  f"pins and obstructions up to {TOP_LAYER[PARTITION]}" if not high else f"uses {' '.join(sorted(high))}")


# SCAN CHAINS

def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "SCD" in names and "SCE" in names


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def is_repeater(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    return not master.isBlock() and not is_scan_flop(master) and len(inputs) == 1 and single_output(inst) is not None


def chain_successors(net, seen):
    """Scan inputs, scan-out ports and partition scan pins reached from a net through repeaters."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_scan_flop(inst.getMaster()) and iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
            found.append(("partition", iterm))
        elif is_repeater(inst):
            found.extend(chain_successors(single_output(inst).getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    return found


def flop_output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def trace_chain(bterm):
    """Follow one chain from its scan input: (flip-flops of this level, partitions passed, end, problem)."""
    length = 0
    partitions = 0
    visited = set()
    successors = chain_successors(bterm.getNet(), set())
    while True:
        if not successors:
            problem = None if length == 0 else f"{bterm.getName()} stops after {length} flip-flops"
            return length, partitions, None, problem
        if len(successors) > 1:
            return length, partitions, None, f"{bterm.getName()} forks after {length} flip-flops"
        kind, item = successors[0]
        if kind == "port":
            return length, partitions, item, None
        if (kind, item.getId()) in visited:
            return length, partitions, None, f"{bterm.getName()} loops"
        visited.add((kind, item.getId()))
        if kind == "flop":
            length += 1
            nets = flop_output_nets(item)
        else:
            # A partition's chain j leaves on its scan_out[j]; its length is
            # checked on the partition's own database.
            partitions += 1
            inst = item.getInst()
            leaving = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out", 1))
            nets = [leaving.getNet()] if leaving is not None and leaving.getNet() is not None else []
        seen = set()
        successors = [found for net in nets for found in chain_successors(net, seen)]


def check_chains(block, report, not_stitched_allowed):
    starts = sorted((bterm for bterm in block.getBTerms()
                     if bterm.getIoType() == "INPUT" and re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName())),
                    key=lambda bterm: bterm.getName())
    if not starts:
        report.result(False, "scan chains", "the level has no scan_in ports")
        return

    # A chain that reaches no scan output and holds no flip-flop of this level
    # is not stitched yet.
    chains = [(bterm.getName(),) + trace_chain(bterm) for bterm in starts]
    unstitched = [name for name, length, _, end, problem in chains if end is None and problem is None]
    stitched = [chain for chain in chains if chain[0] not in unstitched]
    problems = [problem for _, _, _, _, problem in stitched if problem]
    problems += [f"{name} has {length} flip-flops" for name, length, _, _, _ in stitched if length > CHAIN_MAX]
    through = sum(1 for _, _, partitions, _, _ in stitched if partitions)
    longest = max((length for _, length, _, _, _ in stitched), default=0)

    if stitched:
        report.result(not problems, "scan chains",
                      f"{len(stitched)} stitched, {through} through a partition, longest {longest} flip-flops of this level "
                      f"(at most {CHAIN_MAX})" if not problems else "; ".join(problems[:8]))
    if unstitched:
        message = (f"{len(unstitched)} of {len(starts)} chains are not stitched "
                   f"({unstitched[0]} reaches no scan output), so their length could not be checked")
        if not_stitched_allowed:
            report.not_checked("scan chains", message + " (--chains-not-stitched)")
        else:
            report.result(False, "scan chains", message)


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against the floorplan rules of the specification.")
    parser.add_argument("database", help="placed .odb of mmtp or gapfit")
    parser.add_argument("--pins-south", default="flow/pins_south.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains-not-stitched", action="store_true",
                        help="report unstitched scan chains as NOT CHECKED instead of failing")
    parser.add_argument("--not-placed", action="store_true",
                        help="a floorplan database: report utilization as NOT CHECKED")
    parser.add_argument("--pending", help="pending list whose own-script rows (CHECK_LEVEL) mark known misses as open")
    arguments = parser.parse_args()

    try:
        block = utilization.load_block(arguments.database)
    except utilization.UtilizationError as error:
        print(f"FAIL  database: {error}")
        sys.stdout.flush()
        os._exit(1)
    level = block.getName()
    report = Report(level, read_pending(arguments.pending))
    if level not in TOP_LAYER:
        report.result(False, "level", f"{level} is neither mmtp nor gapfit")
    else:
        if arguments.not_placed:
            passed, line = True, f"NOT CHECKED  utilization {level}: the database is not placed (--not-placed)"
            if any(inst.isPlaced() and not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"
                   for inst in block.getInsts()):
                passed, line = False, f"FAIL  utilization {level}: --not-placed given for a placed database"
        else:
            try:
                passed, line = utilization.judge(block)
            except utilization.UtilizationError as error:
                passed, line = False, f"FAIL  utilization {level}: cannot compute, {error}"
        if passed or not report.listed("utilization"):
            print(line)
            if not passed:
                report.failures += 1
        else:
            print(f"OPEN  {line.split(None, 1)[1]} (listed: {report.listed('utilization')})")

        if level == "mmtp":
            srams, partitions = macros_by_gap(block, report)
            if check_macros(block, srams, partitions, report):
                check_partition_channels(block, partitions, report)
                check_keep_outs(block, srams, partitions, report)
            check_top_pins(block, arguments.pins_south, report)
            check_partition_abstract(block, report)
        else:
            report.not_applicable("keep-outs", "a partition holds no macros, so it has no channels")
            check_partition_pins(block, report)
        check_routing_layers(block, level, arguments.settings, report)
        check_chains(block, report, arguments.chains_not_stitched)

    print(f"check_floorplan {level}: {'PASS' if report.failures == 0 else f'FAIL ({report.failures} failed)'}")
    sys.stdout.flush()
    os._exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
