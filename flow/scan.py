# Scan flop replacement

import re

import odb

FLOP = re.compile(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")


def tied_low(net):
    driver = net.getFirstOutput() if net else None
    return driver is not None and driver.getInst().getMaster().getName().startswith("TIELO")


def replace_flops(session):
    block = session.design.getBlock()
    db = block.getDb()
    scan_enable = block.findBTerm("scan_en").getNet()

    # Tie every scan input low on a net of its own until the chains are stitched
    tie_master = db.findMaster(session.tcl("lindex $::tie_low 0"))
    tie = odb.dbInst_create(block, tie_master, "scan_si_tie")
    tie_net = odb.dbNet_create(block, "scan_si_tie")
    tie.findITerm(session.tcl("lindex $::tie_low 1")).connect(tie_net)

    # Swap flops for their scan twins, keeping synchronizer stages plain
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        if inst.getName().endswith("_synchronizer"):
            kept.append(inst.getName())
            continue
        edge, drive, flavour = match.groups()
        scan_master = db.findMaster(f"SDF{edge}x{drive}_ASAP7_75t_{flavour}")
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        scan_flop.findITerm("SI").connect(tie_net)
        swapped += 1

    # Keep repair off the tie net, which stitching replaces
    tie_net.setDoNotTouch(True)

    # Let inferred clock gates pass the clock while shifting
    gates = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        enable = inst.findITerm("SE")
        if enable.getNet() is None or tied_low(enable.getNet()):
            enable.connect(scan_enable)
            gates += 1

    print(f"scan: {swapped} flops swapped for scan flops, {len(kept)} synchronizer stages kept")
    print(f"scan: {gates} inferred clock gates take scan_en")
    for name in kept:
        print(f"scan: kept {name}")
    return swapped
