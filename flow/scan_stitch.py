import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_port(flop):
    """Walks the clock net back through gates and buffers to the block's port."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        driver = driver_of(net)
        if driver is None:
            break
        if hasattr(driver, "getInst"):
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
            else:
                break
        else:
            return driver.getName()
    sys.exit(f"SCAN error: clock of {flop.getName()} does not come from a port")


def gate_of(flop):
    """The clock gate that the flop hangs from, through buffers; None for an ungated flop."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        driver = driver_of(net)
        if driver is None or not hasattr(driver, "getInst"):
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return inst.getName()
        if not master.startswith(("BUF", "INV", "CKINV", "HB")):
            return None
        net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    return None


def by_gate(flops):
    """Keeps the flops of one clock gate together, in serpentine order, with the groups themselves in serpentine
    order of their centres. Neighbours in a chain then share a subtree, so a shift hop sees little skew."""
    groups = {}
    for flop in flops:
        groups.setdefault(gate_of(flop), []).append(flop)
    strip = int(5.4 * dbu)
    def centre_key(members):
        x = sum(flop.getLocation()[0] for flop in members) / len(members)
        y = sum(flop.getLocation()[1] for flop in members) / len(members)
        row = int(y // strip)
        return (row, x if row % 2 == 0 else -x)
    ordered = []
    for gate in sorted(groups, key=lambda gate: centre_key(groups[gate])):
        ordered += serpentine(groups[gate])
    return ordered


def serpentine(flops):
    """Orders flops in strips across the die, alternating direction, so neighbours in a chain sit close."""
    strip = int(5.4 * dbu)
    def key(flop):
        x, y = flop.getLocation()
        row = y // strip
        return (row, x if row % 2 == 0 else -x)
    return sorted(flops, key=key)


def is_first_stage(flop):
    return "sync_stage1" in flop.getName()


def stitch(chain, index):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    previous = scan_in.getNet()
    for flop in chain:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
    tie_net = scan_out.getNet()
    scan_out.disconnect()
    scan_out.connect(previous)
    # The RTL ties scan_out low; drop the tie cell once nothing else reads it
    if tie_net is not None and not tie_net.getBTerms():
        loads = [term for term in tie_net.getITerms() if term.isInputSignal()]
        if not loads:
            for term in list(tie_net.getITerms()):
                inst = term.getInst()
                if inst.getMaster().getName().startswith("TIE"):
                    odb.dbInst_destroy(inst)
            odb.dbNet_destroy(tie_net)


# DOMAINS
domains = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domains.setdefault(clock_port(inst), []).append(inst)
core_clock = os.environ["SCAN_CORE_CLOCK"]
ring_clock = os.environ["SCAN_RING_CLOCK"]
unknown = set(domains) - {core_clock, ring_clock}
if unknown:
    sys.exit(f"SCAN error: scan flops on clocks {sorted(unknown)}")

# CHAINS
# Core flops are cut into equal chains along one path that keeps each clock gate's flops together; the ring domain
# forms the last chain.
# A chain never ends on a synchronizer's first stage, whose output must reach nothing but the second stage.
# The chain_out registers get an early clock branch after the tree is built, so they close the last core chain,
# where only the scan_out port follows them and no hold buffers are needed behind them.
core_chains = int(os.environ["SCAN_CORE_CHAINS"])
pattern = os.environ["CHAIN_OUT_REGISTERS"]
early = [flop for flop in domains[core_clock] if fnmatch.fnmatch(flop.getName(), pattern)]
late = [flop for flop in domains[core_clock] if not fnmatch.fnmatch(flop.getName(), pattern)]
ordered = by_gate(late) + serpentine(early)
size, extra = divmod(len(ordered), core_chains)
bounds = [index * size + min(index, extra) for index in range(core_chains + 1)]
chains = [ordered[start:end] for start, end in zip(bounds, bounds[1:])]
chains.append(serpentine(domains.get(ring_clock, [])))
for index, chain in enumerate(chains):
    if not chain:
        sys.exit(f"SCAN error: chain {index} is empty")
    while is_first_stage(chain[-1]):
        movable = next(position for position in range(len(chain) - 1, -1, -1) if not is_first_stage(chain[position]))
        chain.append(chain.pop(movable))
    stitch(chain, index)
    length = sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                 for a, b in zip(chain, chain[1:])) / dbu
    print(f"SCAN chain {index}: {len(chain)} flops, {length:.0f} um, from {chain[0].getName()} to {chain[-1].getName()}")

open_inputs = [inst.getName() for chain in chains for inst in chain if inst.findITerm("SI").getNet() is None]
if open_inputs:
    sys.exit(f"SCAN error: {len(open_inputs)} scan inputs left open")

design.writeDb(target)
