"""Scan chains traced through an OpenDB block, from a scan_in port to a scan_out port."""

import odb

SCAN_PREFIX = "SDFH"
LOCKUP_PREFIX = "DLLx1"
PARTITION_MASTER = "tfe_partition"


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return master.getName().startswith(("BUF", "HB", "INV"))


class Level:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.ports = {plain(bterm.getName()): bterm for bterm in self.block.getBTerms()}
        self.flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith(SCAN_PREFIX)]
        self.clock_cache = {}

    # Clock root of a pin: back through buffers, inverters and clock gates to a port
    def clock_root(self, inst, pin="CLK"):
        net = inst.findITerm(pin).getNet()
        path = []
        for _ in range(100):
            if net is None:
                return None
            if net.getId() in self.clock_cache:
                root = self.clock_cache[net.getId()]
                break
            path.append(net.getId())
            if net.getBTerms():
                root = plain(net.getBTerms()[0].getName())
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
            if not inputs:
                return None
            net = inputs[0].getNet()
        else:
            return None
        for net_id in path:
            self.clock_cache[net_id] = root
        return root

    # Chain elements fed by a net, through buffers and inverters, with the parity of the inverters passed.
    # Functional loads are skipped.
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith("scan_out["):
                    found.append(("port", plain(bterm.getName()), None, parity))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.getName().startswith(SCAN_PREFIX) and pin == "SI":
                    found.append(("flop", inst, None, parity))
                elif master.getName().startswith(LOCKUP_PREFIX) and pin == "D":
                    found.append(("latch", inst, None, parity))
                elif master.getName() == PARTITION_MASTER and pin.startswith("scan_in["):
                    found.append(("block", inst, pin, parity))
                elif is_buffer(master):
                    inverts = 1 if master.getName().startswith("INV") else 0
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            pending.append((output.getNet(), parity ^ inverts))
        return found

    # The chain from scan_in[port_index]: its elements (kind, instance, block pin), the scan_out port that it
    # reaches, the count of inversions (QN outputs and inverters), or the reason that it stops
    def trace(self, port_index):
        name = f"scan_in[{port_index}]"
        if name not in self.ports or self.ports[name].getNet() is None:
            return {"elements": [], "error": f"no net on {name}", "end": None, "inversions": 0}
        chain = {"elements": [], "error": None, "end": None, "inversions": 0}
        net = self.ports[name].getNet()
        visited = set()
        while True:
            following = self.successors(net)
            if len(following) != 1:
                labels = [f"{kind} {plain(obj.getName()) if kind != 'port' else obj}" for kind, obj, _, _ in following]
                chain["error"] = (f"after {len(chain['elements'])} elements the chain "
                                  f"{'stops' if not following else 'forks into ' + ', '.join(labels[:4])}")
                return chain
            kind, obj, pin, parity = following[0]
            chain["inversions"] += parity + (1 if kind == "flop" else 0)
            if kind == "port":
                chain["end"] = obj
                return chain
            if obj.getId() in visited and kind != "block":
                chain["error"] = f"loop at {plain(obj.getName())}"
                return chain
            visited.add(obj.getId())
            chain["elements"].append((kind, obj, pin))
            if kind == "flop":
                net = obj.findITerm("QN").getNet()
            elif kind == "latch":
                net = obj.findITerm("Q").getNet()
            else:
                net = obj.findITerm(pin.replace("scan_in", "scan_out")).getNet()
