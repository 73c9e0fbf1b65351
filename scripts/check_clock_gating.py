#!/usr/bin/env python3
"""Clock-gating shares of a routed layout, traced from its clock ports."""

import argparse
import re
import sys

ROOTS = {"slice": ("clk",), "top": ("clk", "reg_clk")}
DESIGNS = {"slice": "mre_slice", "top": "mre_top"}
SLICES = 8

GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|INV|CKINV)\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
MEMORY = re.compile(r"^fakeram")
MEMORY_CLOCK_PIN = "clk"
SPARE = "spare"
SLICE_CLOCK_PIN = "clk"
HOLD_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")

# Classes of the flops on an ungated branch
EVERY_CYCLE = "loads every cycle"
SYNCHRONIZER = "synchronizer"
SPARE_FLOP = "spare"
SMALL_BANK = "bank under four"
LARGE_BANK = "bank of four or more"
CLASSES = (EVERY_CYCLE, SYNCHRONIZER, SPARE_FLOP, SMALL_BANK, LARGE_BANK)
LARGE_BANK_SIZE = 4
LOAD_ENABLE = "load enable"

# Synthesis names a mapped flop after its register and appends the type of the
# generic cell that it came from: the kind, then the polarity of the clock, of
# the reset with its value, and of the enable. The table holds the types that
# occur in the released layouts and the spare base. Any other suffix fails the
# check, because its class is not known.
FLOP_TYPES = {
    "$_DFF_P_": EVERY_CYCLE,          # rising edge
    "$_SDFF_PP0_": EVERY_CYCLE,       # synchronous reset to 0
    "$_DFFE_PP_": LOAD_ENABLE,
    "$_SDFFE_PP0P_": LOAD_ENABLE,     # synchronous reset to 0 ahead of the enable
}
FLOP_TYPE = re.compile(r"^(.+?)(\$_\w+_)$")
BIT_INDEX = re.compile(r"\[\d+\]$")

# Stages of mre_sync and mre_reset_sync, whose cells are instantiated by hand
# and keep their instance names
SYNC_STAGE = re.compile(r"^(.+)\.u_stage([12])$")

# Sections that hold no connection are skipped whole, so their lines go unchecked.
READ_SECTIONS = ("COMPONENTS", "PINS", "NETS")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "STYLES")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.masters = {}
        self.port_nets = {}
        self.nets = {}
        self.net_of = {}
        self._read()

    def _unparsed(self, number, line):
        raise CheckError(f"unparsed line {number} of {self.path}: {line.strip()[:120]}")

    def _read(self):
        try:
            text = open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error.strerror}")

        section = None
        declared = {}
        counted = {}
        statement = []
        ended = False
        with text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                # Header statements and section starts
                if section is None:
                    if ended:
                        self._unparsed(number, line)
                    if words == ["END", "DESIGN"]:
                        ended = True
                    elif words[0] in READ_SECTIONS:
                        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                            self._unparsed(number, line)
                        section = words[0]
                        declared[section] = int(words[1])
                        counted[section] = 0
                    elif words[0] in SKIPPED_SECTIONS:
                        section = words[0]
                    elif words[0] in HEADER_STATEMENTS:
                        if words[0] == "DESIGN":
                            self.design = words[1]
                    else:
                        self._unparsed(number, line)
                    continue

                if words[0] == "END":
                    if words != ["END", section] or statement:
                        self._unparsed(number, line)
                    section = None
                    continue
                if section not in READ_SECTIONS:
                    continue

                # A statement starts with a dash and ends with a semicolon
                if (words[0] == "-") == bool(statement):
                    self._unparsed(number, line)
                statement.append((number, line))
                if words[-1].endswith(";"):
                    getattr(self, "_" + section.lower())(statement)
                    counted[section] += 1
                    statement = []

        if not ended:
            raise CheckError(f"{self.path} has no END DESIGN, so it may be cut short")
        if self.design is None:
            raise CheckError(f"{self.path} names no design")
        for section in READ_SECTIONS:
            if section not in declared:
                raise CheckError(f"{self.path} has no {section} section")
            if counted[section] != declared[section]:
                raise CheckError(f"{section} of {self.path} declares {declared[section]} entries "
                                 f"and holds {counted[section]}")

    def _components(self, statement):
        for index, (number, line) in enumerate(statement):
            words = line.split()
            if index == 0:
                if len(words) < 3 or words[2].startswith(("+", ";")):
                    self._unparsed(number, line)
                self.masters[unescape(words[1])] = words[2]
                words = words[3:]
            if words and not words[0].startswith(("+", ";")):
                self._unparsed(number, line)

    def _pins(self, statement):
        net = None
        for number, line in statement:
            words = line.split()
            if len(words) < 2 or words[0] not in ("-", "+"):
                self._unparsed(number, line)
            for key, value in zip(words, words[1:]):
                if key == "NET":
                    net = unescape(value)
        number, line = statement[0]
        name = unescape(line.split()[1])
        if net is None:
            raise CheckError(f"port {name} names no net at line {number} of {self.path}")
        self.port_nets[name] = net

    # The terminals come first, up to the first option, and the wiring follows.
    def _nets(self, statement):
        name = None
        terms = []
        options = False
        for number, line in statement:
            words = line.split()
            if words[0] in ("+", "NEW") and (options or words[0] == "+"):
                options = True
                continue
            if options:
                self._unparsed(number, line)

            head = line
            if words[0] == "-":
                name = unescape(words[1])
                head = line.split(None, 2)[2] if len(words) > 2 else ""
            head, plus, _ = (" " + head).partition(" + ")
            options = bool(plus)
            head = head.strip().rstrip(";")
            if TERM.sub("", head).strip():
                self._unparsed(number, line)
            for instance, pin in TERM.findall(head):
                term = (unescape(instance), unescape(pin))
                if term in self.net_of:
                    raise CheckError(f"{term[0]}/{term[1]} is on nets {self.net_of[term]} and {name} "
                                     f"(line {number} of {self.path})")
                terms.append(term)
                self.net_of[term] = name
        self.nets[name] = terms


class Clock:
    def __init__(self, port):
        self.port = port
        self.gates = set()
        self.repeaters = set()
        self.flops = {}
        self.memories = {}
        self.slices = {}
        self.others = []
        self.depth = 0


# Depth counts the clock gates between the port and a pin
def trace(layout, port):
    clock = Clock(port)
    net = layout.port_nets.get(port)
    if net is None:
        raise CheckError(f"{layout.path} has no port {port}")
    pending = [(net, ("PIN", port), 0)]
    seen = set()
    while pending:
        net, driver, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        clock.depth = max(clock.depth, depth)
        for instance, pin in layout.nets.get(net, ()):
            if (instance, pin) == driver:
                continue
            if instance == "PIN":
                clock.others.append(f"port {pin}")
                continue
            master = layout.masters.get(instance)
            if master is None:
                raise CheckError(f"net {net} names {instance}, which is not among the components")
            if REPEATER.match(master) and pin == "A":
                clock.repeaters.add(instance)
                output = layout.net_of.get((instance, "Y"))
                if output is not None:
                    pending.append((output, (instance, "Y"), depth))
            elif GATE.match(master) and pin == "CLK":
                clock.gates.add(instance)
                output = layout.net_of.get((instance, "GCLK"))
                if output is not None:
                    pending.append((output, (instance, "GCLK"), depth + 1))
            elif FLOP.match(master) and pin == "CLK":
                clock.flops[instance] = depth
            elif MEMORY.match(master) and pin == MEMORY_CLOCK_PIN:
                clock.memories[instance] = depth
            elif not KIT_CELL.search(master) and pin == SLICE_CLOCK_PIN:
                clock.slices[instance] = depth
            else:
                clock.others.append(f"{instance}/{pin} ({master})")
    return clock


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Spare flops stay on the ungated tree by design, so they are kept out of the shares.
class Count:
    def __init__(self, flops):
        self.spare = sum(1 for name in flops if name.startswith(SPARE))
        self.spare_gated = sum(1 for name, depth in flops.items() if depth > 0 and name.startswith(SPARE))
        self.gated = sum(1 for name, depth in flops.items() if depth > 0 and not name.startswith(SPARE))
        self.ungated = len(flops) - self.spare - self.gated

    def rows(self):
        function = self.gated + self.ungated
        return [f"  flops behind a clock gate      {self.gated:6d}  {percent(self.gated, function):5.1f}%",
                f"  flops on the ungated tree      {self.ungated:6d}  {percent(self.ungated, function):5.1f}%",
                f"  spare flops                    {self.spare:6d}  ({self.spare_gated} behind a gate)"]


def behind(pins):
    gated = sum(1 for depth in pins.values() if depth > 0)
    return f"{gated} behind a gate, {len(pins) - gated} ungated"


# Stage 1 must reach stage 2's D, through hold buffers at most.
def synchronizers(layout):
    found = set()
    for name in layout.masters:
        match = SYNC_STAGE.match(name)
        if not match or match.group(2) != "1":
            continue
        second = match.group(1) + ".u_stage2"
        if not FLOP.match(layout.masters.get(second, "")):
            continue
        pending = [layout.net_of.get((name, pin)) for pin in ("QN", "Q")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, ()):
                if (instance, pin) == (second, "D"):
                    found.update((name, second))
                elif pin == "A" and HOLD_BUFFER.match(layout.masters.get(instance, "")):
                    pending.append(layout.net_of.get((instance, "Y")))
    return found


# A bank is a register's flops with a load enable, gated or not, so a gate
# that serves only part of a bank leaves the rest in its class.
class Classes:
    def __init__(self, layout):
        stages = synchronizers(layout)
        self.of = {}
        self.bank = {}
        self.size = {}
        self.unknown = []
        for name, master in layout.masters.items():
            if not FLOP.match(master):
                continue
            typed = FLOP_TYPE.match(name)
            kind = FLOP_TYPES.get(typed.group(2)) if typed else None
            if name.startswith(SPARE):
                self.of[name] = SPARE_FLOP
            elif kind == LOAD_ENABLE:
                bank = BIT_INDEX.sub("", typed.group(1))
                self.bank[name] = bank
                self.size[bank] = self.size.get(bank, 0) + 1
            elif kind:
                self.of[name] = kind
            elif not typed and name in stages:
                self.of[name] = SYNCHRONIZER
            else:
                self.unknown.append(name)
        for name, bank in self.bank.items():
            self.of[name] = LARGE_BANK if self.size[bank] >= LARGE_BANK_SIZE else SMALL_BANK

    def failures(self, where=""):
        found = [f"flop {name}{where} fits no class: no known type suffix, spare name or synchronizer stage"
                 for name in sorted(self.unknown)[:10]]
        if len(self.unknown) > 10:
            found.append(f"{len(self.unknown) - 10} more flops{where} fit no class")
        return found

    def ungated(self, flops):
        return Ungated(self, [name for name, depth in flops.items() if depth == 0 and name in self.of])


class Ungated:
    def __init__(self, classes, names):
        self.count = {kind: 0 for kind in CLASSES}
        self.banks = {SMALL_BANK: {}, LARGE_BANK: {}}
        for name in names:
            kind = classes.of[name]
            self.count[kind] += 1
            if kind in self.banks:
                bank = classes.bank[name]
                size, ungated = self.banks[kind].get(bank, (classes.size[bank], 0))
                self.banks[kind][bank] = (size, ungated + 1)

    def add(self, other, times=1):
        for kind in CLASSES:
            self.count[kind] += times * other.count[kind]

    def rows(self, banks=True):
        rows = ["  ungated flops by class"]
        for kind in CLASSES:
            listed = f"  in {plural(len(self.banks[kind]), 'bank')}" if banks and kind in self.banks else ""
            rows.append(f"    {kind:<29}{self.count[kind]:6d}{listed}")
        if not banks:
            return rows
        titles = {SMALL_BANK: "banks under four", LARGE_BANK: "banks of four or more"}
        for kind, found in self.banks.items():
            if not found:
                continue
            title = f"{titles[kind]} with a load enable"
            width = max(len(title) - 2, max(len(bank) for bank in found))
            rows.append(f"  {title:<{width + 2}}  flops  ungated")
            for bank, (size, ungated) in sorted(found.items()):
                rows.append(f"    {bank:<{width}}  {size:5d}  {ungated:7d}")
        return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(ROOTS), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--slice", help="routed slice DEF, which adds the whole block's figures at the top")
    parser.add_argument("--min-gated-percent", type=float, default=0.0,
                        help="least gated share of the level, or of the block when --slice is given")
    parser.add_argument("--gated-memories", action="store_true",
                        help="fail unless every SRAM clock pin of the level, or of the block, is behind a clock gate")
    parser.add_argument("--memory-pins", type=int,
                        help="SRAM clock pins that the level, or the block, must hold")
    parser.add_argument("--gated-banks", action="store_true",
                        help="fail when a flop of a bank of four or more with a load enable is on an ungated branch")
    parser.add_argument("--report", help="file that gets a copy of the report")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish():
        for message in failures:
            say(f"FAIL clock gating: {message}")
        if not failures:
            say("PASS clock gating")
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    try:
        if args.slice and args.level != "top":
            raise CheckError("--slice serves only the top")
        layout = Layout(args.layout)
        if layout.design != DESIGNS[args.level]:
            raise CheckError(f"{args.layout} holds {layout.design}, not {DESIGNS[args.level]}")
        clocks = [trace(layout, port) for port in ROOTS[args.level]]
        classes = Classes(layout)
        slice_layout = None
        if args.slice:
            slice_layout = Layout(args.slice)
            if slice_layout.design != DESIGNS["slice"]:
                raise CheckError(f"{args.slice} holds {slice_layout.design}, not {DESIGNS['slice']}")
            slice_clock = trace(slice_layout, ROOTS["slice"][0])
            slice_classes = Classes(slice_layout)
    except CheckError as error:
        failures.append(str(error))
        finish()

    say(f"Clock gating of {layout.design} in {args.layout}")

    # Each clock on its own
    reached = {}
    for clock in clocks:
        say()
        series = f", up to {clock.depth} in series" if clock.depth > 1 else ""
        say(f"clock {clock.port}: {len(clock.gates)} clock gates{series}, {len(clock.repeaters)} buffers and inverters")
        for row in Count(clock.flops).rows():
            say(row)
        if clock.memories:
            say(f"  SRAM clock pins                {len(clock.memories):6d}  ({behind(clock.memories)})")
        if clock.slices:
            say(f"  slice clock pins               {len(clock.slices):6d}  ({behind(clock.slices)})")
            say(f"    {' '.join(sorted(clock.slices))}")
        if clock.others:
            say(f"  other pins on the clock nets   {len(clock.others):6d}  {', '.join(clock.others[:5])}")
        for row in classes.ungated(clock.flops).rows():
            say(row)
        for name, depth in clock.flops.items():
            if name in reached:
                failures.append(f"flop {name} is reached from both {reached[name][0]} and {clock.port}")
            reached[name] = (clock.port, depth)

    # The level, and what no clock port reaches
    flops = [name for name, master in layout.masters.items() if FLOP.match(master)]
    unreached = sorted(name for name in flops if name not in reached)
    gates = {name for name, master in layout.masters.items() if GATE.match(master)}
    gates -= {name for clock in clocks for name in clock.gates}
    memories = {name for name, master in layout.masters.items() if MEMORY.match(master)}
    memories -= {name for clock in clocks for name in clock.memories}
    slices = {name for name, master in layout.masters.items() if not KIT_CELL.search(master) and not MEMORY.match(master)}
    slices -= {name for clock in clocks for name in clock.slices}

    level = Count({name: depth for name, (_, depth) in reached.items()})
    say()
    say(f"level {layout.design}: {len(flops)} flops")
    for row in level.rows():
        say(row)
    say(f"  flops no clock port reaches    {len(unreached):6d}")
    for name in unreached[:10]:
        say(f"    {name}: CLK on {layout.net_of.get((name, 'CLK'), 'no net')}")
    if unreached:
        failures.append(f"no clock port reaches {len(unreached)} of the {len(flops)} flops")
    if gates:
        say(f"  clock gates no clock port reaches: {' '.join(sorted(gates)[:10])}")
    for name in sorted(memories):
        failures.append(f"SRAM {name} is reached from no clock port")
    for name in sorted(slices):
        failures.append(f"{name} gets no clock on its pin {SLICE_CLOCK_PIN}")
    failures += classes.failures()
    share = percent(level.gated, level.gated + level.ungated)
    share_of = f"level {layout.design}"

    # SRAM pins and enable banks of the level
    all_memories = sorted(name for name, master in layout.masters.items() if MEMORY.match(master))
    memory_pins = len(all_memories)
    gated_memories = {name for clock in clocks for name, depth in clock.memories.items() if depth > 0}
    memories_gated = len(gated_memories)
    ungated_memories = [name for name in all_memories if name not in gated_memories]
    open_flops = classes.ungated({name: depth for name, (_, depth) in reached.items()})
    large_banks = [f"{bank} ({ungated} of {size})" for bank, (size, ungated) in sorted(open_flops.banks[LARGE_BANK].items())]
    large_bank_flops = open_flops.count[LARGE_BANK]

    # Whole block: a slice instance behind a gate of the top has every flop gated
    if slice_layout is not None:
        slice_flops = [name for name, master in slice_layout.masters.items() if FLOP.match(master)]
        missing = len(slice_flops) - len(slice_clock.flops)
        if missing:
            failures.append(f"no clock port of {args.slice} reaches {missing} of its {len(slice_flops)} flops")
        inside = Count(slice_clock.flops)
        instances = [depth for clock in clocks if clock.port == "clk" for depth in clock.slices.values()]
        if len(instances) != SLICES:
            failures.append(f"clk reaches {len(instances)} slice clock pins, not {SLICES}")
        gated = level.gated + sum(inside.gated + (inside.ungated if depth else 0) for depth in instances)
        function = level.gated + level.ungated + len(instances) * (inside.gated + inside.ungated)
        share = percent(gated, function)
        share_of = "block"
        say()
        say(f"block of this top and {len(instances)} slices from {args.slice}:")
        say(f"  flops behind a clock gate      {gated:6d} of {function} ({share:.1f}%)")
        say(f"  clock gates                    {sum(len(c.gates) for c in clocks) + len(instances) * len(slice_clock.gates):6d}")
        say(f"  spare flops                    {level.spare + len(instances) * inside.spare:6d}")
        say(f"  SRAM clock pins                {len(instances) * len(slice_clock.memories):6d}  "
            f"({behind(slice_clock.memories)} in each slice)")
        failures += slice_classes.failures(f" of {args.slice}")

        # SRAM pins and enable banks of the block
        open_instances = sum(1 for depth in instances if depth == 0)
        slice_memories = [name for name, master in slice_layout.masters.items() if MEMORY.match(master)]
        slice_gated = sum(1 for depth in slice_clock.memories.values() if depth > 0)
        memory_pins = SLICES * len(slice_memories)
        memories_gated = sum(len(slice_memories) if depth else slice_gated for depth in instances)
        ungated_memories = sorted(name for name in slice_memories if slice_clock.memories.get(name, 0) == 0)
        inside_ungated = slice_classes.ungated(slice_clock.flops)
        open_flops.add(inside_ungated, open_instances)
        for row in open_flops.rows(banks=False):
            say(row)
        large_bank_flops = open_flops.count[LARGE_BANK]
        if open_instances:
            large_banks += [f"{bank} ({ungated} of {size}) in each slice"
                            for bank, (size, ungated) in sorted(inside_ungated.banks[LARGE_BANK].items())]

    say()
    say(f"SRAM pins and enable banks of the {share_of}:")
    if memory_pins or args.gated_memories:
        say(f"SRAM clock pins behind a gate {memories_gated} of {memory_pins}")
    say(f"flops with a load enable in banks of four or more on an ungated branch {large_bank_flops}")
    if args.gated_memories:
        if not memory_pins:
            failures.append(f"{args.layout} holds no SRAM clock pin"
                            + (", and the top needs --slice for the block's" if args.level == "top" else ""))
        elif memories_gated < memory_pins:
            where = " in each slice" if slice_layout is not None else ""
            failures.append(f"SRAM clock pins behind a gate {memories_gated} of {memory_pins}, "
                            f"ungated{where}: {' '.join(ungated_memories)}")
    if args.memory_pins is not None and memory_pins != args.memory_pins:
        failures.append(f"the {share_of} holds {memory_pins} SRAM clock pins, expected {args.memory_pins}")
    if args.gated_banks and large_bank_flops:
        shown = ", ".join(large_banks[:10]) + (f" and {len(large_banks) - 10} more" if len(large_banks) > 10 else "")
        failures.append(f"{plural(large_bank_flops, 'flop')} with a load enable in banks of four or more "
                        f"on an ungated branch: {shown}")

    if share < args.min_gated_percent:
        failures.append(f"the {share_of} has {share:.1f}% of its flops behind a clock gate, "
                        f"below {args.min_gated_percent:.1f}%")
    finish()


if __name__ == "__main__":
    main()
