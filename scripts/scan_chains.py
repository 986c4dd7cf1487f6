#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            words = line.replace(",", " ").replace(";", " ").replace("(", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1]
                outputs[module] = set()
            elif module and words[0] == "output":
                outputs[module].update(word for word in words[1:]
                                       if not word.startswith("[") and word not in ("logic", "wire", "reg"))
            elif words[0] == "endmodule":
                module = None
    return outputs


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Netlist:
    def __init__(self, path, outputs):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit("FAIL  %s has assign statements, which this script does not follow" % path)
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.declare_ports(words)
                continue
            found = STATEMENT.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            self.master[name] = master
            self.pins[name] = {}
            model_pins = outputs.get(base_master(master), set())
            for pin, net in CONNECTION.findall(found.group(3)):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in model_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare_ports(self, words):
        direction = words[0]
        if words[1].startswith("["):
            high, low = (int(value) for value in words[1].strip("[]").split(":"))
            for name in words[2:]:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
        else:
            for name in words[1:]:
                self.ports[name] = direction

    def kind(self, name):
        master = self.master[name]
        if SCAN_FLOP.match(master):
            return "flop"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        if CLOCK_GATE.match(master):
            return "gate"
        return "logic"

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if self.driver.get(net) == (name, pin):
                return net
        return None

    # Everything a net reaches through buffers and inverters, with the inversions on the way.
    def reach(self, net):
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output":
                found.append((None, net, inversions, path))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind in ("buffer", "inverter"):
                    pending.append((self.output_net(name), inversions + (kind == "inverter"), path + [name]))
                else:
                    found.append((name, pin, inversions, path))
        return found

    # The clock port behind a clock pin, through the tree's buffers, inverters and clock gates.
    def clock_source(self, net):
        for _ in range(100):
            if self.ports.get(net) == "input":
                return net
            name, _pin = self.driver.get(net, (None, None))
            if name is None:
                return None
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.pins[name].get("A")
            elif kind == "gate":
                net = self.pins[name].get("CLK")
            else:
                return None
        return None

    # The flip-flop or input port behind a D pin, through buffers and inverters only.
    def data_source(self, net):
        for _ in range(100):
            if self.ports.get(net) == "input":
                return ("port", net)
            name, _pin = self.driver.get(net, (None, None))
            if name is None:
                return (None, None)
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                net = self.pins[name].get("A")
            elif kind == "flop":
                return ("flop", name)
            else:
                return (None, None)
        return (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.tsv")
    parser.add_argument("--async-inputs", nargs="+", default=["rst_n", "presetn"])
    args = parser.parse_args()
    models = [path for pattern in args.models for path in sorted(glob.glob(pattern))]
    netlist = Netlist(args.netlist, model_outputs(models))

    flops = sorted(name for name in netlist.master if netlist.kind(name) == "flop")
    plain = sorted(name for name in netlist.master if netlist.master[name].startswith("DFF"))
    domain = {flop: netlist.clock_source(netlist.pins[flop].get("CLK")) for flop in flops}
    problems = []

    # SYNCHRONIZER FIRST STAGES
    # A first stage takes its D from a flop of another domain or from an asynchronous input. Its next
    # stage is the one flop of its own domain whose D it reaches.
    first_stage = {}
    for flop in flops:
        kind, source = netlist.data_source(netlist.pins[flop].get("D"))
        if not ((kind == "flop" and domain[source] != domain[flop])
                or (kind == "port" and source in args.async_inputs)):
            continue
        readers = [name for name, pin, _inversions, _path in netlist.reach(netlist.pins[flop]["QN"])
                   if pin == "D" and domain.get(name) == domain[flop]]
        first_stage[flop] = readers[0] if len(readers) == 1 else None

    # CHAINS
    chains = []
    in_chain = {}
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        if netlist.ports.get(net) != "input":
            problems.append("no input port %s" % net)
            chains.append({"index": index, "flops": [], "inversions": 0, "complete": False})
            continue
        members = []
        inversions = 0
        complete = False
        while True:
            reached = netlist.reach(net)
            scan_inputs = [(name, count) for name, pin, count, _path in reached if pin == "SI"]
            ends = [count for name, pin, count, _path in reached if name is None and pin == "scan_out[%d]" % index]
            if ends and not scan_inputs:
                inversions += ends[0]
                complete = True
                break
            if len(scan_inputs) != 1:
                problems.append("chain %d %s after %d flops" % (
                    index, "forks" if scan_inputs else "stops", len(members)))
                break
            flop, count = scan_inputs[0]
            if flop in in_chain:
                problems.append("chain %d reaches %s, which is already in chain %d" % (index, flop, in_chain[flop]))
                break
            in_chain[flop] = index
            members.append(flop)
            inversions += count + 1
            net = netlist.pins[flop]["QN"]
        chains.append({"index": index, "flops": members, "inversions": inversions % 2, "complete": complete})

    # CHAIN RULES
    for chain in chains:
        index = chain["index"]
        clock = CHAIN_CLOCKS[index]
        for position, flop in enumerate(chain["flops"]):
            if domain[flop] != clock:
                problems.append("chain %d (%s) holds %s, clocked from %s" % (index, clock, flop, domain[flop]))
            if flop in first_stage:
                following = chain["flops"][position + 1] if position + 1 < len(chain["flops"]) else None
                if following is None:
                    problems.append("chain %d ends on the synchronizer first stage %s" % (index, flop))
                elif first_stage[flop] and following != first_stage[flop]:
                    problems.append("chain %d shifts from the synchronizer first stage %s into %s" % (
                        index, flop, following))
    outside = [flop for flop in flops if flop not in in_chain]
    if outside:
        problems.append("%d scan flops outside the chains, e.g. %s" % (len(outside), outside[0]))
    if plain:
        problems.append("%d flops without scan, e.g. %s" % (len(plain), plain[0]))

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.tsv"), "w") as table:
        table.write("chain\tposition\tflop\tclock\tfirst_stage\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                table.write("%d\t%d\t%s\t%s\t%s\n" % (
                    chain["index"], position, flop, domain[flop], "yes" if flop in first_stage else ""))
    summary = {
        "netlist": args.netlist,
        "chains": [{key: chain[key] for key in ("index", "inversions", "complete")} | {
            "length": len(chain["flops"]), "clock": CHAIN_CLOCKS[chain["index"]],
            "last": chain["flops"][-1] if chain["flops"] else None} for chain in chains],
        "masters": sorted(set(netlist.master.values())),
        "first_stages": len(first_stage),
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    for chain in summary["chains"]:
        print("chain %d  %-4s  %5d flops  %s  last %s" % (
            chain["index"], chain["clock"], chain["length"],
            "inverting    " if chain["inversions"] else "non-inverting", chain["last"]))
    print("%d scan flops, %d synchronizer first stages" % (len(flops), len(first_stage)))
    for problem in problems[:20]:
        print("FAIL  " + problem)
    if len(problems) > 20:
        print("FAIL  and %d more" % (len(problems) - 20))
    if not problems:
        print("PASS  scan structure")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
