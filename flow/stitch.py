# Scan chain stitching

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

from session import Session

CHAINS = 4

tech = Tech()
design = Design(tech)
session = Session(design)
tcl = session.tcl
setting = session.setting


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def branch_of(pin, branches):
    """The branch root (an instance or a port in branches) above a clock pin."""
    net = pin.getNet()
    for _ in range(64):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getName() in branches:
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            break
        source = driver.getInst()
        if source.getName() in branches:
            return source.getName()
        pins = [source.findITerm(name) for name in ("CLK", "A")]
        pins = [pin for pin in pins if pin is not None]
        if not pins:
            break
        net = pins[0].getNet()
    raise RuntimeError(f"stitch: no clock branch above {pin.getInst().getName()}/{pin.getMTerm().getName()}")


def branch_net(root):
    """The clock net at the top of a branch, which clocks its lockup latches."""
    bterm = block.findBTerm(root)
    if bterm is not None:
        return bterm.getNet()
    inst = block.findInst(root)
    return next(iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal())


def serpentine(flops, band):
    """Up the west half of a group and back down the east half, in bands that alternate direction."""
    if not flops:
        return []
    xs = sorted(centre(inst)[0] for inst in flops)
    middle = xs[len(xs) // 2]
    west = [inst for inst in flops if centre(inst)[0] < middle]
    east = [inst for inst in flops if centre(inst)[0] >= middle]

    def ordered(group, upward):
        bands = {}
        for inst in group:
            bands.setdefault(int(centre(inst)[1] // band), []).append(inst)
        result = []
        for position, key in enumerate(sorted(bands, reverse=not upward)):
            forward = position % 2 == 0
            result += sorted(bands[key], key=lambda inst: centre(inst)[0], reverse=not forward)
        return result

    return ordered(west, True) + ordered(east, False)


def port_buffer(name):
    """A new buffer beside the pin, for a scan port that the flow left unbuffered."""
    label = name.replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, buffer_master, f"{label}_buffer")
    box = block.findBTerm(name).getBBox()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - buffer_master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffer


def entry_net(name):
    """The net that a scan input reaches past its port buffer, adding the buffer if there is none."""
    net = block.findBTerm(name).getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().findITerm("Y").getNet()
    if loads:
        raise RuntimeError(f"stitch: {name} drives logic without a port buffer")
    buffer = port_buffer(name)
    buffer.findITerm("A").connect(net)
    inner = odb.dbNet_create(block, f"{buffer.getName()}_out")
    buffer.findITerm("Y").connect(inner)
    return inner


def exit_pin(name):
    """The input pin that drives a scan output, replacing a tie by a port buffer."""
    net = block.findBTerm(name).getNet()
    driver = net.getFirstOutput()
    master = driver.getInst().getMaster().getName() if driver else ""
    if master.startswith("BUF"):
        return driver.getInst().findITerm("A")
    if driver is not None and not master.startswith("TIE"):
        raise RuntimeError(f"stitch: {name} is driven by {driver.getInst().getName()}, not a tie or buffer")
    if driver is not None:
        odb.dbInst_destroy(driver.getInst())
    buffer = port_buffer(name)
    buffer.findITerm("Y").connect(net)
    return buffer.findITerm("A")


def netlist_name(inst):
    """The name as the written netlist spells it, without the database's escapes."""
    return inst.getName().replace("\\", "")


def output_of(inst):
    pin = inst.findITerm("QN") or inst.findITerm("Q")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        pin.connect(net)
    return pin, net


# Load the placed level
tcl("set input_db $::env(BUILD_DIR)/global.odb")
tcl("source flow/load.tcl")
tcl("source flow/backend.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
level = block.getName()
branches = setting("scan_branches").split()
band = float(setting("scan_band")) * dbu
latch_master = block.getDb().findMaster(setting("scan_lockup_cell"))
buffer_master = block.getDb().findMaster(setting("buffer_cell"))
core = block.getCoreArea()

# Gather the scan flops by clock branch, leaving synchronizer stages out
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
flops.sort(key=lambda inst: (centre(inst)[0], centre(inst)[1], inst.getName()))
branch = {inst.getName(): branch_of(inst.findITerm("CLK"), branches) for inst in flops}
for root in branches:
    count = sum(1 for value in branch.values() if value == root)
    print(f"stitch: {count} flops on branch {root}")

# Cut the level into four strips of equal flop count, west to east
chains = []
start = 0
for index in range(CHAINS):
    size = len(flops) // CHAINS + (1 if index < len(flops) % CHAINS else 0)
    chains.append(flops[start:start + size])
    start += size

description = {"level": level, "chains": []}
block.findNet("scan_si_tie").setDoNotTouch(False)
partitions_first = tcl("expr {[info exists ::scan_partitions_first] && $::scan_partitions_first}") == "1"
lockups = 0
for index, strip in enumerate(chains):
    segments = [serpentine([inst for inst in strip if branch[inst.getName()] == root], band) for root in branches]
    elements = []
    current = None
    if partitions_first:
        # Start behind the last partition, whose chain the RTL already joins to scan_out
        # Start behind the last partition, whose chain the RTL already joins to scan_out, and drop the
        # repair buffers that placement put on the wire to the port
        exit = exit_pin(f"scan_out[{index}]")
        entry = exit.getNet()
        exit.disconnect()
        last = entry.getFirstOutput().getInst()
        while not last.getMaster().isBlock():
            if not last.getMaster().getName().startswith("BUF"):
                raise RuntimeError(f"stitch: scan_out[{index}] is driven by {last.getName()}, not a partition")
            upstream = last.findITerm("A").getNet()
            odb.dbInst_destroy(last)
            odb.dbNet_destroy(entry)
            entry = upstream
            last = entry.getFirstOutput().getInst()
        current = branch_of(last.findITerm("clk"), branches)
        previous = last
        block_pins = []
    else:
        # Start at scan_in, or in front of the partition that scan_in feeds
        entry = entry_net(f"scan_in[{index}]")
        block_pins = [iterm for iterm in entry.getITerms()
                      if iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName() == f"scan_in[{index}]"]
        if block_pins:
            segments.append([block_pins[0].getInst()])

    # Order each branch's flops, earliest branch first, with a lockup latch at every change of branch
    for segment in segments:
        if not segment:
            continue
        if segment[0].getMaster().isBlock():
            following = branch_of(segment[0].findITerm("clk"), branches)
        else:
            following = branch[segment[0].getName()]
        if current is not None and following != current:
            if elements:
                previous = elements[-1]
            latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{index}_{len(elements)}")
            x = (centre(previous)[0] + centre(segment[0])[0]) / 2
            y = (centre(previous)[1] + centre(segment[0])[1]) / 2
            latch.setLocation(int(x), int(y))
            latch.setPlacementStatus("PLACED")
            latch.findITerm("CLK").connect(branch_net(current))
            elements.append(latch)
            lockups += 1
        if not segment[0].getMaster().isBlock():
            elements += segment
        current = following

    # Feed each element from the one before it
    net = entry
    for inst in elements:
        data = inst.findITerm("SI") or inst.findITerm("D")
        data.disconnect()
        data.connect(net)
        _, net = output_of(inst)

    # End at that partition's scan_in, or at scan_out through its buffer
    if partitions_first:
        exit.connect(net)
        end = f"scan_out[{index}]"
    elif block_pins:
        for iterm in block_pins:
            iterm.disconnect()
            iterm.connect(net)
        end = netlist_name(block_pins[0].getInst()) + f"/scan_in[{index}]"
    else:
        source = exit_pin(f"scan_out[{index}]")
        source.disconnect()
        source.connect(net)
        end = f"scan_out[{index}]"

    flop_count = sum(1 for inst in elements if inst.getMaster().getName().startswith("SDF"))
    print(f"stitch: chain {index} has {flop_count} flops and {len(elements) - flop_count} lockup latches, "
          f"scan_in[{index}] to {end}")
    description["chains"].append({
        "index": index,
        "scan_in": f"scan_in[{index}]",
        "end": end,
        "flops": [{"name": netlist_name(inst), "branch": branch[inst.getName()], "inverts": True}
                  for inst in elements if inst.getMaster().getName().startswith("SDF")],
        "lockups": [{"name": netlist_name(inst), "after": netlist_name(elements[position - 1]), "inverts": False}
                    for position, inst in enumerate(elements) if inst.getMaster() == latch_master],
    })

# Drop the ties that held the scan inputs and outputs
removed = 0
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    net = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
    if net is not None and (any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms()):
        continue
    odb.dbInst_destroy(inst)
    if net is not None:
        odb.dbNet_destroy(net)
    removed += 1
print(f"stitch: {lockups} lockup latches, {removed} unloaded tie cells removed")

# Save
tcl("global_connect")
build = setting("build")
with open(f"{build}/scan_chains.json", "w") as file:
    json.dump(description, file, indent=1)
tcl(f"write_db {build}/scan.odb")
