#!/usr/bin/env python3
# Top parasitics joined to the partitions' at their pins

import argparse
import re
import sys

HEADER_NAMES = {"*DIVIDER": "/", "*DELIMITER": ":", "*BUS_DELIMITER": "[]", "*T_UNIT": "1 NS", "*C_UNIT": "1 PF",
                "*R_UNIT": "1 OHM"}


class JoinError(Exception):
    pass


def read_header(handle, path):
    """Read up to the name map or the first net; return the header lines and the next line"""
    header = []
    settings = {}
    for line in handle:
        fields = line.split(None, 1)
        if fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET"):
            break
        header.append(line)
        if fields and fields[0] in HEADER_NAMES:
            settings[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    else:
        raise JoinError(f"no net in {path}")
    for key, value in HEADER_NAMES.items():
        if settings.get(key) != value:
            raise JoinError(f"{path}: {key} is {settings.get(key)!r}, the join expects {value!r}")
    return header, line


def read_name_map(handle, line, path):
    """Read *NAME_MAP; return the map and the next line after it"""
    names = {}
    if not line.startswith("*NAME_MAP"):
        return names, line
    for line in handle:
        if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*DEFINE", "*POWER_NETS", "*GROUND_NETS")):
            index, _, name = line.partition(" ")
            names[index] = name.strip()
        elif line.strip():
            return names, line
    raise JoinError(f"{path} ends in its name map")


def net_sections(handle, line):
    """Yield each *D_NET section as a list of lines, starting from line"""
    section = []
    while line:
        if line.startswith("*D_NET") or section:
            section.append(line)
            if line.startswith("*END"):
                yield section
                section = []
        line = handle.readline()
    if section:
        yield section


def parse_section(lines, path):
    """Split a *D_NET section into its name, total, connections, caps and resistors"""
    head = lines[0].split()
    if len(head) != 3:
        raise JoinError(f"{path}: unparsed net line {lines[0].strip()}")
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in lines[1:-1]:
        word = line.strip()
        if not word:
            continue
        if word in parts:
            current = parts[word]
        elif current is None:
            raise JoinError(f"{path}: unparsed line in net {head[1]}: {word}")
        else:
            current.append(word)
    return head[1], float(head[2]), parts


def read_partition(path):
    """Return the partition's name map and the sections of its port nets by port name"""
    ports = {}
    with open(path) as handle:
        _header, line = read_header(handle, path)
        names, line = read_name_map(handle, line, path)
        for section in net_sections(handle, line):
            net, total, parts = parse_section(section, path)
            found = [entry.split()[1] for entry in parts["*CONN"] if entry.startswith("*P ")]
            if len(found) > 1:
                raise JoinError(f"{path}: net {names.get(net, net)} reaches {len(found)} ports")
            if found:
                ports[found[0]] = (net, total, parts)
    return names, ports


def partition_node(token, names, instance, instance_token):
    """Name a node of the partition's file as seen from the top"""
    base, colon, suffix = token.rpartition(":")
    if not colon:
        return f"{instance_token}:{token}"
    name = names.get(base, base) if base.startswith("*") else base
    return f"{instance}/{name}:{suffix}"


def grounded(parts):
    """Return the caps of a joined net with each coupling cap grounded at this net's node"""
    # The timer grounds a coupling cap only at a node whose own net is the
    # one being read, which drops it at every node of a partition's half.
    # Ground it here instead, as the timer does within one level.
    nodes = {entry.split()[1] for entry in parts["*CONN"]}
    for entry in parts["*CAP"]:
        fields = entry.split()
        if len(fields) == 3:
            nodes.add(fields[1])
    for entry in parts["*RES"]:
        nodes.update(entry.split()[1:3])
    caps = []
    for entry in parts["*CAP"]:
        fields = entry.split()
        if len(fields) == 3:
            caps.append(entry)
        elif len(fields) == 4:
            caps += [f"0 {node} {fields[3]}" for node in fields[1:3] if node in nodes]
        else:
            raise JoinError(f"unparsed cap: {entry}")
    return caps


def join(top_path, partitions, out_path):
    """Write the top's parasitics with each partition's half of every net across its pins; return the counts"""
    halves = {}
    files = {}
    for instance, path in partitions:
        if path not in files:
            files[path] = read_partition(path)
        halves[instance] = files[path]
    counts = {"nets": 0, "pins": 0, "missing": []}
    pin_pattern = re.compile(r"^\*I\s+(\S+):(\S+)\s")
    with open(top_path) as handle, open(out_path, "w") as out:
        header, line = read_header(handle, top_path)
        out.writelines(header)
        top_names, line = read_name_map(handle, line, top_path)
        if top_names:
            out.write("*NAME_MAP\n")
            out.writelines(f"{index} {name}\n" for index, name in top_names.items())
            out.write("\n")

        # Copy the top's port list
        while line and not line.startswith("*D_NET"):
            out.write(line)
            line = handle.readline()

        for section in net_sections(handle, line):
            net, total, parts = parse_section(section, top_path)
            joined = []
            for entry in parts["*CONN"]:
                match = pin_pattern.match(entry)
                if not match:
                    continue
                instance = top_names.get(match.group(1), match.group(1))
                if instance in halves:
                    joined.append((instance, match.group(1), match.group(2)))
            if not joined:
                out.writelines(section)
                continue

            # Append each partition's half, its nodes named from the top
            for instance, instance_token, port in joined:
                names, ports = halves[instance]
                if port not in ports:
                    counts["missing"].append(f"{instance}:{port}")
                    continue
                _net, half_total, half = ports[port]
                total += half_total
                for entry in half["*CONN"]:
                    fields = entry.split()
                    if fields[0] == "*I":
                        fields[1] = partition_node(fields[1], names, instance, instance_token)
                        parts["*CONN"].append(" ".join(fields))
                for key in ("*CAP", "*RES"):
                    for entry in half[key]:
                        fields = entry.split()
                        nodes = [partition_node(token, names, instance, instance_token) for token in fields[1:-1]]
                        parts[key].append(" ".join(["0"] + nodes + [fields[-1]]))
                counts["pins"] += 1
            counts["nets"] += 1

            parts["*CAP"] = grounded(parts)
            out.write(f"*D_NET {net} {total:.6g}\n")
            for key in ("*CONN", "*CAP", "*RES"):
                if not parts[key]:
                    continue
                out.write(f"{key}\n")
                for number, entry in enumerate(parts[key], 1):
                    if key == "*CONN":
                        out.write(entry + "\n")
                    else:
                        out.write(f"{number} {entry.split(None, 1)[1]}\n")
            out.write("*END\n\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Join the partitions' parasitics to the top's at their pins.")
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("out", help="joined SPEF to write")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"))
    arguments = parser.parse_args()
    try:
        counts = join(arguments.top, arguments.partition, arguments.out)
    except (JoinError, OSError) as error:
        print(f"join: {error}")
        return 1
    print(f"join: {counts['pins']} partition pins joined on {counts['nets']} nets")
    if counts["missing"]:
        print(f"join: {len(counts['missing'])} partition pins have no net in the partition's file, "
              f"for example {counts['missing'][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
