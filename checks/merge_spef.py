#!/usr/bin/env python3
"""Join the top's SPEF and the partition's SPEF into one flat SPEF for flat timing.

usage: merge_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF COPY [COPY ...]

Read one after the other, the two SPEFs leave every net that crosses a partition's pin in two
pieces: the timer looks a driver's wires up on the net at the top of the hierarchy, and that
piece holds neither the driver inside the partition nor the loads behind the pin. A net driven
from inside a partition was then timed with no top-level wire at all (TF4: u_port0's rb_rdata[30]
saw 0.54 fF where its top-level wire alone has 15.9 fF).

Here each net that crosses a partition pin becomes one *D_NET, named after its top-level net: the
top's piece and every copy's piece, joined at one internal node where the pin was. The copies'
names take the instance path as prefix. Coupling capacitors become grounded capacitors on the
net's own node, which is what the timer does with them when it reads a SPEF without
-keep_capacitive_coupling. Any line that this script does not recognise stops it.
"""
import re
import sys

JOIN_INDEX = 9000000  # internal node index of a join, above any index the extractor writes


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, the name map, the port lines, and the nets as
    (name_token, total_cap, conn_lines, cap_lines, res_lines)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        stripped = line.strip()
        if section == "header":
            if stripped == "*NAME_MAP":
                section = "name_map"
            elif stripped == "*PORTS":
                section = "ports"
            elif stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
            else:
                header.append(line)
            continue
        if section == "name_map":
            if not stripped:
                continue
            if stripped == "*PORTS":
                section = "ports"
                continue
            if stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
                continue
            match = re.fullmatch(r"\*(\d+)\s+(\S+)", stripped)
            if not match:
                raise SpefError(f"{path}:{index}: name map line not understood: {line}")
            name_map[match.group(1)] = match.group(2)
            continue
        if section == "ports":
            if not stripped:
                continue
            if stripped.startswith("*D_NET"):
                section = "nets"
                index -= 1
                continue
            if not re.fullmatch(r"\S+\s+[IOB](\s.*)?", stripped):
                raise SpefError(f"{path}:{index}: port line not understood: {line}")
            ports.append(stripped)
            continue
        # nets
        if not stripped:
            continue
        match = re.fullmatch(r"\*D_NET\s+(\S+)\s+(\S+)", stripped)
        if not match:
            raise SpefError(f"{path}:{index}: expected *D_NET, found: {line}")
        name, total = match.group(1), float(match.group(2))
        conn, caps, ress = [], [], []
        part = None
        while True:
            if index >= len(lines):
                raise SpefError(f"{path}: net {name} has no *END")
            body = lines[index].strip()
            index += 1
            if body in ("*CONN", "*CAP", "*RES"):
                part = body
                continue
            if body == "*END":
                break
            if not body:
                continue
            if part == "*CONN":
                if not re.match(r"\*[IP]\s+\S+\s+[IOB]\b", body):
                    raise SpefError(f"{path}:{index}: connection not understood in {name}: {body}")
                conn.append(body)
            elif part == "*CAP":
                fields = body.split()
                if len(fields) not in (3, 4):
                    raise SpefError(f"{path}:{index}: capacitor not understood in {name}: {body}")
                caps.append(fields[1:])
            elif part == "*RES":
                fields = body.split()
                if len(fields) != 4:
                    raise SpefError(f"{path}:{index}: resistor not understood in {name}: {body}")
                ress.append(fields[1:])
            else:
                raise SpefError(f"{path}:{index}: line outside *CONN, *CAP and *RES in {name}: {body}")
        nets.append((name, total, conn, caps, ress))
    if section != "nets" or not nets:
        raise SpefError(f"{path}: no nets")
    return header, name_map, ports, nets


def resolve(token, name_map):
    """A name token with its *N map entry spelled out."""
    match = re.fullmatch(r"\*(\d+)(.*)", token)
    if match and match.group(1) in name_map:
        return name_map[match.group(1)] + match.group(2)
    return token


def main(argv):
    if len(argv) < 5:
        raise SpefError("usage: merge_spef.py TOP_SPEF PARTITION_SPEF OUT_SPEF COPY [COPY ...]")
    top_path, part_path, out_path, copies = argv[1], argv[2], argv[3], argv[4:]
    top_header, top_map, top_ports, top_nets = read_spef(top_path)
    part_header, part_map, part_ports, part_nets = read_spef(part_path)
    for key in ("*DIVIDER /", "*DELIMITER :", "*C_UNIT 1 PF", "*R_UNIT 1 OHM"):
        for label, header in (("top", top_header), ("partition", part_header)):
            if key not in [line.strip() for line in header]:
                raise SpefError(f"{label} SPEF lacks '{key}'")
    part_port_names = {line.split()[0] for line in part_ports}

    # Which top net reaches each copy's pin, from the top's connections.
    copy_ids = {}
    for number, name in top_map.items():
        if name in copies:
            copy_ids[number] = name
    missing = set(copies) - set(copy_ids.values())
    if missing:
        raise SpefError(f"the top's SPEF names no instance {sorted(missing)}")
    pin_net = {}  # (copy, port) -> index of the top net
    for net_index, (name, total, conn, caps, ress) in enumerate(top_nets):
        for line in conn:
            fields = line.split()
            if fields[0] != "*I":
                continue
            match = re.fullmatch(r"\*(\d+):(\S+)", fields[1])
            if match and match.group(1) in copy_ids:
                key = (copy_ids[match.group(1)], match.group(2))
                if match.group(2) not in part_port_names:
                    raise SpefError(f"top net {resolve(name, top_map)} reaches {key[0]}:{key[1]}, "
                                    "which is no port of the partition's SPEF")
                pin_net[key] = net_index

    out = open(out_path, "w")
    out.write("\n".join(line for line in top_header if line.strip()) + "\n\n")
    out.write("*PORTS\n")
    for line in top_ports:
        out.write(line + "\n")
    out.write("\n")
    counts = {"top": 0, "partition": 0, "joined": 0, "joins": 0}

    def grounded(caps, conn, net_token, net_name, where):
        """Coupling capacitors as grounded ones on this net's own node."""
        own_pins = {line.split()[1] for line in conn}
        def own(node):
            return node in own_pins or node.split(":")[0] == net_token or node == net_name
        result = []
        for fields in caps:
            if len(fields) == 2:
                result.append(fields)
                continue
            mine = [node for node in fields[:2] if own(node)]
            if len(mine) != 1:
                raise SpefError(f"{where}: coupling capacitor {' '.join(fields)} has {len(mine)} nodes of its own net")
            result.append([mine[0], fields[2]])
        return result

    def spelled(token, name_map, prefix):
        """A node or instance token of a copy, spelled out with the copy's path."""
        if token.startswith("*"):
            match = re.fullmatch(r"\*(\d+)(.*)", token)
            if not match or match.group(1) not in name_map:
                raise SpefError(f"partition token {token} is not in its name map")
            return prefix + name_map[match.group(1)] + match.group(2)
        return prefix + token

    def write_net(name, conn, caps, ress):
        total = sum(float(fields[-1]) for fields in caps)
        out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for line in conn:
            out.write(line + "\n")
        out.write("*CAP\n")
        for number, fields in enumerate(caps, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*RES\n")
        for number, fields in enumerate(ress, 1):
            out.write(f"{number} {' '.join(fields)}\n")
        out.write("*END\n\n")

    # Pieces of each top net that crosses a pin, gathered before it is written.
    joined = {}  # top net index -> list of (copy, partition net)
    part_by_port = {}
    for net in part_nets:
        name, total, conn, caps, ress = net
        ports = [line.split()[1] for line in conn if line.startswith("*P")]
        for port in ports:
            part_by_port.setdefault(port, []).append(net)

    for copy in copies:
        prefix = copy + "/"
        for name, total, conn, caps, ress in part_nets:
            token = name
            net_name = resolve(name, part_map)
            ports = [line.split()[1] for line in conn if line.startswith("*P")]
            top_indices = sorted({pin_net[(copy, port)] for port in ports if (copy, port) in pin_net})
            if len(top_indices) > 1:
                raise SpefError(f"{copy}/{net_name} reaches {len(top_indices)} top nets")
            if top_indices:
                joined.setdefault(top_indices[0], []).append((copy, (name, total, conn, caps, ress)))
                continue
            # A net of the copy alone: its names take the copy's path, and an unconnected port of
            # the partition becomes an internal node.
            new_name = prefix + net_name
            new_conn = []
            for line in conn:
                fields = line.split()
                if fields[0] == "*P":
                    continue
                fields[1] = spelled(fields[1], part_map, prefix)
                new_conn.append(" ".join(fields))
            rename = {port: f"{new_name}:{JOIN_INDEX}" for port in ports}

            def node(token):
                if token in rename:
                    return rename[token]
                return spelled(token, part_map, prefix)

            caps2 = grounded(caps, conn, token, net_name, f"{copy}/{net_name}")
            write_net(new_name, new_conn, [[node(f[0]), f[1]] for f in caps2],
                      [[node(f[0]), node(f[1]), f[2]] for f in ress])
            counts["partition"] += 1

    for net_index, (name, total, conn, caps, ress) in enumerate(top_nets):
        net_name = resolve(name, top_map)
        caps2 = grounded(caps, conn, name, net_name, f"top net {net_name}")
        pieces = joined.get(net_index)
        if not pieces:
            write_net(name, conn, caps2, ress)
            counts["top"] += 1
            continue
        # The top's piece: each pin of a copy becomes a join node.
        joins = {}
        new_conn = []
        for line in conn:
            fields = line.split()
            match = re.fullmatch(r"\*(\d+):(\S+)", fields[1]) if fields[0] == "*I" else None
            if match and match.group(1) in copy_ids:
                key = (copy_ids[match.group(1)], match.group(2))
                joins[fields[1]] = f"{name}:{JOIN_INDEX + len(joins)}"
                joins[key] = joins[fields[1]]
                continue
            new_conn.append(line)
        next_index = [JOIN_INDEX + 100000]
        new_caps = [[joins.get(f[0], f[0]), f[1]] for f in caps2]
        new_ress = [[joins.get(f[0], f[0]), joins.get(f[1], f[1]), f[2]] for f in ress]
        for copy, (pname, ptotal, pconn, pcaps, press) in pieces:
            prefix = copy + "/"
            pnet_name = resolve(pname, part_map)
            ports = [line.split()[1] for line in pconn if line.startswith("*P")]
            rename = {}
            for port in ports:
                if (copy, port) not in joins:
                    raise SpefError(f"{copy}:{port} is on top net {net_name} but not in its connections")
                rename[port] = joins[(copy, port)]
            # The copy's internal nodes are numbered after the joins, in one count for the net.
            internal = {}

            def node(token):
                if token in rename:
                    return rename[token]
                match = re.fullmatch(r"\*(\d+):(\d+)", token)
                if match and match.group(1) == pname.lstrip("*"):
                    key = match.group(2)
                    if key not in internal:
                        next_index[0] += 1
                        internal[key] = f"{name}:{next_index[0]}"
                    return internal[key]
                return spelled(token, part_map, prefix)

            for line in pconn:
                fields = line.split()
                if fields[0] == "*P":
                    continue
                fields[1] = spelled(fields[1], part_map, prefix)
                new_conn.append(" ".join(fields))
            pcaps2 = grounded(pcaps, pconn, pname, pnet_name, f"{copy}/{pnet_name}")
            new_caps += [[node(f[0]), f[1]] for f in pcaps2]
            new_ress += [[node(f[0]), node(f[1]), f[2]] for f in press]
            counts["joins"] += len(ports)
        write_net(name, new_conn, new_caps, new_ress)
        counts["joined"] += 1

    # The top's name map comes last in meaning but first in the file: it is written into the
    # header's place by a second pass, since nets were written as they came.
    out.close()
    with open(out_path) as handle:
        body = handle.read()
    header_end = body.index("*PORTS")
    with open(out_path, "w") as handle:
        handle.write(body[:header_end])
        handle.write("*NAME_MAP\n")
        for number, name in top_map.items():
            handle.write(f"*{number} {name}\n")
        handle.write("\n")
        handle.write(body[header_end:])
    print(f"merge_spef: {counts['top']} top nets, {counts['partition']} nets of {len(copies)} copies, "
          f"{counts['joined']} nets joined across {counts['joins']} partition pins")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except SpefError as error:
        print(f"merge_spef: error: {error}", file=sys.stderr)
        sys.exit(1)
