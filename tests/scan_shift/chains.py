#!/usr/bin/env python3
# ==============================================================================
#  chains.py
#  Scan chains traced through a netlist's SCD connections
# ==============================================================================
"""Traces each chain from scan_in[i] to scan_out[i] through the netlist, its
test-mode input gate, buffers and inverters,
compares it with the flow's chain order file where there is one, and writes
the shift depth of each chain for the shift bench: from the order file where
there is one, so that the bench judges the netlist against it, else from the
trace.

A falling-edge register ahead of a rising-edge one takes its data half a
cycle before it, so each such step shortens the chain by one clock cycle; the
depth is the register count less those steps.
"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS  = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH     = re.compile(r"sg13g2_dllr")
BUFFER    = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd)")
INVERTER  = re.compile(r"sg13g2_inv")


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells   = {}
        self.loads   = defaultdict(list)
        self.drivers = {}
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    # Clock edge of a register: parity of inverters from its CLK pin back to a
    # port, through buffers, clock gates and the test-mode input of a mux.
    def falling(self, name, cache):
        net    = self.pin(name, "CLK")
        seen   = []
        parity = 0
        while net in self.drivers:
            if net in cache:
                parity ^= cache[net]
                break
            seen.append((net, parity))
            driver, _ = self.drivers[net]
            master    = self.master(driver)
            if INVERTER.match(master):
                parity ^= 1
                net = self.pin(driver, "A")
            elif master.startswith("sg13g2_mux2"):
                net = self.pin(driver, "A1")
            elif "gcp" in master:
                net = self.pin(driver, "CLK")
            else:
                net = self.pin(driver, "A")
        for seen_net, seen_parity in seen:
            cache[seen_net] = parity ^ seen_parity
        return parity == 1

    # Next scan element on a net, through buffers and inverters. Returns a
    # list of (instance, kind, inversion).
    def scan_loads(self, net, inversion=0, depth=0):
        found = []
        if depth > 64:
            return found
        for name, pin in self.loads.get(net, []):
            master = self.master(name)
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, "flop", inversion))
            elif LATCH.match(master) and pin == "D":
                found.append((name, "lockup", inversion))
            elif "u_scan_out_gate" in name and pin == "B":
                found.append((name, "tail", inversion))
            elif "u_scan_in_gate" in name and pin == "B":
                found += self.scan_loads(self.pin(name, "X"), inversion, depth + 1)
            elif BUFFER.match(master) and pin == "A":
                found += self.scan_loads(self.pin(name, "X"), inversion, depth + 1)
            elif INVERTER.match(master) and pin == "A":
                found += self.scan_loads(self.pin(name, "Y"), inversion ^ 1, depth + 1)
        return found


def trace(netlist, chain):
    elements  = []
    visited   = set()
    net       = f"scan_in[{chain}]"
    inversion = 0
    while True:
        found = netlist.scan_loads(net)
        if not found:
            where = elements[-1][0] if elements else f"scan_in[{chain}]"
            return elements, inversion, f"broken after {where}: no scan input on net {net}"
        if len(found) > 1:
            names = ", ".join(item[0] for item in found[:3])
            return elements, inversion, f"net {net} feeds {len(found)} scan inputs ({names})"
        name, kind, flip = found[0]
        inversion ^= flip
        if kind == "tail":
            if name != f"g_scan_out[{chain}].u_scan_out_gate":
                return elements, inversion, f"ends at {name}"
            return elements, inversion, ""
        if name in visited:
            return elements, inversion, f"loops at {name}"
        visited.add(name)
        elements.append((name, kind))
        net = netlist.pin(name, "Q")


def read_order(path):
    order = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, _stage, kind, name = line.split(None, 3)
        order[int(chain)].append((name.strip(), kind))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--order", help="chain order file of the flow")
    parser.add_argument("--depths", required=True, help="output: depth and inversion of each chain")
    parser.add_argument("--used-spares", help="spare cells that a metal-only change put to use: master and name a line")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    order   = read_order(args.order) if args.order else None
    cache   = {}
    faults  = 0
    lines   = []

    print(f"{'chain':>5}  {'flops':>5}  {'falling':>7}  {'lockups':>7}  {'depth':>5}  order file")
    for chain in range(CHAINS):
        elements, inversion, fault = trace(netlist, chain)
        kinds = []
        for name, kind in elements:
            if kind == "flop" and netlist.falling(name, cache):
                kind = "flop_fall"
            kinds.append(kind)
        if order is not None:
            depth_kinds = [kind for _, kind in order[chain]]
        else:
            depth_kinds = kinds
        flops   = sum(1 for kind in depth_kinds if kind != "lockup")
        falling = sum(1 for kind in depth_kinds if kind == "flop_fall")
        lockups = sum(1 for kind in depth_kinds if kind == "lockup")
        steps   = sum(1 for first, second in zip(depth_kinds, depth_kinds[1:] + ["flop"])
                      if first == "flop_fall" and second == "flop")
        depth   = flops - steps

        agreement = "-"
        if order is not None:
            traced = [(name, kind) for (name, _), kind in zip(elements, kinds)]
            if fault:
                agreement = "not compared"
            elif traced == order[chain]:
                agreement = "same"
            else:
                agreement = "differs"
                for index, (left, right) in enumerate(zip(traced + [("end", "")], order[chain] + [("end", "")])):
                    if left != right:
                        fault = f"differs from the order file at stage {index}: netlist {left[0]}, file {right[0]}"
                        break

        print(f"{chain:5d}  {flops:5d}  {falling:7d}  {lockups:7d}  {depth:5d}  {agreement}")
        if fault:
            print(f"chain {chain}: {fault}")
            faults += 1
            if order is None:
                depth = 0
        lines.append(f"{depth:08x}")
        lines.append(f"{inversion:08x}")

    with open(args.depths, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Every scan flip-flop is on a chain, but the register that retimes
    # scan_en for the falling-edge registers, which steers the chains, and
    # the spare flip-flops that no change has put to use.
    used = set()
    if args.used_spares:
        with open(args.used_spares) as listed:
            used = {line.split()[1] for line in listed if line.strip()}
    on_chains = set()
    for chain in range(CHAINS):
        on_chains.update(name for name, _ in trace(netlist, chain)[0])
    spares = sorted(name for name, (master, _) in netlist.cells.items()
                    if SCAN_FLOP.match(master) and name.startswith("spare_") and name not in used)
    off_chains = sorted(name for name, (master, _) in netlist.cells.items()
                        if SCAN_FLOP.match(master) and name not in on_chains
                        and not name.startswith("scan_en_retimed") and name not in spares)
    spares_on_chains = [name for name in spares if name in on_chains]
    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    used_flops = sum(1 for name, (master, _) in netlist.cells.items() if name in used and SCAN_FLOP.match(master))
    print(f"scan chains: {scan_flops} scan flip-flops in the netlist, {len(spares)} of them unused spares, "
          f"{used_flops} spares in use, {len(off_chains)} others on no chain")
    if spares_on_chains:
        print(f"scan chains: FAIL, spare flip-flops on a chain: {', '.join(spares_on_chains[:5])}")
        return 1
    if off_chains:
        print(f"scan chains: on no chain: {', '.join(off_chains[:5])}" + (" ..." if len(off_chains) > 5 else ""))

    if faults or off_chains:
        print(f"scan chains: FAIL, {faults} of {CHAINS} chains broken or out of order, "
              f"{len(off_chains)} scan flip-flops on no chain")
        return 1
    print(f"scan chains: {CHAINS} chains traced, every scan flip-flop on one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
