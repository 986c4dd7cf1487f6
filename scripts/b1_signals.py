#!/usr/bin/env python3
"""Nets of B0's final netlist that carry the signals that B1's patch reads, checked by their function.

Each signal is named by a pin of B0's netlist and by its function of register states and ports. Timing
repair may have left a synthesized net inverted behind new inverters, so the net on the pin is
simulated on random states against the function. Where it carries the complement and its driver is an
inverter, the inverter's input is taken and checked in turn. Anything else stops the patch.
"""
import argparse
import glob
import gzip
import random
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return cells, drivers


def read_functions(pattern):
    functions = {}
    for path in glob.glob(pattern):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                expression = pin.group(2).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = expression.replace("^", " != ")
    if not functions:
        sys.exit("b1_signals.py: no cell functions in %s" % pattern)
    return functions


class Netlist:
    def __init__(self, path, functions):
        self.cells, self.drivers = read_netlist(path)
        self.functions = functions

    def value(self, net, state, memo):
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return net == "1'b1"
        driver = self.drivers.get(net)
        if driver is None:
            value = state.setdefault(("port", net), random.random() < 0.5)
        else:
            name, pin = driver
            master, pins = self.cells[name]
            if master.startswith(("SDFH", "DFF")):
                value = state.setdefault(("register", name), random.random() < 0.5)
                value = not value if pin == "QN" else value
            elif master.startswith("TIEHI"):
                value = True
            elif master.startswith("TIELO"):
                value = False
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit("b1_signals.py: no function for %s/%s" % (master, pin))
                inputs = {input_pin: self.value(input_net, state, memo) for input_pin, input_net in pins.items()
                          if re.search(r"\b%s\b" % input_pin, function)}
                value = bool(eval(function, {}, inputs))
        memo[net] = value
        return value


def agreement(netlist, net, expression, trials):
    """Trials alternate between states where the function is 1 and where it is 0, found by drawing."""
    same = opposite = 0
    for trial in range(trials):
        target = bool(trial % 2)
        for _ in range(100000):
            state = {}
            scope = {"q": lambda name: state.setdefault(("register", name), random.random() < 0.5),
                     "port": lambda name: state.setdefault(("port", name), random.random() < 0.5)}
            expected = bool(eval(expression, scope))
            if expected == target:
                break
        else:
            sys.exit("b1_signals.py: the function %s never reads %d" % (expression[:60], target))
        value = netlist.value(net, state, {})
        same += value == expected
        opposite += value != expected
    return same, opposite


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("signals", help="lines: name, cell/pin, function of q(register) and port(name)")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--out", required=True, help="Tcl file of the nets, one 'set signal(name) net' a line")
    parser.add_argument("--trials", type=int, default=2000)
    args = parser.parse_args()
    random.seed(1)
    netlist = Netlist(args.netlist, read_functions(args.liberty))
    lines = []
    for line in open(args.signals):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, pin_path, expression = line.split(None, 2)
        cell, pin = pin_path.rsplit("/", 1)
        if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
            sys.exit("b1_signals.py: %s: no pin %s" % (name, pin_path))
        net = netlist.cells[cell][1][pin]
        for step in range(4):
            same, opposite = agreement(netlist, net, expression, args.trials)
            if opposite == 0:
                break
            if same == 0:
                driver = netlist.drivers.get(net)
                master = netlist.cells[driver[0]][0] if driver else ""
                if master.startswith("INV"):
                    print("%s: %s carries the complement, taking its inverter's input" % (name, net))
                    net = netlist.cells[driver[0]][1]["A"]
                    continue
            sys.exit("b1_signals.py: %s: net %s agrees with its function on %d of %d states"
                     % (name, net, same, same + opposite))
        else:
            sys.exit("b1_signals.py: %s: no net found" % name)
        print("%s: %s, %d states" % (name, net, same))
        lines.append("set signal(%s) {%s}" % (name, net))
    open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
