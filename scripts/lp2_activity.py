#!/usr/bin/env python3
"""Streaming-window activity of release 1.6 from the activity monitor's bench logs."""

import argparse
import json
import re
import sys

RING_PERIOD_NS = 40.0
PHASES = range(4)
MACROS = ("u_even", "u_odd")
DELAY_GROUPS = ["fs_3", "fs_4", "fs_5", "fa_3", "fa_4", "fa_5", "fa_6", "fa_7",
                "x_3", "x_4", "x_5", "x_6", "x_7", "x_8", "x_9"]

# modules that are macros or cells, and registers that are not the design's
MACRO_MODULES = {"RM_IHPSG13_2P_256x32_c2_bm_bist", "sg13g2_slgcp_1"}
REGISTER_ALIASES = [
    (re.compile(r"g_entry\[\d+\]\.word$"), "entries"),
    (re.compile(r"g_wrap\.last_sample$"), "last_sample"),
]
ASSERTION_SAMPLES = re.compile(r"_Vpast_")

NUMBER = r"(\d+)"
TIME = r"(\d+\.\d+)"
PATH = r"pwlc_tb\.dut\."
PORT_B_KEYS = ["updater_writes", "updater_same", "host_writes", "host_same", "updater_reads", "host_reads",
               "requests", "zero_requests", "same_zero_delta", "same_saturated", "changed_zero_delta",
               "shadow_misses", "unknown"]
PORT_A_KEYS = ["cycles", "u_even_reads", "u_odd_reads", "row31", "row31_even_reads"]

WINDOW_LINE = re.compile(rf"^ACTIVITY window {PATH}activity_window first_edge_ns {TIME} last_edge_ns {TIME} "
                         rf"cycles {NUMBER}$")
ROWS_LINE = re.compile(rf"^ACTIVITY rows {PATH}(u_index\d)\.activity_rows cycles {NUMBER} samples {NUMBER} "
                       rf"row31 {NUMBER}$")
PORT_B_LINE = re.compile(rf"^ACTIVITY port_b {PATH}(u_bank\d)\.activity_port macro (u_even|u_odd) (.*)$")
PORT_A_LINE = re.compile(rf"^ACTIVITY port_a {PATH}(u_bank\d)\.activity_port (.*)$")
REGISTER_LINE = re.compile(rf"^ACTIVITY register {PATH}(\S+)\.activity_(\w+) width {NUMBER} cycles {NUMBER} "
                           rf"toggles {NUMBER} changes {NUMBER} unknown {NUMBER}$")
FIGURE_LINE = re.compile(rf"^FIGURE (stream_from_ns|stream_to_ns) {TIME}$")
RUN_LINE = re.compile(r"^\[0\] test (\S+), seed (\d+), core_clk period (\d+\.\d+) ns$")


class Failure(Exception):
    pass


def pairs(text, keys, where):
    words = text.split()
    if words[0::2] != keys or len(words) != 2 * len(keys) or not all(w.isdigit() for w in words[1::2]):
        raise Failure(f"{where}: unparsed line")
    return {key: int(value) for key, value in zip(words[0::2], words[1::2])}


class Log:
    def __init__(self, path):
        self.path = path
        self.figures = {}
        self.run = None
        self.passed = False
        self.window = None
        self.rows = {}
        self.port_b = {}
        self.port_a = {}
        self.registers = {}
        self.lines = {}
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        for number, line in enumerate(text, 1):
            self.take(line.rstrip(), f"{path}:{number}")

    def keep(self, key, line, where):
        if key in self.lines:
            raise Failure(f"{where}: a second {' '.join(key)} line")
        self.lines[key] = line

    def take(self, line, where):
        match = FIGURE_LINE.match(line)
        if match:
            self.keep(("figure", match[1]), line, where)
            self.figures[match[1]] = float(match[2])
            return
        match = RUN_LINE.match(line)
        if match:
            self.run = (match[1], int(match[2]), float(match[3]))
            return
        if line == "BENCH PASS":
            self.passed = True
            return
        if not line.startswith("ACTIVITY"):
            return

        match = WINDOW_LINE.match(line)
        if match:
            self.keep(("window",), line, where)
            self.window = (float(match[1]), float(match[2]), int(match[3]))
            return
        match = ROWS_LINE.match(line)
        if match:
            self.keep(("rows", match[1]), line, where)
            self.rows[match[1]] = tuple(int(value) for value in match.groups()[1:])
            return
        match = PORT_B_LINE.match(line)
        if match:
            self.keep(("port_b", match[1], match[2]), line, where)
            self.port_b[match[1], match[2]] = pairs(match[3], PORT_B_KEYS, where)
            return
        match = PORT_A_LINE.match(line)
        if match:
            self.keep(("port_a", match[1]), line, where)
            self.port_a[match[1]] = pairs(match[2], PORT_A_KEYS, where)
            return
        match = REGISTER_LINE.match(line)
        if match:
            self.keep(("register", match[1], match[2]), line, where)
            width, cycles, toggles, changes, unknown = (int(value) for value in match.groups()[2:])
            if width < 1 or changes > cycles or toggles > width * cycles or unknown > cycles:
                raise Failure(f"{where}: counts out of range")
            self.registers[match[1], match[2]] = {"width": width, "cycles": cycles, "toggles": toggles,
                                                  "changes": changes, "unknown": unknown}
            return
        raise Failure(f"{where}: unparsed line")


# register groups of the design
def tree_nodes(node):
    yield node
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield from tree_nodes(child)


def scoped(node, prefix=""):
    """Direct statements and cells of a module, with the generate blocks' names."""
    for value in node.values():
        if not isinstance(value, list):
            continue
        for child in value:
            if not isinstance(child, dict):
                continue
            if child["type"] == "GENBLOCK":
                yield from scoped(child, prefix + child["name"] + ".")
            else:
                yield prefix, child


def design_registers(path):
    try:
        tree = json.load(open(path))
        modules = {module["addr"]: module for module in tree["modulesp"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no register list ({error})")
    tops = [module for module in modules.values() if module.get("level") == 1]
    if len(tops) != 1 or tops[0].get("origName") != "pwlc":
        raise Failure(f"{path}: top module pwlc not found")

    def registers(module):
        found = set()
        for prefix, node in scoped(module):
            if node["type"] != "ALWAYS":
                continue
            edges = {item.get("edgeType") for item in tree_nodes(node) if item["type"] == "SENITEM"}
            if not edges & {"POS", "NEG"}:
                continue
            for assign in tree_nodes(node):
                if assign["type"] != "ASSIGNDLY":
                    continue
                for target in assign.get("lhsp", []):
                    for ref in tree_nodes(target):
                        if ref["type"] == "VARREF" and ref.get("access") == "WR":
                            found.add(prefix + ref["name"])
        return found

    expected = set()
    stack = [("", tops[0])]
    while stack:
        instance, module = stack.pop()
        for name in registers(module):
            if instance == "" and ASSERTION_SAMPLES.match(name):
                continue
            for pattern, alias in REGISTER_ALIASES:
                if pattern.search(name):
                    name = alias
            if "." in name:
                raise Failure(f"{path}: register {instance}.{name} has no group")
            if instance == "":
                raise Failure(f"{path}: register {name} at the top level has no group")
            expected.add((instance, name))
        for prefix, node in scoped(module):
            if node["type"] != "CELL":
                continue
            child = modules.get(node.get("modp"))
            if child is None:
                raise Failure(f"{path}: cell {prefix}{node['name']} has no module")
            if child.get("origName") in MACRO_MODULES:
                continue
            stack.append(((instance + "." if instance else "") + prefix + node["name"], child))
    if not expected:
        raise Failure(f"{path}: no registers found")
    return expected


# checks of one input
class Case:
    def __init__(self, name, log, period_ns, expected):
        self.name = name
        self.log = log
        where = f"{name}: {log.path}"
        if not log.passed:
            raise Failure(f"{where}: no BENCH PASS")
        if log.run is None:
            raise Failure(f"{where}: no test, seed and period line")
        if abs(log.run[2] - period_ns) > 1e-6:
            raise Failure(f"{where}: core_clk period {log.run[2]} ns, not {period_ns} ns")
        for figure in ("stream_from_ns", "stream_to_ns"):
            if figure not in log.figures:
                raise Failure(f"{where}: no FIGURE {figure}")
        self.start = log.figures["stream_from_ns"]
        self.stop = log.figures["stream_to_ns"]
        if not 0 < self.start < self.stop:
            raise Failure(f"{where}: streaming window {self.start} to {self.stop} ns")
        if log.window is None:
            raise Failure(f"{where}: no window line of the monitor")
        first, last, cycles = log.window
        self.cycles = cycles

        # The bench's clock has whole picoseconds per half period, so its
        # period comes out under the nominal one, and we measure it.
        self.period = (last - first) / (cycles - 1) if cycles > 1 else 0.0
        if abs(self.period - period_ns) > 0.01:
            raise Failure(f"{where}: the monitor's edges are {self.period:.4f} ns apart, not {period_ns} ns")
        if not 0 < first - self.start <= 1.5 * self.period or abs(last - self.stop) > 0.0015:
            raise Failure(f"{where}: the monitor's edges {first} to {last} ns miss the window "
                          f"{self.start} to {self.stop} ns")

        for phase in PHASES:
            if f"u_index{phase}" not in log.rows:
                raise Failure(f"{where}: no rows line of u_index{phase}")
            if f"u_bank{phase}" not in log.port_a:
                raise Failure(f"{where}: no port A line of u_bank{phase}")
            for macro in MACROS:
                if (f"u_bank{phase}", macro) not in log.port_b:
                    raise Failure(f"{where}: no port B line of u_bank{phase}.{macro}")
        for unit, (rows_cycles, _, _) in log.rows.items():
            if rows_cycles != cycles:
                raise Failure(f"{where}: {unit} counted {rows_cycles} cycles, the window {cycles}")
        for bank, counts in log.port_a.items():
            if counts["cycles"] != cycles:
                raise Failure(f"{where}: {bank} counted {counts['cycles']} cycles, the window {cycles}")
        for (bank, macro), counts in log.port_b.items():
            for key in ("shadow_misses", "unknown", "changed_zero_delta"):
                if counts[key]:
                    raise Failure(f"{where}: {bank}.{macro} has {key} {counts[key]}")

        found = set(log.registers)
        missing = sorted(expected - found)
        if missing:
            instance, group = missing[0]
            raise Failure(f"{where}: register group {instance} {group} missing, {len(missing)} in all")
        extra = sorted(found - expected)
        if extra:
            instance, group = extra[0]
            raise Failure(f"{where}: group {instance} {group} is no register of the design")

        ring_cycles = (self.stop - self.start) / RING_PERIOD_NS
        self.clocks = {}
        for key, counts in log.registers.items():
            if abs(counts["cycles"] - cycles) <= 1:
                self.clocks[key] = "140 MHz"
            elif abs(counts["cycles"] - ring_cycles) <= 1.5:
                self.clocks[key] = "25 MHz"
            else:
                raise Failure(f"{where}: {key[0]} {key[1]} counted {counts['cycles']} cycles, "
                              f"neither {cycles} nor about {ring_cycles:.0f}")


def cross_check(case, other):
    """Lines of another simulator's run, equal but for groups with unknown cycles."""
    skipped = 0
    where = f"{case.name}: {other.path}"
    if set(other.lines) != set(case.log.lines):
        difference = sorted(set(other.lines) ^ set(case.log.lines))
        raise Failure(f"{where}: {' '.join(difference[0])} is in only one of the logs")
    for key, line in case.log.lines.items():
        if key[0] == "register" and case.log.registers[key[1], key[2]]["unknown"] > 0:
            skipped += 1
            continue
        if other.lines[key] != line:
            raise Failure(f"{where}: {' '.join(key)} differs from {case.log.path}")
    return skipped


# tables
def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def table(rows, header, right=None):
    right = right if right is not None else [False] + [True] * (len(header) - 1)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if align else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, right)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def unit_of(instance):
    unit, _, rest = instance.partition(".")
    return unit, rest


def group_name(instance, group):
    _, rest = unit_of(instance)
    return f"{rest}.{group}" if rest else group


def rates(counts):
    cycles = counts["cycles"]
    toggle = counts["toggles"] / (counts["width"] * cycles) if cycles else 0.0
    change = counts["changes"] / cycles if cycles else 0.0
    return toggle, change, counts["width"] * (1.0 - change)


def report(cases, skipped, args):
    out = []
    sources = ", ".join(case.log.path for case in cases)
    crosses = ", ".join(path for _, path in args.cross)
    out.append("Activity of release 1.6 in the streaming window")
    out.append("")
    out.append(f"written by scripts/lp2_activity.py (make {args.target}) from {sources}; "
               f"checked against {crosses} and the register list {args.registers}")
    out.append("")
    out.append("The counts come from the simulator's four-state runs of a copy of release 1.6 with the")
    out.append("activity monitor (tests/unit/pwlc_activity_monitor.sv and pwlc_activity_binds.sv) bound in.")
    out.append("The Verilator build of the same files, two-state with registers from zero, gives the same")
    out.append(f"lines but for {skipped} register lines with unknown cycles in the four-state runs, which are")
    out.append("left uncompared. Each counter takes the bench's window flag at the falling edge of its clock,")
    out.append("so a window's edges run from the first core_clk edge after FIGURE stream_from_ns to the one")
    out.append("at FIGURE stream_to_ns.")

    # windows
    out.append("")
    out.append("Windows")
    out.append("-------")
    rows = []
    for case in cases:
        test, seed, _ = case.log.run
        rows.append([case.name, f"+test={test} +seed={seed}", f"{case.start:.3f}", f"{case.stop:.3f}",
                     f"{case.stop - case.start:.3f}", case.cycles, f"{case.period:.4f}"])
    out += table(rows, ["input", "bench run", "from (ns)", "to (ns)", "length (ns)", "core_clk cycles",
                        "edge spacing (ns)"], [False, False, True, True, True, True, True])

    # port B
    out.append("")
    out.append("Port B")
    out.append("------")
    out.append("A write is B_MEN with B_WEN at the macro pins, unchanged where it writes the word that the macro")
    out.append("model held at that address ahead of the edge; a shadow kept from the writes agreed on every")
    out.append("one. Updater writes with zero deltas have all the delta fields of the points in their word zero;")
    out.append("saturated ones have a delta but leave the word as it was.")
    for case in cases:
        out.append("")
        out.append(f"{case.name}, {case.cycles} cycles")
        rows = []
        totals = dict.fromkeys(PORT_B_KEYS, 0)
        banks = []
        for phase in PHASES:
            bank = f"u_bank{phase}"
            bank_writes = bank_same = 0
            for macro in MACROS:
                counts = case.log.port_b[bank, macro]
                writes = counts["updater_writes"] + counts["host_writes"]
                same = counts["updater_same"] + counts["host_same"]
                bank_writes += writes
                bank_same += same
                for key in PORT_B_KEYS:
                    totals[key] += counts[key]
                rows.append([f"{bank}.{macro}", counts["updater_writes"], counts["updater_same"],
                             counts["same_zero_delta"], counts["same_saturated"], counts["host_writes"],
                             counts["host_same"], percent(same, writes), counts["updater_reads"],
                             counts["host_reads"], f"{writes / case.cycles:.4f}", counts["requests"],
                             counts["zero_requests"]])
            banks.append([bank, bank_writes, bank_same, percent(bank_same, bank_writes)])
        writes = totals["updater_writes"] + totals["host_writes"]
        same = totals["updater_same"] + totals["host_same"]
        rows.append(["all", totals["updater_writes"], totals["updater_same"], totals["same_zero_delta"],
                     totals["same_saturated"], totals["host_writes"], totals["host_same"], percent(same, writes),
                     totals["updater_reads"], totals["host_reads"], f"{writes / case.cycles / 8:.4f}",
                     totals["requests"], totals["zero_requests"]])
        out += table(rows, ["macro", "updater writes", "unchanged", "zero deltas", "saturated", "host writes",
                            "unchanged", "unchanged of all", "updater reads", "host reads", "writes/cycle",
                            "requests", "zero requests"])
        out.append("")
        banks.append(["all", writes, same, percent(same, writes)])
        out += table(banks, ["bank", "writes", "unchanged", "unchanged fraction"])

    # port A
    out.append("")
    out.append("Port A")
    out.append("------")
    out.append("Reads are cycles with A_MEN high. At row 31 (the index's clamp_row) the even macro's word is")
    out.append("not used, so every even read on those cycles could be left out.")
    for case in cases:
        out.append("")
        out.append(f"{case.name}, {case.cycles} cycles")
        rows = []
        for phase in PHASES:
            bank = f"u_bank{phase}"
            counts = case.log.port_a[bank]
            _, samples, top_row = case.log.rows[f"u_index{phase}"]
            rows.append([bank, counts["u_even_reads"], percent(counts["u_even_reads"], case.cycles),
                         counts["u_odd_reads"], percent(counts["u_odd_reads"], case.cycles), samples,
                         counts["row31"], percent(top_row, samples), counts["row31_even_reads"]])
            if top_row != counts["row31"]:
                raise Failure(f"{case.name}: u_index{phase} has {top_row} samples at row 31, "
                              f"{bank} {counts['row31']} cycles")
        out += table(rows, ["phase", "u_even reads", "duty", "u_odd reads", "duty", "samples", "row 31",
                            "row 31 fraction", "even reads at row 31"])

    # registers
    first = cases[0]
    keys = sorted(first.log.registers)
    units = {}
    for key in keys:
        units.setdefault(unit_of(key[0])[0], []).append(key)

    out.append("")
    out.append("Registers")
    out.append("---------")
    out.append("A group is one register of the RTL (an unpacked array as one group, the lane FIFO's eight words")
    out.append("as entries). The toggle rate is Q changes per clock cycle over the group's bits, the change")
    out.append("fraction the cycles on which any bit changes, and hold flops are flops x (1 - change")
    out.append("fraction). Unknown counts the cycles with an unknown bit in the four-state run, which count")
    out.append("as no change.")
    total_flops = sum(first.log.registers[key]["width"] for key in keys)
    out.append("")
    out.append(f"{len(keys)} groups of {total_flops} flops (register bits of the RTL) in {len(units)} units: every")
    out.append("register that Verilator's elaboration of the design copy lists, less the macros' output")
    out.append("registers and the clock gates' latches.")

    def group_row(key):
        row = [unit_of(key[0])[0], group_name(*key), first.clocks[key], first.log.registers[key]["width"]]
        for case in cases:
            toggle, change, hold = rates(case.log.registers[key])
            row += [f"{toggle:.3f}", f"{change:.3f}", f"{hold:.1f}", case.log.registers[key]["unknown"]]
        return row

    header = ["unit", "group", "clock", "flops"]
    for case in cases:
        header += [f"{case.name} toggle", f"{case.name} change", f"{case.name} hold", f"{case.name} unknown"]
    right = [False, False, False] + [True] * (len(header) - 3)

    out.append("")
    out.append("Interpolator delay registers")
    out.append("")
    delay_keys = [(f"u_interp{phase}", group) for phase in PHASES for group in DELAY_GROUPS]
    out += table([group_row(key) for key in delay_keys], header, right)
    flops = sum(first.log.registers[key]["width"] for key in delay_keys)
    sums = []
    for case in cases:
        toggles = sum(case.log.registers[key]["toggles"] for key in delay_keys)
        holds = sum(rates(case.log.registers[key])[2] for key in delay_keys)
        sums.append(f"{case.name} {toggles / (flops * case.cycles):.3f} toggles per flop and cycle, "
                    f"{holds:.1f} hold flops")
    out.append("")
    out.append(f"  {flops} flops in all: " + "; ".join(sums))

    out.append("")
    out.append("Units")
    out.append("")
    rows = []
    for unit, unit_keys in sorted(units.items()):
        row = [unit, len(unit_keys), sum(first.log.registers[key]["width"] for key in unit_keys)]
        for case in cases:
            bit_cycles = sum(case.log.registers[key]["width"] * case.log.registers[key]["cycles"]
                             for key in unit_keys)
            toggles = sum(case.log.registers[key]["toggles"] for key in unit_keys)
            holds = sum(rates(case.log.registers[key])[2] for key in unit_keys)
            row += [f"{toggles / bit_cycles:.3f}", f"{holds:.1f}"]
        rows.append(row)
    unit_header = ["unit", "groups", "flops"]
    for case in cases:
        unit_header += [f"{case.name} toggle", f"{case.name} hold"]
    out += table(rows, unit_header)

    out.append("")
    out.append(f"Every group, by hold flops streaming {first.name}")
    out.append("")
    ordered = sorted(keys, key=lambda key: (-rates(first.log.registers[key])[2], key))
    out += table([group_row(key) for key in ordered], header, right)
    return out, ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append", default=[], metavar="NAME=LOG", required=True,
                        help="an input and the log of its run")
    parser.add_argument("--cross", action="append", default=[], metavar="NAME=LOG",
                        help="the log of the same run in another simulator")
    parser.add_argument("--registers", required=True, metavar="TREE",
                        help="Verilator's JSON tree of the design copy")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--target", required=True, help="the make target that runs this script")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def named(values, option):
        result = []
        for value in values:
            name, _, path = value.partition("=")
            if not name or not path:
                parser.error(f"{option} {value}: give NAME=LOG")
            result.append((name, path))
        return result

    args.case = named(args.case, "--case")
    args.cross = named(args.cross, "--cross")
    try:
        expected = design_registers(args.registers)
        cases = [Case(name, Log(path), args.period_ns, expected) for name, path in args.case]
        names = [case.name for case in cases]
        if sorted(name for name, _ in args.cross) != sorted(names):
            raise Failure(f"cross-check logs for {[name for name, _ in args.cross]}, inputs {names}")
        skipped = 0
        for name, path in args.cross:
            skipped += cross_check(cases[names.index(name)], Log(path))
        lines, ordered = report(cases, skipped, args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # summary
    for case in cases:
        writes = sum(counts["updater_writes"] + counts["host_writes"] for counts in case.log.port_b.values())
        same = sum(counts["updater_same"] + counts["host_same"] for counts in case.log.port_b.values())
        top = ", ".join(percent(case.log.rows[f"u_index{phase}"][2], case.log.rows[f"u_index{phase}"][1])
                        for phase in PHASES)
        print(f"{case.name}: {case.cycles} cycles, {writes} port B writes, {percent(same, writes)} unchanged, "
              f"row 31 {top}")
    print(f"wrote {args.out}, {len(ordered)} register groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
