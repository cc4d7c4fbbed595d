import argparse
import collections
import re
import statistics

parser = argparse.ArgumentParser()
parser.add_argument("estimate")
parser.add_argument("extracted")
parser.add_argument("--clock", default="clk")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--spef")
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()


def load(path):
    pins = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 9:
                raise SystemExit(f"clock_drift: unparsed line in {path}: {line.strip()}")
            clock, name, master, parent, net, x, y, slow, fast = fields
            if clock == args.clock:
                pins[name] = dict(master=master, parent=parent, net=net, x=int(x), y=int(y),
                                  slow=float(slow), fast=float(fast))
    if not pins:
        raise SystemExit(f"clock_drift: no pin of {args.clock} in {path}")
    return pins


estimate = load(args.estimate)
extracted = load(args.extracted)
common = [name for name in extracted if name in estimate]
inputs = {name.rsplit("/", 1)[0]: name for name, pin in estimate.items() if not pin["master"].startswith("SDF")}


def error(name, corner):
    return extracted[name][corner] - estimate[name][corner]


def is_register(name):
    return extracted[name]["master"].startswith("SDF")


# REGISTERS
registers = [name for name in common if is_register(name)]
print(f"{args.clock}: {len(registers)} registers")
for corner in ("slow", "fast"):
    for label, pins in (("estimate", estimate), ("extracted", extracted)):
        times = [pins[name][corner] for name in registers]
        print(f"  {corner:4s} {label:9s} mean {statistics.mean(times):6.1f}  min {min(times):6.1f}"
              f"  max {max(times):6.1f}  skew {max(times) - min(times):5.1f} ps")
    drift = [error(name, corner) for name in registers]
    print(f"  {corner:4s} drift     mean {statistics.mean(drift):6.1f}  sd {statistics.pstdev(drift):4.1f}"
          f"  min {min(drift):6.1f}  max {max(drift):6.1f} ps")

# HOPS
# The drift that one net and its driver add, against the Manhattan distance
# from the driver to the pin
hops = []
for name in common:
    parent = extracted[name]["parent"]
    if parent not in inputs or inputs[parent] not in common:
        continue
    above = inputs[parent]
    distance = (abs(extracted[above]["x"] - extracted[name]["x"]) + abs(extracted[above]["y"] - extracted[name]["y"])) / 1000
    hops.append((error(name, "slow") - error(above, "slow"), distance, name, parent, extracted[name]["net"]))
print("\ndrift added per hop at SS, by driver-to-pin distance")
bins = collections.defaultdict(list)
for added, distance, *_ in hops:
    bins[min(int(distance // 10) * 10, 50)].append(added)
for low in sorted(bins):
    values = bins[low]
    print(f"  {low:2d}{'+' if low == 50 else '-' + str(low + 10):>4s} um  {len(values):5d} hops  mean {statistics.mean(values):5.2f}"
          f"  sd {statistics.pstdev(values):4.2f} ps")
print("\nlargest drift added in one hop at SS")
for added, distance, name, parent, net in sorted(hops)[:args.top]:
    print(f"  {added:5.1f} ps  {distance:5.1f} um  {net}  ({parent} -> {name})")

# BRANCHES
# Registers grouped by the first clock gate above them
branches = collections.defaultdict(list)
for name in registers:
    gate, current = "ungated", name
    while extracted[current]["parent"] in inputs and inputs[extracted[current]["parent"]] in extracted:
        current = inputs[extracted[current]["parent"]]
        if extracted[current]["master"].startswith("ICG"):
            gate = current.rsplit("/", 1)[0]
            break
    branches[gate].append(error(name, "slow"))
ranked = sorted(branches.items(), key=lambda item: statistics.mean(item[1]))
print("\nbranches by mean drift at SS")
for gate, drift in ranked[:args.top // 2] + ranked[-(args.top // 2):]:
    print(f"  {statistics.mean(drift):6.1f} ps  {len(drift):4d} registers  {gate}")

# CLOCK WIRES
# Routed length by layer, detour over the pins' bounding box and the
# extracted capacitance and resistance per micron of the nets named above
if args.def_file and args.spef:
    wanted = {net.replace("\\", "") for _, _, _, _, net in sorted(hops)[:args.top]}
    lengths, boxes = {}, {}
    with open(args.def_file) as lines:
        in_nets, current, text = False, None, []
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current, text = stripped.split()[1].replace("\\", ""), [stripped]
            elif current in wanted:
                text.append(stripped)
            if stripped.endswith(";") and current in wanted:
                layers = collections.Counter()
                points = []
                for segment in re.split(r"\+ ROUTED|NEW", " ".join(text))[1:]:
                    layer, rest = segment.split(None, 1)
                    previous = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        if previous:
                            layers[layer] += abs(x - previous[0]) + abs(y - previous[1])
                        previous = (x, y)
                        points.append((x, y))
                lengths[current] = layers
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                boxes[current] = (max(xs) - min(xs) + max(ys) - min(ys)) if points else 0
                current = None
    names, parasitics, current, section = {}, {}, None, None
    with open(args.spef) as lines:
        for line in lines:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                current = net if net in wanted else None
                if current:
                    parasitics[current] = [float(total) * 1000, 0.0, 0.0]
                continue
            if line.startswith("*") and not line.startswith("*D_NET") and current is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "cap" and len(line.split()) == 4:
                parasitics[current][2] += float(line.split()[3]) * 1000
            elif section == "res" and len(line.split()) == 4:
                parasitics[current][1] += float(line.split()[3])
    print("\nclock wires of those hops (DEF and SPEF)")
    for net in sorted(wanted):
        if net not in lengths or net not in parasitics:
            raise SystemExit(f"clock_drift: no route or parasitics for {net}")
        total = sum(lengths[net].values()) / 1000
        capacitance, resistance, coupling = parasitics[net]
        layers = " ".join(f"{layer} {length / 1000:.1f}" for layer, length in sorted(lengths[net].items()))
        print(f"  {net}: {total:.1f} um ({layers}), detour {total / max(boxes[net] / 1000, 0.001):.2f},"
              f" {capacitance / total:.3f} fF/um ({100 * coupling / capacitance:.0f}% coupling), {resistance / total:.1f} ohm/um")
