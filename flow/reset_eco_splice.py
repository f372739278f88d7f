#!/usr/bin/env python3
"""Reset synchronizer ECO: splice the routed nets into the placed DEF.

The routing session (reset_eco_route.tcl) writes its DEF with every net
but the changed ones held as special wires. This script writes the ECO's
DEF from the placed DEF (every held net with its regular wiring, as the
release routed it) and the routed DEF (the changed nets' new wiring, the
cells that the antenna repair added and the fill cells it took out, and
any via that the new wiring uses).

    reset_eco_splice.py PLACED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF

It stops with an error on anything it can't place: a changed net that is
not routed, a routed regular net that is not a changed one, a section
other than these that differs between the two DEFs, or a held net that
the routing DEF lost.
"""

import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
            "SCANCHAINS", "STYLES")


def read_def(path):
    """Split a DEF into an ordered list of (key, lines): sections by name,
    and the lines between them as numbered 'text' pieces."""
    pieces = []
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in SECTIONS and len(words) >= 2 and words[1] != ";":
                if text:
                    pieces.append((f"text{len(pieces)}", text))
                    text = []
                current = (words[0], [line])
                continue
            if current is not None:
                current[1].append(line)
                if words[:2] == ["END", current[0]]:
                    pieces.append(current)
                    current = None
                continue
            text.append(line)
    if current is not None:
        raise SystemExit(f"{path}: section {current[0]} has no END")
    if text:
        pieces.append((f"text{len(pieces)}", text))
    return pieces


def stanzas(lines):
    """The stanzas of a NETS or SPECIALNETS section by name, in order."""
    result = {}
    order = []
    stanza = None
    for line in lines[1:-1]:
        if stanza is None:
            match = re.match(r"\s*-\s+(\S+)", line)
            if not match:
                raise SystemExit(f"unparsed line in a nets section: {line.rstrip()}")
            name = match.group(1)
            stanza = [line]
        else:
            stanza.append(line)
        if line.rstrip().endswith(";"):
            if name in result:
                raise SystemExit(f"net {name} appears twice in one nets section")
            result[name] = stanza
            order.append(name)
            stanza = None
    if stanza is not None:
        raise SystemExit("a nets section ends inside a stanza")
    return result, order


def components(lines):
    """The component names of a COMPONENTS section, or group members."""
    names = set()
    for line in lines[1:-1]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            names.add(match.group(1))
    return names


def groups(lines):
    """The members of each group of a GROUPS section."""
    result = {}
    text = "".join(lines[1:-1])
    for stanza in text.split(";"):
        words = stanza.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"unparsed group: {stanza.strip()[:80]}")
        members = []
        for word in words[2:]:
            if word.startswith("+"):
                break
            members.append(word)
        result[words[1]] = set(members)
    return result


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    placed_path, routed_path, changed_path, output_path = sys.argv[1:]
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    placed = read_def(placed_path)
    routed = read_def(routed_path)
    placed_keys = [key for key, _ in placed]
    routed_keys = [key for key, _ in routed]
    if placed_keys != routed_keys:
        raise SystemExit(f"the two DEFs have different sections: {placed_keys} and {routed_keys}")

    routed_sections = dict(routed)
    placed_sections = dict(placed)
    output = []
    for key, lines in placed:
        other = routed_sections[key]
        if key == "NETS":
            held, held_order = stanzas(lines)
            new, _ = stanzas(other)
            special, _ = stanzas(routed_sections["SPECIALNETS"])
            changed_set = set(changed)
            # The routing DEF lists the held nets' connections here too, and
            # their wiring under SPECIALNETS.
            wired = {name for name, stanza in new.items()
                     if any(re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", line) for line in stanza)}
            extra = sorted(wired - set(changed))
            if extra:
                raise SystemExit(f"the routing DEF has wired regular nets that are not changed ones: {extra[:10]}")
            for name in changed:
                if name not in new:
                    raise SystemExit(f"changed net {name} is not in the routing DEF's nets")
                if name not in wired:
                    raise SystemExit(f"changed net {name} has no wiring in the routing DEF")
                if name not in held:
                    raise SystemExit(f"changed net {name} is not in the placed DEF's nets")
            lost = [name for name in held_order if name not in new and name not in special]
            if lost:
                raise SystemExit(f"the routing DEF lost held nets: {lost[:10]}")
            body = []
            for name in held_order:
                body.extend(new[name] if name in changed_set else held[name])
            count = re.sub(r"NETS\s+\d+", f"NETS {len(held_order)}", lines[0])
            output.append((key, [count] + body + [lines[-1]]))
        elif key == "SPECIALNETS":
            # the placed DEF's supply nets; the held nets are regular again
            output.append((key, lines))
        elif key in ("COMPONENTS", "VIAS"):
            # the antenna repair's cells and the new wiring's vias
            output.append((key, other))
        elif key == "GROUPS":
            # the routing session reads the members in another order, and
            # adds its diodes; no other member may differ
            added = components(routed_sections["COMPONENTS"]) - components(placed_sections["COMPONENTS"])
            removed = components(placed_sections["COMPONENTS"]) - components(routed_sections["COMPONENTS"])
            placed_groups = groups(lines)
            routed_groups = groups(other)
            if set(placed_groups) != set(routed_groups):
                raise SystemExit("the two DEFs have different groups")
            for name, members in placed_groups.items():
                if not routed_groups[name] - members <= added or not members - routed_groups[name] <= removed:
                    raise SystemExit(f"group {name} changed beyond the cells that the routing session added")
            output.append((key, other))
        elif lines != other:
            raise SystemExit(f"section {key} differs between the placed and the routing DEF")
        else:
            output.append((key, lines))

    with open(output_path, "w") as handle:
        handle.write("# Written by flow/reset_eco_splice.py from the reset ECO's placed and routing DEFs\n")
        for _, lines in output:
            handle.writelines(lines)
    print(f"spliced {len(changed)} routed nets into {output_path}")


if __name__ == "__main__":
    main()
