#!/usr/bin/env python3
"""Puts the changed nets of the metal-only session into the base's DEF."""

import re
import sys

def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    order = []
    current = []
    for line in lines[start + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            match = re.match(r"\s*-\s+(\S+)", current[0])
            if not match:
                sys.exit(f"splice: unparsed net entry in {path}: {current[0].strip()}")
            entries[match.group(1)] = current
            order.append(match.group(1))
            current = []
    if current:
        sys.exit(f"splice: unterminated net entry in {path}")
    return start, end, entries, order


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: splice.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF LAYERS_REPORT")
    base_path, routed_path, names_path, out_path, layers_path = sys.argv[1:]
    base = open(base_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(names_path) if line.strip()]
    escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in changed}

    start, end, base_entries, order = nets_section(base, base_path)
    base_original = dict(base_entries)
    _, _, routed_entries, _ = nets_section(routed, routed_path)
    for name in changed:
        key = escaped[name] if escaped[name] in routed_entries else name
        if key not in routed_entries:
            sys.exit(f"splice: changed net {name} is not in {routed_path}")
        text = "".join(routed_entries[key])
        if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0])) > 1:
            sys.exit(f"splice: changed net {name} has no wiring")
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            if not re.match(r"^M[1-4]$", layer):
                sys.exit(f"splice: changed net {name} has wiring on {layer}")
        for via in re.findall(r"\)\s+(\S*VIA\S*|V\d\S*)", text):
            if not re.match(r"^(VIA12|VIA23|VIA34)", via):
                sys.exit(f"splice: changed net {name} uses via {via}")
        if key in base_entries:
            base_entries[key] = routed_entries[key]
        else:
            base_entries[key] = routed_entries[key]
            order.append(key)

    before = set()
    after = set()
    for name in changed:
        key = escaped[name] if escaped[name] in routed_entries else name
        for layers, text in ((before, "".join(base_original.get(key, []))), (after, "".join(routed_entries[key]))):
            layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))
            layers.update("V" + via[3] for via in re.findall(r"\)\s+(VIA\d\d)", text))
    body = [line for name in order for line in base_entries[name]]
    header = re.sub(r"NETS\s+\d+", f"NETS {len(order)}", base[start])
    with open(out_path, "w") as out:
        out.writelines(base[:start] + [header] + body + base[end:])
    changed_layers = sorted(before | after, key=lambda layer: (int(layer[1:]), layer[0]))
    with open(layers_path, "w") as out:
        out.write("# Layers with wiring of the changed nets, before or after the change\n")
        out.write("changed " + " ".join(changed_layers) + "\n")
        out.write("kept V4 M5 V5 M6 and every base layer\n")
    print(f"splice: {len(changed)} changed nets into {out_path}, {len(order)} nets in all")
    print(f"splice: layers of the changed nets: {' '.join(changed_layers)}")


if __name__ == "__main__":
    main()
