#!/usr/bin/env python3
"""Join the nets that cross a partition pin into the tile's SPEF.

The timer reads a partition's SPEF under each instance path, but then times
every net that crosses a partition pin with neither half of its network.
This writes the tile's SPEF, in which each such net also carries the
partition's side (its pins named by their path from the top), and for each
instance the partition's SPEF without the port nets so joined, to be read
under that instance.
The timer finds no net of the other file, so a coupling capacitor between
the two files' nets is grounded at the node of the net that keeps it.
"""
import argparse
import re
import sys

SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Spef:
    """Header, name map, ports and D_NET blocks of one file."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        block = None
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                stripped = raw.strip()
                if block is not None:
                    if stripped:
                        block.append(stripped)
                    if stripped == "*END":
                        self.nets.append(block)
                        block = None
                    continue
                if not stripped or stripped.startswith("//"):
                    continue
                key = stripped.split()[0]
                if key in HEADER_KEYS:
                    self.header.append(stripped)
                    self.settings[key] = stripped.split(None, 1)[1] if " " in stripped else ""
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    section = "nets"
                    block = [stripped]
                elif section == "names" and re.match(r"^\*\d+\s+\S", stripped):
                    index, name = stripped.split(None, 1)
                    self.names[index] = name
                elif section == "ports" and len(stripped.split()) >= 2:
                    self.ports.append(stripped)
                else:
                    raise SpefError(f"{path}:{number}: unparsed line: {stripped[:80]}")
        if block is not None:
            raise SpefError(f"{path}: the last D_NET has no *END")
        for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT", "*R_UNIT"):
            if key not in self.settings:
                raise SpefError(f"{path}: no {key}")
        self.divider = self.settings["*DIVIDER"].strip()
        self.delimiter = self.settings["*DELIMITER"].strip()
        self.cap_unit = unit(self.settings["*C_UNIT"], path)
        self.res_unit = unit(self.settings["*R_UNIT"], path)

    def name(self, token):
        return self.names.get(token, token)


def unit(text, path):
    parts = text.split()
    if len(parts) != 2 or parts[1].upper() not in SCALE:
        raise SpefError(f"{path}: unit '{text}'")
    return float(parts[0]) * SCALE[parts[1].upper()]


def sections(block):
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        if line in parts:
            current = line
        elif current is None:
            raise SpefError(f"line outside a section in {block[0]}: {line[:80]}")
        else:
            parts[current].append(line.split())
    for kind, lines in parts.items():
        for fields in lines:
            if kind == "*CONN" and (fields[0] not in ("*I", "*P") or len(fields) < 3):
                raise SpefError(f"unparsed *CONN line in {block[0]}: {' '.join(fields)[:80]}")
            if kind == "*CAP" and len(fields) not in (3, 4) or kind == "*RES" and len(fields) != 4:
                raise SpefError(f"unparsed {kind} line in {block[0]}: {' '.join(fields)[:80]}")
    return parts


def split_node(token, delimiter):
    """'object' or 'object<delimiter>suffix', where the delimiter may be escaped inside names."""
    index = len(token)
    while True:
        index = token.rfind(delimiter, 0, index)
        if index <= 0:
            return token, None
        if token[index - 1] != "\\":
            return token[:index], token[index + 1:]


def under(instance, name, own_divider, divider):
    """A partition's name under its instance path. A divider character that
    was literal in the partition's file is escaped in the output."""
    result = []
    escaped = False
    for char in name:
        if escaped:
            result.append(char)
            escaped = False
        elif char == "\\":
            result.append(char)
            escaped = True
        elif char == own_divider:
            result.append(divider)
        elif char == divider:
            result.append("\\" + char)
        else:
            result.append(char)
    return instance + divider + "".join(result)


def grounded(caps, local):
    """Coupling capacitors whose far node fails 'local' become ground capacitors of the near node."""
    result = []
    moved = 0
    for fields in caps:
        if len(fields) == 3:
            result.append(fields)
        elif local(fields[1]) and local(fields[2]):
            result.append(fields)
        elif local(fields[1]) or local(fields[2]):
            near = fields[1] if local(fields[1]) else fields[2]
            result.append([fields[0], near, fields[3]])
            moved += 1
        else:
            raise SpefError(f"coupling capacitor between two foreign nodes: {' '.join(fields)[:80]}")
    return result, moved


def write_names(out, names, ports):
    """Name map and ports; a timer rejects either section when it is empty."""
    out.write("\n")
    if names:
        out.write("*NAME_MAP\n")
        for key in sorted(names, key=lambda text: int(text[1:])):
            out.write(f"{key} {names[key]}\n")
        out.write("\n")
    if ports:
        out.write("*PORTS\n")
        for line in ports:
            out.write(line + "\n")
        out.write("\n")


def write_net(out, name, total, conn, caps, resistors, cap_scale=1.0, res_scale=1.0):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(caps, 1):
        value = float(fields[-1]) * cap_scale
        out.write(" ".join([str(number)] + fields[1:-1] + [f"{value:.6g}"]) + "\n")
    out.write("*RES\n")
    for number, fields in enumerate(resistors, 1):
        value = float(fields[-1]) * res_scale
        out.write(" ".join([str(number)] + fields[1:-1] + [f"{value:.6g}"]) + "\n")
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--cell", default="attn_part")
    parser.add_argument("--out-tile", required=True)
    parser.add_argument("--out-part", required=True, help="stem of one file for each instance")
    parser.add_argument("--instances", nargs="*", default=[])
    args = parser.parse_args()

    tile = Spef(args.tile)
    part = Spef(args.part)
    divider = tile.divider
    delimiter = tile.delimiter
    cap_scale = part.cap_unit / tile.cap_unit
    res_scale = part.res_unit / tile.res_unit

    # the partition's port nets
    ports = {fields.split()[0] for fields in part.ports}
    port_nets = {}
    port_of_net = {}
    for block in part.nets:
        parts = sections(block)
        for fields in parts["*CONN"]:
            if fields[0] == "*P":
                net = block[0].split()[1]
                port_nets[net] = (block, parts)
                port_of_net[net] = fields[1]
                break
    net_of_port = {port: net for net, port in port_of_net.items()}
    missing = ports - set(net_of_port)
    if missing:
        raise SpefError(f"{args.part}: no net for ports {sorted(missing)[:3]}")

    # tile nets that meet a partition pin, and the inner node that takes the pin's place
    instances = set()
    junction = {}
    joins = {}
    tile_parts = []
    for block in tile.nets:
        net = block[0].split()[1]
        parts = sections(block)
        tile_parts.append(parts)
        count = 0
        for fields in parts["*CONN"]:
            if fields[0] == "*I" and fields[2:] and fields[-1] == args.cell:
                owner, pin = split_node(fields[1], delimiter)
                instance = tile.name(owner)
                if pin not in ports:
                    raise SpefError(f"{args.tile}: pin {pin} of {instance} is no port of {args.part}")
                count += 1
                node = f"{net}{delimiter}{900000000 + count}"
                junction[fields[1]] = node
                joins.setdefault(net, []).append((instance, pin, node))
                instances.add(instance)
    if not instances:
        raise SpefError(f"{args.tile}: no pin of a {args.cell} instance")
    instances = sorted(instances | set(args.instances))
    node_of_pin = {(instance, pin): (net, node) for net, entries in joins.items() for instance, pin, node in entries}

    # names of the partition's pins under each instance
    numbers = [int(key[1:]) for key in tile.names]
    next_id = (max(numbers) if numbers else 0) + 1
    out_names = dict(tile.names)
    pin_owner = {}

    def owner_name(instance, owner):
        """A mapped token for a partition instance under its path from the top."""
        nonlocal next_id
        key = (instance, owner)
        if key not in pin_owner:
            token = f"*{next_id}"
            next_id += 1
            out_names[token] = under(instance, part.name(owner), part.divider, divider)
            pin_owner[key] = token
        return pin_owner[key]

    def part_node(token, instance, index):
        """A node of a partition port net in the tile's file, or None for another partition net."""
        if token in ports:
            return node_of_pin[(instance, token)][1]
        head, suffix = split_node(token, part.delimiter)
        if head in port_nets:
            if suffix is None or not suffix.isdigit():
                raise SpefError(f"{args.part}: node {token} of a port net has no numbered suffix")
            net = node_of_pin[(instance, port_of_net[head])][0]
            return f"{net}{delimiter}{(index + 1) * 1000000 + int(suffix)}"
        if suffix is None:
            return None
        is_pin = head.startswith("*") and head in part.names and head not in net_ids or \
            not head.startswith("*") and head not in net_names
        if not is_pin:
            return None
        return f"{owner_name(instance, head)}{delimiter}{suffix}"

    net_ids = {block[0].split()[1] for block in part.nets if block[0].split()[1].startswith("*")}
    net_names = {block[0].split()[1] for block in part.nets if not block[0].split()[1].startswith("*")}

    # the tile's file
    joined = 0
    moved_tile = 0
    with open(args.out_tile, "w") as out:
        for line in tile.header:
            out.write(line + "\n")
        body = []
        for block, parts in zip(tile.nets, tile_parts):
            fields = block[0].split()
            net = fields[1]
            total = float(fields[2])
            rename = lambda token: junction.get(token, token)
            conn = [[entry[0], rename(entry[1])] + entry[2:] for entry in parts["*CONN"]
                    if not (entry[0] == "*I" and entry[-1] == args.cell)]
            caps = [[entry[0]] + [rename(token) for token in entry[1:-1]] + [entry[-1]] for entry in parts["*CAP"]]
            resistors = [[entry[0], rename(entry[1]), rename(entry[2]), entry[3]] for entry in parts["*RES"]]
            for instance, pin, node in joins.get(net, []):
                index = instances.index(instance)
                port_block, port_parts = port_nets[net_of_port[pin]]
                total += float(port_block[0].split()[2]) * cap_scale

                own_pins = {entry[1] for entry in port_parts["*CONN"]}

                # nodes of this net, or of another port net joined into the tile's file
                def local(token, instance=instance):
                    if token in own_pins:
                        return True
                    if token in ports:
                        return (instance, token) in node_of_pin
                    head, suffix = split_node(token, part.delimiter)
                    return head in port_nets and (instance, port_of_net[head]) in node_of_pin

                side_caps, moved = grounded(port_parts["*CAP"], local)
                moved_tile += moved
                rename_part = lambda token, instance=instance, index=index: part_node(token, instance, index)
                conn += [[entry[0], rename_part(entry[1])] + entry[2:] for entry in port_parts["*CONN"] if entry[0] == "*I"]
                caps += [[entry[0]] + [rename_part(token) for token in entry[1:-1]]
                         + [f"{float(entry[-1]) * cap_scale:.6g}"] for entry in side_caps]
                resistors += [[entry[0], rename_part(entry[1]), rename_part(entry[2]),
                               f"{float(entry[3]) * res_scale:.6g}"] for entry in port_parts["*RES"]]
                joined += 1
            body.append((net, total, conn, caps, resistors))
        write_names(out, out_names, tile.ports)
        for entry in body:
            write_net(out, *entry)

    # A file for each instance holds the partition's nets but the port nets
    # joined to the tile's; a port that meets no tile net keeps its own.
    moved_part = 0
    alone = 0
    for instance in instances:
        joined_nets = {net_of_port[port] for port in ports if (instance, port) in node_of_pin}
        alone += len(port_nets) - len(joined_nets)

        def local(token):
            if token in ports:
                return net_of_port[token] not in joined_nets
            head, suffix = split_node(token, part.delimiter)
            return head not in joined_nets

        with open(f"{args.out_part}.{instance}.spef", "w") as out:
            for line in part.header:
                out.write(line + "\n")
            write_names(out, part.names, part.ports)
            for block in part.nets:
                fields = block[0].split()
                if fields[1] in joined_nets:
                    continue
                parts = sections(block)
                caps, moved = grounded(parts["*CAP"], local)
                moved_part += moved
                write_net(out, fields[1], float(fields[2]), parts["*CONN"], caps, parts["*RES"])

    print(f"spef_stitch: {len(instances)} instances of {args.cell}, {joined} partition port nets joined to "
          f"{len(joins)} tile nets, {alone} left on their own, {len(part.nets) - len(port_nets)} inner partition nets; "
          f"coupling capacitors to the other file grounded: {moved_tile} in the tile's, {moved_part} in the partitions'")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spef_stitch: {error}")
        sys.exit(1)
