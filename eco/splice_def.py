import argparse
import re
import sys


def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"splice: no NETS section in {path}")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            sys.exit(f"splice: unparsed line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1]
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return start, end, entries, order


def routing(entry):
    """The head of an entry and its wiring statements, each as 'LAYER ...' without its keyword."""
    text = "".join(entry).rstrip().rstrip(";")
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not match:
        return text, []
    head, rest = text[:match.start()], text[match.start():]
    parts = re.split(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|\bNEW) ", " " + rest)
    return head, [" ".join(part.split()) for part in parts if part.strip()]


def segment(route):
    """A straight wire statement as (layer, x1, y1, x2, y2), or None for vias and patches."""
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", route)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
    return layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def covered(route, routes):
    """True if a straight wire lies on the centre line of another of the same layer."""
    mine = segment(route)
    if mine is None:
        return False
    for other in map(segment, routes):
        if other and other[0] == mine[0] and other[1] <= mine[1] and other[2] <= mine[2] \
                and other[3] >= mine[3] and other[4] >= mine[4] \
                and (other[1] == other[3] == mine[1] == mine[3] or other[2] == other[4] == mine[2] == mine[4]):
            return True
    return False


def pins(head):
    return re.findall(r"\( (\S+ \S+) \)", head)


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--branches", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start_lines = open(args.start).readlines()
routed_lines = open(args.routed).readlines()
changed = dict(line.split() for line in open(args.changed))
branches = dict(line.split() for line in open(args.branches))

s_start, s_end, s_entries, s_order = nets_section(start_lines, args.start)
r_start, r_end, r_entries, r_order = nets_section(routed_lines, args.routed)

# CHANGED NETS
# A net routed whole takes the routed entry. A branched net keeps its start entry, pins and
# wiring, and gains the routed entry's new pins and wiring.
result = dict(s_entries)
for name, kind in changed.items():
    if name not in r_entries:
        sys.exit(f"splice: {name} is missing from {args.routed}")
    if name not in branches:
        result[name] = r_entries[name]
        continue
    old_head, old_routes = routing(s_entries[name])
    new_head, new_routes = routing(r_entries[name])
    joined = branches[name].replace("/", " ")
    added = [pin for pin in pins(new_head) if pin != joined and pin not in pins(old_head)]
    head = old_head.rstrip()
    use = head.rfind(" + USE")
    if use < 0:
        sys.exit(f"splice: no USE in the entry of {name}")
    head = head[:use] + "".join(f" ( {pin} )" for pin in added) + head[use:] + "\n"
    # Where the branch ends on the old wiring, its last piece of wire may lie on an old one.
    routes = old_routes + [route for route in new_routes if route not in old_routes and not covered(route, old_routes)]
    body = "      + ROUTED " + "\n      NEW ".join(routes) + " ;\n"
    result[name] = [head, body]
    print(f"splice: {name} keeps {len(old_routes)} statements and gains {len(routes) - len(old_routes)} and the pins {', '.join(added)}")

new_nets = [name for name in r_order if name not in s_entries and changed.get(name) == "new"]
order = s_order + new_nets
out = start_lines[:s_start] + [f"NETS {len(order)} ;\n"]
for name in order:
    out.extend(result[name])
out.extend(start_lines[s_end:])
open(args.out, "w").writelines(out)
print(f"splice: {len(changed)} changed nets, {len(new_nets)} new, {len(order)} nets written to {args.out}")
