#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

# STAGES
STAGES = [
    ("synthesis", "synth/{design}.v"),
    ("placement", "4_place.def"),
    ("setup-repair", "5_detail_place.def"),
    ("clock-tree", "6_cts.def"),
    ("global-route", "7_grt.def"),
    ("final", "9_final.def"),
]

# CLASSES
# The design's own cells count toward the standard cells. Spare cells, taps and fill count only toward the
# last total, macros never.
CLASSES = [
    ("registers", "cell"),
    ("clock gates", "cell"),
    ("tie cells", "cell"),
    ("synthesis logic", "cell"),
    ("synthesis inverters on flop QN", "cell"),
    ("synthesis inverters, other", "cell"),
    ("synthesis buffers", "cell"),
    ("timing buffers", "cell"),
    ("timing inverters after an inverter", "cell"),
    ("timing inverters, other", "cell"),
    ("design repair buffers", "cell"),
    ("clone and split cells", "cell"),
    ("port buffers", "cell"),
    ("clock tree buffers", "cell"),
    ("hold cells", "cell"),
    ("spare cells", "spare"),
    ("taps and endcaps", "physical"),
    ("fill cells", "physical"),
    ("decap cells", "physical"),
    ("SRAM macros", "macro"),
]

FAMILIES = [
    ("register", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
]

# Names given by synthesis and by each step of the layout flow. Spare islands and the revision ties'
# partners are named spare_<island>_<cell>.
ORIGINS = [
    ("spare", re.compile(r"^spare_\w+$")),
    ("synthesis", re.compile(r"^_\d+_$")),
    ("timing", re.compile(r"^rebuffer\d+$")),
    ("design repair", re.compile(r"^load_slew\d+$")),
    ("clone", re.compile(r"^(clone|split)\d+$")),
    ("port", re.compile(r"^(input\d+|output\d+|test_mode_buffer\d*|port_buffer_\w+)$")),
    ("clock tree", re.compile(r"^(clkbuf_\w+|clk_macro_\w+_root|clk_macro_\w+_trim_\d+)$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("tap", re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\w+$")),
    ("fill", re.compile(r"^(FILLER|DECAP)_\w+$")),
]

DEFAULT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]


class AccountError(Exception):
    pass


# LEF
def read_lef(path, masters):
    macro = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"class": None, "area": 0.0, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words == ["END", pin]:
            pin = None
        elif words == ["END", macro]:
            macro = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            masters[macro]["pins"][pin][words[0].lower()] = words[1]
        elif words[0] == "CLASS" and masters[macro]["class"] is None:
            masters[macro]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[macro]["area"] = float(words[1]) * float(words[3])


def pin_view(masters, master, pin):
    pins = masters[master]["pins"]
    return pins.get(pin) or pins.get(pin + "[0]") or {"direction": None, "use": "SIGNAL"}


# NETLIST READERS
class Stage:
    def __init__(self):
        self.master = {}
        self.connections = []


def read_def(path):
    stage = Stage()
    section = None
    collecting = False
    pending = []
    net = None
    finished = set()
    for line in open(path):
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            finished.add(section)
            section = None
            continue
        if section == "components":
            pending += line.split()
            if pending and pending[-1] == ";":
                if len(pending) < 3 or pending[0] != "-":
                    raise AccountError("%s: unparsed component %s" % (path, " ".join(pending)))
                stage.master[pending[1]] = pending[2]
                pending = []
        elif section == "nets":
            words = line.split()
            if not words:
                continue
            index = 0
            if words[0] == "-":
                net = words[1]
                collecting = True
                index = 2
            while collecting and index < len(words):
                if words[index] != "(":
                    collecting = False
                    break
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise AccountError("%s: unparsed connection on net %s" % (path, net))
                if words[index + 1] != "PIN":
                    stage.connections.append((words[index + 1], words[index + 2], net))
                index += 4
    for needed in ("components", "nets"):
        if needed not in finished:
            raise AccountError("%s has no complete %s section" % (path, needed.upper()))
    return stage


VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
VERILOG_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg"}


def read_verilog(path):
    stage = Stage()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    if text.count("module ") != 1:
        raise AccountError("%s must hold exactly one module" % path)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        if words[0] == "assign":
            raise AccountError("%s has assign statements, which this count does not follow" % path)
        found = VERILOG_INSTANCE.match(statement)
        if not found:
            raise AccountError("%s: unparsed statement %s" % (path, " ".join(words)[:120]))
        master, name = found.group(1), found.group(2).lstrip("\\")
        stage.master[name] = master
        for pin, expression in VERILOG_CONNECTION.findall(found.group(3)):
            for bit in expression.strip("{} \n").split(","):
                bit = bit.strip().lstrip("\\")
                if bit and "'" not in bit:
                    stage.connections.append((name, pin, bit))
    return stage


# CLASSIFICATION
def family(masters, master):
    if masters[master]["class"] == "BLOCK":
        return "macro"
    for label, pattern in FAMILIES:
        if pattern.match(master):
            return label
    return "logic"


def connect(stage, masters):
    unknown = sorted(set(stage.master.values()) - set(masters))
    if unknown:
        raise AccountError("no LEF view of %s" % " ".join(unknown[:5]))
    stage.kind = {name: family(masters, master) for name, master in stage.master.items()}
    stage.driver = {}
    stage.inverter_input = {}
    stage.clock_nets = set()
    for name, pin, net in stage.connections:
        if name not in stage.kind:
            raise AccountError("net %s connects to %s, which is not an instance" % (net, name))
        view = pin_view(masters, stage.master[name], pin)
        if view["direction"] == "OUTPUT":
            stage.driver[net] = (name, pin)
        elif stage.kind[name] == "inverter":
            stage.inverter_input[name] = net
        if view["use"] == "CLOCK" or (stage.kind[name] == "macro" and pin.lower() == "clk"):
            stage.clock_nets.add(net)


def driven_by(stage, name):
    return stage.driver.get(stage.inverter_input.get(name), (None, None))


# Inverters that synthesis put on a flop's QN keep that label at every stage, even once a timing
# buffer stands between them and the flop, so that the row follows what the QN-only flops cost.
def flop_inverters(synthesis):
    found = set()
    for name, kind in synthesis.kind.items():
        source, pin = driven_by(synthesis, name)
        if kind == "inverter" and source is not None and synthesis.kind[source] == "register" and pin == "QN":
            found.add(name.replace("\\", ""))
    return found


def classify(stage, on_flop):
    classes = {}
    unclassified = []
    for name, kind in stage.kind.items():
        plain = name.replace("\\", "")
        origin = next((label for label, pattern in ORIGINS if pattern.match(plain)), None)
        label = None
        if origin == "spare" and kind != "macro":
            label = "spare cells"
        elif kind == "macro":
            label = "SRAM macros"
        elif kind == "register":
            label = "registers"
        elif kind == "clock gate":
            label = "clock gates"
        elif kind == "tie":
            label = "tie cells"
        elif origin == "synthesis":
            if kind == "inverter":
                label = "synthesis inverters on flop QN" if plain in on_flop else "synthesis inverters, other"
            elif kind == "buffer":
                label = "synthesis buffers"
            elif kind == "logic":
                label = "synthesis logic"
        elif origin == "timing":
            if kind == "buffer":
                label = "timing buffers"
            elif kind == "inverter":
                source, pin = driven_by(stage, name)
                paired = source is not None and stage.kind[source] == "inverter"
                label = "timing inverters after an inverter" if paired else "timing inverters, other"
        elif origin == "design repair" and kind == "buffer":
            label = "design repair buffers"
        elif origin == "clone" and kind in ("logic", "buffer", "inverter"):
            label = "clone and split cells"
        elif origin == "port" and kind == "buffer":
            label = "port buffers"
        elif origin == "clock tree" and kind in ("buffer", "inverter"):
            label = "clock tree buffers"
        elif origin == "hold" and kind == "buffer":
            label = "hold cells"
        elif origin == "tap" and kind == "tap":
            label = "taps and endcaps"
        elif origin == "fill" and kind in ("fill", "decap"):
            label = "fill cells" if kind == "fill" else "decap cells"
        if label is None:
            unclassified.append("%s (%s)" % (plain, stage.master[name]))
        else:
            classes[name] = label

    # CLOCK PIN DRIVERS
    clock_drivers = Counter()
    for net in stage.clock_nets:
        source = stage.driver.get(net)
        clock_drivers[classes.get(source[0], "unclassified") if source else "port"] += 1
    return classes, unclassified, clock_drivers


# TABLES
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="results folder of one flow run")
    parser.add_argument("--stages", nargs="+", choices=[stage for stage, _ in STAGES],
                        help="stages to count, every one required (default: all present)")
    parser.add_argument("--design", default="sce_slice")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the platform's)")
    parser.add_argument("--csv", help="also write the count and area tables to this file")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, name) for name in DEFAULT_LEFS]
    masters = {}
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit("FAIL  LEF %s not found" % path)
        read_lef(path, masters)

    # STAGE FILES
    paths = {stage: os.path.join(args.results, pattern.format(design=args.design)) for stage, pattern in STAGES}
    if args.stages:
        wanted = [stage for stage, _ in STAGES if stage in args.stages]
        missing = [paths[stage] for stage in wanted if not os.path.isfile(paths[stage])]
        if missing:
            sys.exit("FAIL  missing %s" % " ".join(missing))
    else:
        wanted = [stage for stage, _ in STAGES if os.path.isfile(paths[stage])]
        for stage, _ in STAGES:
            if stage not in wanted:
                print("note: %s skipped, no %s" % (stage, paths[stage]), file=sys.stderr)
        if not wanted:
            sys.exit("FAIL  no stage netlists in %s" % args.results)

    # COUNT
    def load(stage):
        netlist = read_verilog(paths[stage]) if paths[stage].endswith(".v") else read_def(paths[stage])
        connect(netlist, masters)
        return netlist

    counts = defaultdict(Counter)
    areas = defaultdict(Counter)
    clock_drivers = {}
    timing_names = {}
    failures = []
    try:
        synthesis = load("synthesis")
    except (AccountError, OSError, UnicodeDecodeError) as error:
        sys.exit("FAIL  synthesis netlist, needed for the QN inverters: %s" % error)
    on_flop = flop_inverters(synthesis)
    for stage in wanted:
        try:
            netlist = synthesis if stage == "synthesis" else load(stage)
        except (AccountError, OSError, UnicodeDecodeError) as error:
            sys.exit("FAIL  %s: %s" % (stage, error))
        classes, unclassified, clock_drivers[stage] = classify(netlist, on_flop)
        if unclassified:
            failures.append("FAIL  %s: %d instances match no class, e.g. %s"
                            % (stage, len(unclassified), ", ".join(unclassified[:5])))
        for name, label in classes.items():
            counts[stage][label] += 1
            areas[stage][label] += masters[netlist.master[name]]["area"]
        timing_names[stage] = {name for name, label in classes.items() if label.startswith("timing")}
    if failures:
        sys.exit("\n".join(failures))

    # TOTALS
    # The spare cells stand on their own line below the design's total.
    rows = [label for label, kind in CLASSES if kind == "cell"]
    for stage in wanted:
        for table in (counts[stage], areas[stage]):
            table["standard cells"] = sum(table[label] for label in rows)
            table["with spares, taps and fill"] = table["standard cells"] + sum(
                table[label] for label, kind in CLASSES if kind in ("spare", "physical"))
    rows += ["standard cells"] + [label for label, kind in CLASSES if kind == "spare"]
    rows += [label for label, kind in CLASSES if kind == "physical"] + ["with spares, taps and fill"]

    # REPORT
    header = ["class"] + wanted
    print(rst_table(header, [[label] + [counts[stage][label] for stage in wanted] for label in rows]))
    print()
    print(rst_table(["area (um2)"] + wanted,
                    [[label] + ["%.1f" % areas[stage][label] for stage in wanted] for label in rows]))
    print()
    driver_rows = sorted({label for stage in wanted for label in clock_drivers[stage]})
    print(rst_table(["clock pin nets driven by"] + wanted,
                    [[label] + [clock_drivers[stage][label] for stage in wanted] for label in driver_rows]))

    # TIMING CELL ORIGIN
    # The placer and the later setup repair both name their cells rebuffer<n>, so the cells that were
    # already in the placement DEF tell the two apart.
    if "placement" in wanted:
        later = wanted[wanted.index("placement"):]
        placed = timing_names["placement"]
        print()
        print(rst_table(["timing cells"] + later, [
            ["from placement"] + [len(timing_names[stage] & placed) for stage in later],
            ["added after placement"] + [len(timing_names[stage] - placed) for stage in later],
        ]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class"] + ["%s cells" % stage for stage in wanted]
                            + ["%s um2" % stage for stage in wanted])
            for label in rows:
                writer.writerow([label] + [counts[stage][label] for stage in wanted]
                                + ["%.3f" % areas[stage][label] for stage in wanted])


if __name__ == "__main__":
    main()
