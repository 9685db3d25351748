# Floorplan and scan check

import argparse
import fnmatch
import os
import subprocess
import sys
import tempfile

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Targets by level
# The tile's utilization is judged at placement, before the clock tree and
# hold repair add about 4 points (run t14: 58.2% placed, 62.1% routed). Above
# 61% the finished tile would pass the placement density of 0.66. Below 55%
# the cells would fill about 9 of the fixed outline's 174 rows fewer than
# planned, and the outline should be cut at the next freeze.
TARGETS = {
    "ire_tile": {
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 3.0,
        "edges": [("*", "south")],
        "signal_layers": ("Metal1", "Metal4"),
        "supply_layer": "Metal5",
    },
    "ire_top": {
        "edges": [
            ("dma_*", "west"),
            ("code_*", "west"),
            ("res_*", "east"),
            ("axi_*", "north"),
            ("bist_*", "north"),
            ("clk_*", "south"),
            ("rst_*", "south"),
            ("scan_*", "south"),
            ("test_mode", "south"),
        ],
        "east_end": ["axi_*"],
        "west_end": ["bist_*"],
        "signal_layers": ("Metal1", "TopMetal1"),
        "supply_layer": "TopMetal1",
        "tiles": 4,
        "srams": 8,
        "tile_gap_um": 30.0,
        "aspect": (1.5, 1.7),
    },
}
SRAM_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TILE_MASTER = "ire_tile"
MAX_CHAIN = 400

# DEF names of the database's orientations
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN",
              "R90": "W", "R270": "E", "MXR90": "FE", "MYR90": "FW"}

failures = []
pending = {}
opened = []


def report(name, passed, detail):
    key = name.replace(" ", "_")
    word = "PASS" if passed else "OPEN" if key in pending else "FAIL"
    print(f"  {word}  {name}: {detail}", flush=True)
    if not passed and key in pending:
        opened.append(key)
        print(f"        pending: {pending[key]}", flush=True)
    elif not passed:
        failures.append(name)


def read_pending(path, level):
    # Rows CHECK_FLOORPLAN_LEVEL:CHECK in the pending list keep a known failure open
    prefix = "check_floorplan_" + level.removeprefix("ire_") + ":"
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            key, _, reason = line.strip().partition(" ")
            if key.startswith(prefix):
                rows[key[len(prefix):]] = reason.strip()
    return rows


def skip(name, reason):
    print(f"  SKIP  {name}: {reason}", flush=True)


def um(value):
    return value / DBU


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def flow_settings(config, names):
    # Ask the flow for its settings, so that defaults and includes count too
    with tempfile.TemporaryDirectory() as work:
        command = ["make", "-s", "-f", os.path.join(FLOW_HOME, "Makefile"),
                   f"DESIGN_CONFIG={os.path.abspath(config)}", f"WORK_HOME={work}"]
        command += [f"print-{name}" for name in names]
        result = subprocess.run(command, capture_output=True, text=True)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(":")
        if key in names:
            settings[key] = value.strip()
    return settings


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def edge_of(box, die):
    # Nearest die edge of a pin, with its distance
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def is_filler(master):
    name = master.getName()
    return master.getType() != "CORE" or "fill" in name or "decap" in name or "antenna" in name


def is_scan_flop(master):
    return master.findMTerm("SCE") is not None and master.findMTerm("SCD") is not None


def is_plain_flop(master):
    name = master.getName()
    return (master.getType() == "CORE" and master.findMTerm("CLK") is not None
            and master.findMTerm("SCE") is None and "gcp" not in name)


def check_placement(block, tech):
    print("placement and supplies", flush=True)
    die = block.getDieArea()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Macros inside the die, on the grid and apart
    illegal = []
    for macro in macros:
        box = macro.getBBox()
        x, y = macro.getLocation()
        if not macro.isPlaced():
            illegal.append(f"{macro.getName()} not placed")
        elif box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            illegal.append(f"{macro.getName()} outside the die")
        elif x % grid or y % grid:
            illegal.append(f"{macro.getName()} off the manufacturing grid")
    for index, macro in enumerate(macros):
        box = macro.getBBox()
        for other in macros[index + 1:]:
            other_box = other.getBBox()
            if box.xMin() < other_box.xMax() and box.xMax() > other_box.xMin() \
                    and box.yMin() < other_box.yMax() and box.yMax() > other_box.yMin():
                illegal.append(f"{macro.getName()} overlaps {other.getName()}")
    report("macro placement", not illegal, f"{len(macros)} macros placed inside the die, on the grid, apart"
           + (f"; {len(illegal)} illegal, first: {illegal[0]}" if illegal else ""))

    # Standard cells, once placement has run
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    placed = sum(1 for inst in cells if inst.isPlaced())
    # Tie cells are placed during the floorplan, so they don't show that placement has run
    if not any(inst.isPlaced() for inst in cells if "tie" not in inst.getMaster().getName()):
        skip("cell placement", f"none of the {len(cells)} cells is placed yet")
    else:
        report("cell placement", placed == len(cells), f"{placed} of {len(cells)} cells placed")

    # Supply pins
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report("supply pins", not loose, f"{len(loose)} supply pins off a supply net"
           + (f" (first: {loose[0]})" if loose else ""))


def check_utilization(block, targets):
    print("utilization", flush=True)
    if "utilization_pct" not in targets:
        skip("utilization", "no target at this level")
        return
    core = block.getCoreArea()
    core_area = um(core.dx()) * um(core.dy())
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not is_filler(master):
            cell_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    detail = (f"{utilization:.1f}% of {core_area - macro_area:.0f} um2 free core, plan {target:.0f}%, "
              f"passing from {target - tolerance:.0f}% to {target + tolerance:.0f}%")

    # Judge placement only, since the clock tree and repair add cells later
    if any(inst.getName().startswith("clkbuf_") for inst in block.getInsts()):
        skip("utilization", f"{detail}, not judged because the database already holds a clock tree")
        return
    report("utilization", abs(utilization - target) <= tolerance, f"{detail}, at placement")


def check_keepouts(block, settings):
    print("keep-outs", flush=True)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        skip("keep-outs", "no macro at this level")
        return
    halo_setting = settings.get("MACRO_PLACE_HALO", "").split()
    default_halo = [float(value) for value in halo_setting] if halo_setting else [0.0, 0.0]
    if len(default_halo) == 1:
        default_halo *= 2

    # Build each macro's keep-out from its own halo, else the flow's setting
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        halo = macro.getHalo()
        if halo is not None:
            margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
        else:
            x = int(default_halo[0] * DBU)
            y = int(default_halo[1] * DBU)
            margins = (x, y, x, y)
        keepouts.append((macro.getName(), box.xMin() - margins[0], box.yMin() - margins[1],
                         box.xMax() + margins[2], box.yMax() + margins[3], um(min(margins))))
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = blockage.getBBox()
            keepouts.append(("blockage", box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0.0))

    # Count cells inside a keep-out
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1, _ in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in {name}")
                break
    smallest = min(keepout[5] for keepout in keepouts[:len(macros)])
    report("keep-outs", not intruders,
           f"{len(macros)} macros, halos of at least {smallest:.1f} um, {len(intruders)} cells inside"
           + (f" (first: {intruders[0]})" if intruders else ""))


def check_pins(block, targets):
    print("pin sides", flush=True)
    die = block.getDieArea()
    centre_x = (die.xMin() + die.xMax()) / 2
    misplaced = []
    unplaced = []
    wrong_end = []
    count = 0
    for bterm in signal_bterms(block):
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(name)
            continue
        count += 1
        want = next((edge for pattern, edge in targets["edges"] if fnmatch.fnmatchcase(name, pattern)), None)
        box = pins[0].getBBox()
        edge, distance = edge_of(box, die)
        if want is None or edge != want or distance > DBU:
            misplaced.append(f"{name} on {edge}, wanted {want}")
        x = (box.xMin() + box.xMax()) / 2
        if matches(name, targets.get("east_end", [])) and x < centre_x:
            wrong_end.append(f"{name} at the west end")
        if matches(name, targets.get("west_end", [])) and x > centre_x:
            wrong_end.append(f"{name} at the east end")
    report("pins placed", not unplaced, f"{count} placed, {len(unplaced)} without a pin"
           + (f" (first: {unplaced[0]})" if unplaced else ""))
    edges = ", ".join(sorted({f"{pattern} {edge}" for pattern, edge in targets["edges"]}))
    report("pin edges", not misplaced, f"{len(misplaced)} off their edge ({edges})"
           + (f"; first: {misplaced[0]}" if misplaced else ""))
    if "east_end" in targets:
        report("pin ends", not wrong_end, "AXI4-Lite at the east end and BIST at the west end of the north edge"
               + (f"; first: {wrong_end[0]}" if wrong_end else ""))


def check_macros(block, targets):
    print("macros", flush=True)
    if "tiles" not in targets:
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        report("macros", not macros, f"{len(macros)} macros in the tile, none expected")
        return
    die = block.getDieArea()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER]
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    report("macro count", len(tiles) == targets["tiles"] and len(srams) == targets["srams"],
           f"{len(tiles)} tiles of one outline and {len(srams)} SRAMs, wanted {targets['tiles']} and {targets['srams']}")

    # Check orientations by row
    wrong = []
    centre_y = (die.yMin() + die.yMax()) / 2
    for tile in tiles:
        box = tile.getBBox()
        want = "R0" if (box.yMin() + box.yMax()) / 2 > centre_y else "MX"
        if tile.getOrient() != want:
            wrong.append(f"{tile.getName()} {DEF_ORIENT[tile.getOrient()]}, wanted {DEF_ORIENT[want]}")
    if srams:
        sram_centres = sorted((sram.getBBox().yMin() + sram.getBBox().yMax()) / 2 for sram in srams)
        band_y = (sram_centres[0] + sram_centres[-1]) / 2
        for sram in srams:
            box = sram.getBBox()
            want = "MX" if (box.yMin() + box.yMax()) / 2 > band_y else "R0"
            if sram.getOrient() != want:
                wrong.append(f"{sram.getName()} {DEF_ORIENT[sram.getOrient()]}, wanted {DEF_ORIENT[want]}")
    report("macro orientation", not wrong, "north tiles N, south tiles FS, upper SRAMs FS, lower SRAMs N"
           + (f"; {len(wrong)} wrong, first: {wrong[0]}" if wrong else ""))

    # Check the channel between the two tile columns
    gaps = []
    for tile in tiles:
        box = tile.getBBox()
        neighbours = [other.getBBox() for other in tiles if other is not tile
                      and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()
                      and other.getBBox().xMin() >= box.xMax()]
        if neighbours:
            gaps.append(um(min(other.xMin() for other in neighbours) - box.xMax()))
    widest = max(gaps) if gaps else None
    report("tile channel", bool(gaps) and widest <= targets["tile_gap_um"],
           f"widest channel between tiles {widest:.1f} um, at most {targets['tile_gap_um']:.0f}" if gaps
           else "no two tiles side by side")

    # Check the outline
    aspect = die.dx() / die.dy()
    low, high = targets["aspect"]
    report("aspect", low <= aspect <= high,
           f"{um(die.dx()):.1f} x {um(die.dy()):.1f} um, {aspect:.2f}:1, wanted {low} to {high}")


def clock_root(iterm):
    # Trace a clock pin back through buffers, inverters and clock gates
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return "unconnected"
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return f"undriven net {net.getName()}"
        master = driver.getInst().getMaster()
        through = next((master_term for master_term in ("CLK", "A") if master.findMTerm(master_term)), None)
        if through is None or master.isBlock():
            return f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        net = driver.getInst().findITerm(through).getNet()
    return "loop"


def follow_chain(end):
    # Walk a chain back from a scan output, where every step has exactly one driver
    flops = []
    domains = set()
    net = end.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return flops, domains, inputs[0]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster()
        pin = driver.getMTerm().getName()
        if is_scan_flop(master):
            flops.append(inst.getName())
            domains.add(clock_root(inst.findITerm("CLK")))
            step = inst.findITerm("SCD")
        elif master.isBlock() and pin.startswith("scan_out"):
            step = inst.findITerm(pin.replace("scan_out", "scan_in"))
        elif master.findMTerm("A") is not None and len(master.getMTerms()) <= 4:
            step = inst.findITerm("A")
        elif master.findMTerm("D") is not None and "dl" in master.getName():
            step = inst.findITerm("D")
        else:
            break
        net = step.getNet() if step is not None else None
    return flops, domains, None


def check_scan(block):
    print("scan", flush=True)
    plain = [inst.getName() for inst in block.getInsts() if is_plain_flop(inst.getMaster())
             and "sync" not in inst.getName()]
    scan = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    report("scan flops", not plain, f"{len(scan)} scan flops, {len(plain)} plain flops outside the reset synchronizers"
           + (f" (first: {plain[0]})" if plain else ""))

    outputs = sorted((bterm for bterm in signal_bterms(block)
                      if bterm.getName().startswith("scan_out") and bterm.getIoType() == "OUTPUT"),
                     key=lambda bterm: bterm.getName())
    stitched = []
    for bterm in outputs:
        net = bterm.getNet()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None) if net else None
        if driver is not None and "tie" not in driver.getInst().getMaster().getName():
            stitched.append(bterm)
    if not stitched:
        skip("scan chains", f"none of the {len(outputs)} scan outputs is driven by a chain, so the chains are not stitched yet")
        return

    # Trace every chain
    chained = set()
    long_chains = []
    mixed = []
    open_chains = []
    for bterm in stitched:
        flops, domains, start = follow_chain(bterm)
        chained.update(flops)
        print(f"        {bterm.getName()}: {len(flops)} flops, clock {', '.join(sorted(domains)) or 'none'}, starts at {start}")
        if len(flops) > MAX_CHAIN:
            long_chains.append(bterm.getName())
        if len(domains) > 1:
            mixed.append(bterm.getName())
        if start is None:
            open_chains.append(bterm.getName())
    report("chain length", not long_chains, f"{len(stitched)} chains of at most {MAX_CHAIN} flops"
           + (f"; too long: {', '.join(long_chains)}" if long_chains else ""))
    report("chain clocks", not mixed, "one clock domain a chain" + (f"; mixed: {', '.join(mixed)}" if mixed else ""))
    report("chain ends", not open_chains, "every chain runs from a scan input to a scan output"
           + (f"; open: {', '.join(open_chains)}" if open_chains else ""))
    missing = [name for name in scan if name not in chained]
    report("chain cover", not missing, f"{len(chained)} of {len(scan)} scan flops on a chain"
           + (f" (first left out: {missing[0]})" if missing else ""))


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def wire_layers(wire):
    # Every layer that a routed wire touches
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if operation == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers.add(via.getTopLayer().getName())
        elif decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    return layers


def check_layers(block, tech, targets, settings):
    print("routing layers", flush=True)
    lowest, highest = targets["signal_layers"]
    top = layer_level(tech, highest)
    setting = settings.get("MAX_ROUTING_LAYER")
    report("flow top layer", bool(setting) and tech.findLayer(setting) is not None and layer_level(tech, setting) <= top,
           f"MAX_ROUTING_LAYER = {setting or 'unknown'}, at most {highest}")

    # Signal pins
    high_pins = []
    for bterm in signal_bterms(block):
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    report("pin layers", not high_pins, f"signal pins on {lowest} to {highest}"
           + (f"; {len(high_pins)} above, first: {high_pins[0]}" if high_pins else ""))

    # Signal wires, once routed
    routed = [net for net in block.getNets() if net.getWire() is not None and not net.isSpecial()]
    if routed:
        high_nets = [net.getName() for net in routed
                     if any(layer_level(tech, layer) > top for layer in wire_layers(net.getWire())
                            if tech.findLayer(layer).getRoutingLevel() > 0)]
        report("wire layers", not high_nets, f"{len(routed)} routed nets on {highest} or below"
               + (f"; {len(high_nets)} above, first: {high_nets[0]}" if high_nets else ""))
    else:
        skip("wire layers", "no signal net is routed in this database")

    # Supply grid
    supply = layer_level(tech, targets["supply_layer"])
    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else box.getBlockVia().getTopLayer() if box.getBlockVia() else box.getTechVia().getTopLayer()
                grid_layers.add(layer.getName())
    if not grid_layers:
        skip("grid layers", "no supply grid in this database")
    else:
        highest_grid = max(grid_layers, key=lambda name: layer_level(tech, name))
        report("grid layers", layer_level(tech, highest_grid) == supply,
               f"grid on {', '.join(sorted(grid_layers, key=lambda name: layer_level(tech, name)))}, top strap layer {targets['supply_layer']}")

    # Nothing above the level's own layers
    ceiling = max(top, supply)
    above = [layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > ceiling]
    blocked = [blockage for blockage in block.getObstructions()
               if blockage.getBBox().getTechLayer() is not None
               and blockage.getBBox().getTechLayer().getRoutingLevel() > ceiling]
    report("layers above", not blocked and all(layer not in grid_layers for layer in above),
           f"no pin, wire, strap or obstruction on {', '.join(above) or 'any higher layer'}")


def alter(block, path):
    # Move the first signal pin to the middle of the north edge and keep the copy
    die = block.getDieArea()
    bterm = signal_bterms(block)[0]
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    x = (die.xMin() + die.xMax()) // 2
    odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x, die.yMax() - height, x + width, die.yMax())
    pin.setPlacementStatus("PLACED")
    odb.write_db(block.getDataBase(), path)
    print(f"altered copy {path}: pin {bterm.getName()} moved to the north edge")


def shrink(block, path):
    # Cut the top tenth of the rows off the core and keep the copy
    rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
    cut = rows[len(rows) - len(rows) // 10:]
    top = cut[0].getBBox().yMin()
    for row in cut:
        odb.dbRow.destroy(row)
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), top))
    odb.write_db(block.getDataBase(), path)
    print(f"shrunk copy {path}: {len(cut)} of {len(rows)} rows cut off the core")


def main():
    parser = argparse.ArgumentParser(description="Check a placed database against the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("odb")
    parser.add_argument("--config", help="flow settings (default: flow/LEVEL/config.mk)")
    parser.add_argument("--pending", default="signoff/pending",
                        help="list of open items (default: signoff/pending)")
    parser.add_argument("--altered", metavar="COPY.odb",
                        help="move one pin to the north edge, write the copy there and check the copy, which must fail")
    parser.add_argument("--shrunk", metavar="COPY.odb",
                        help="cut a tenth of the rows off the core, write the copy there and check the copy, which must fail")
    args = parser.parse_args()

    global DBU
    targets = TARGETS[args.level]
    pending.update(read_pending(args.pending, args.level))
    print(f"check_floorplan {args.level} {args.odb}", flush=True)
    if not os.path.exists(args.odb):
        print(f"  FAIL  database: {args.odb} does not exist")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    DBU = block.getDbUnitsPerMicron()
    if args.altered:
        alter(block, args.altered)
    if args.shrunk:
        shrink(block, args.shrunk)

    # Read the flow's settings
    config = args.config or f"flow/{args.level}/config.mk"
    names = ["MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MACRO_PLACE_HALO"]
    settings = flow_settings(config, names) if os.path.exists(config) else {}
    print(f"flow settings from {config}: " + (", ".join(f"{key} = {value}" for key, value in settings.items()) or "none"))
    report("flow settings", bool(settings), f"read from {config}" if settings else f"{config} could not be read")

    check_placement(block, tech)
    check_utilization(block, targets)
    check_keepouts(block, settings)
    check_pins(block, targets)
    check_macros(block, targets)
    check_scan(block)
    check_layers(block, tech, targets, settings)

    # Name the pending rows that no failure needs any longer
    for key in sorted(set(pending) - set(opened)):
        print(f"  note: nothing under the pending row {key} failed, so the row can go", flush=True)

    summary = f"{len(failures)} failed: {', '.join(failures)}" if failures else "all passed"
    if opened:
        summary += f" ({len(opened)} open: {', '.join(opened)})"
    print(f"check_floorplan {args.level}: {summary}")
    return 1 if failures else 0


sys.exit(main())
