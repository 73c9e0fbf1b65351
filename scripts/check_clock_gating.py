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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(ROOTS), required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--slice", help="routed slice DEF, which adds the whole block's figures at the top")
    parser.add_argument("--min-gated-percent", type=float, default=0.0,
                        help="least gated share of the level, or of the block when --slice is given")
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
        slice_layout = None
        if args.slice:
            slice_layout = Layout(args.slice)
            if slice_layout.design != DESIGNS["slice"]:
                raise CheckError(f"{args.slice} holds {slice_layout.design}, not {DESIGNS['slice']}")
            slice_clock = trace(slice_layout, ROOTS["slice"][0])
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
    share = percent(level.gated, level.gated + level.ungated)
    share_of = f"level {layout.design}"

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

    if share < args.min_gated_percent:
        failures.append(f"the {share_of} has {share:.1f}% of its flops behind a clock gate, "
                        f"below {args.min_gated_percent:.1f}%")
    finish()


if __name__ == "__main__":
    main()
