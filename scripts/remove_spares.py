#!/usr/bin/env python3
"""Netlist copy without the unused spare cells, for the equivalence check.

A spare flop's QN reaches only scan inputs (SI), directly or through a scan hop's buffers and inverters
(setup repair may use a clock inverter such as CKINVDCx20 there), and scan_en held low never reads
them, so its net is tied low. Anything else that a spare drives is an error, since the spare is then
in use.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: remove_spares.py IN.v OUT.v")
    text = open(sys.argv[1]).read()
    head = text.index(");") + 2
    statements = text[head:].split(";")

    kept = []
    driven = {}
    removed = 0
    for statement in statements:
        words = statement.split()
        if len(words) >= 2 and re.match(r"\\?spare_", words[1]) and words[0] not in ("wire", "input", "output"):
            for pin, net in re.findall(r"\.(QN|Y|H|L)\(\s*([^)\s]*)\s*\)", statement):
                if net:
                    driven[net] = (words[1], pin)
            removed += 1
            continue
        kept.append(statement)
    if not removed:
        sys.exit("remove_spares.py: no spare cell in %s" % sys.argv[1])

    # Readers of each net, with the output net of a buffer or inverter that reads it.
    readers = {}
    for statement in kept:
        words = statement.split()
        if len(words) < 2 or words[0] in ("wire", "input", "output", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", statement)
        output = next((net for pin, net in pins if pin == "Y"), None)
        through = re.match(r"(CK)?(BUF|INV)", words[0]) is not None
        for pin, net in pins:
            if pin != "Y":
                readers.setdefault(net, []).append((words[1], pin, output if through else None))
    body = ";".join(kept)
    for line in re.findall(r"^\s*assign\s[^;]*", body, flags=re.M):
        for net in driven:
            if re.search(r"(?<![\w$\\])%s(?![\w$\[])" % re.escape(net), line):
                sys.exit("remove_spares.py: %s/%s drives %s into an assign" % (*driven[net], net))

    # A spare flop's QN may reach SI pins only, through the buffers and inverters of a scan hop.
    tied = set()
    for net, (cell, pin) in driven.items():
        if pin != "QN":
            if net in readers:
                sys.exit("remove_spares.py: %s/%s drives %s, so the spare is in use" % (cell, pin, net))
            continue
        tied.add(net)
        front = [net]
        while front:
            for reader, reader_pin, output in readers.get(front.pop(), []):
                if output:
                    front.append(output)
                elif reader_pin != "SI":
                    sys.exit("remove_spares.py: %s/QN reaches %s/%s, so the spare is in use"
                             % (cell, reader, reader_pin))
    body = re.sub(r"\.(\w+)\(\s*([^()\s]*)\s*\)",
                  lambda match: ".%s(1'b0)" % match.group(1) if match.group(2) in tied else match.group(0), body)
    open(sys.argv[2], "w").write(text[:head] + body)
    print("remove_spares.py: %d spare cells taken off" % removed)


if __name__ == "__main__":
    main()
