#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"

# The kit has models for RVT alone, so LVT and SLVT cells, which have the same functions, are mapped to them.
# dff.v is left out because it repeats DFFHQN from the SEQ file.
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v"]
DATABASES = ["6_final.odb", "6_place.odb"]
CHAINS = 16

# The kit models switch in zero time. A flop behind a clock gate or a clock buffer can then take its edge after a
# flop on a shorter clock path has changed its output, so every scan flop gets a clock-to-output delay here.
FLOP_WRAPPER = """module SDFHx{size}_sim (output QN, input D, SE, SI, CLK);
  wire qn;
  SDFHx{size}_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule
"""


def fail(check, message):
    print(f"{check} FAIL: {message}")
    sys.exit(1)


def latest_database(build, check):
    for name in DATABASES:
        if (build / name).is_file():
            return build / name
    fail(check, f"no {' or '.join(DATABASES)} in {build}")


def run(command, log, check):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(pathlib.Path(log).read_text()[-3000:])
        fail(check, f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST
def write_netlist(database, folder, threads, check):
    script = folder / "write_netlist.tcl"
    netlist = folder / "narooma_vnf.v"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-threads", str(threads), "-exit", str(script)], folder / "write_netlist.log", check)
    return netlist


def simulation_files(netlist, folder, check):
    """Maps every Vt to the RVT model, gives the scan flops their delayed wrapper and returns the files to compile."""
    if not netlist.is_file():
        fail(check, f"no netlist {netlist}")
    text = netlist.read_text()
    sizes = sorted(set(re.findall(r"^\s*SDFHx(\d)_ASAP7_75t_(?:L|R|SL)\s", text, re.M)))
    text = re.sub(r"^(\s*)SDFHx(\d)_ASAP7_75t_(?:L|R|SL)(\s)", r"\1SDFHx\2_sim\3", text, flags=re.M)
    text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL)(\s)", r"\1\2_ASAP7_75t_R\3", text, flags=re.M)
    simulated = folder / "narooma_vnf_sim.v"
    simulated.write_text("`timescale 1ns/1ps\n" + text)
    wrappers = folder / "scan_flops.v"
    wrappers.write_text("`timescale 1ns/1ps\n" + "".join(FLOP_WRAPPER.format(size=size) for size in sizes))
    files = [wrappers, simulated] + [ROOT / model for model in MACRO_MODELS] + [CELL_DIR / name for name in CELL_FILES]
    for path in files:
        if not path.is_file():
            fail(check, f"missing model {path}")
    return files


def icarus(testbench, top, files, folder, plusargs, check):
    binary = folder / f"{top}.vvp"
    start = time.time()
    run(["iverilog", "-g2012", "-o", str(binary), "-s", top, str(testbench)] + [str(path) for path in files],
        folder / "iverilog.log", check)
    compiled = time.time()
    log = folder / f"{top}.log"
    run(["vvp", "-n", str(binary)] + plusargs, log, check)
    print(f"icarus: compile {compiled - start:.0f} s, run {time.time() - compiled:.0f} s")
    return log.read_text().splitlines()


# CHAIN FILE
def read_chains(path, check):
    if not path.is_file():
        fail(check, f"no chain file {path}")
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) (\d+) flops", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"length": int(header.group(2)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    for chain in range(CHAINS):
        if chain not in chains:
            fail(check, f"chain {chain} missing from {path}")
        if len(chains[chain]["flops"]) != chains[chain]["length"]:
            fail(check, f"chain {chain} lists {len(chains[chain]['flops'])} flops under a header of "
                        f"{chains[chain]['length']}")
    return chains


# NETLIST TRACE
# Follows each chain from scan_in through buffers and inverters, SI to QN, up to scan_out, and counts inversions.
def read_cells(netlist):
    text = netlist.read_text()
    cells = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        if "_ASAP7_75t_" not in master:
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", body):
            pins[pin] = net.lstrip("\\")
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", text, re.M))
    aliases = {port: net.lstrip("\\") for port, net in aliases.items()}
    return cells, loads, aliases


def buffered_nets(net, cells, loads):
    """Nets reached from net through buffers and inverters, with the inversions to each."""
    reached = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if pin == "A" and re.match(r"(BUF|INV)", master) and "Y" in pins and pins["Y"] not in reached:
                reached[pins["Y"]] = reached[current] + (1 if master.startswith("INV") else 0)
                queue.append(pins["Y"])
    return reached


def trace_chain(chain, cells, loads, aliases):
    net = f"scan_in[{chain}]"
    output = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inversions = 0
    while True:
        reached = buffered_nets(net, cells, loads)
        followers = [(name, depth) for reached_net, depth in reached.items()
                     for name, pin in loads.get(reached_net, [])
                     if pin == "SI" and cells[name][0].startswith("SDFH")]
        if len(followers) > 1:
            return flops, inversions, f"{net} drives SI of {len(followers)} flops"
        if not followers:
            if output in reached:
                return flops, inversions + reached[output], None
            return flops, inversions, f"chain ends at {net} without reaching scan_out[{chain}]"
        name, depth = followers[0]
        if name in flops:
            return flops, inversions, f"loop at {name}"
        flops.append(name)
        inversions += depth + 1
        net = cells[name][1].get("QN")
        if net is None:
            return flops, inversions, f"{name} has no QN net"


def compare_chains(netlist, chains):
    cells, loads, aliases = read_cells(netlist)
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    errors = []
    inversions = {}
    for chain in range(CHAINS):
        flops, inversions[chain], problem = trace_chain(chain, cells, loads, aliases)
        listed = chains[chain]["flops"]
        if problem:
            errors.append(f"chain {chain}: {problem} after {len(flops)} flops")
            inversions[chain] = chains[chain]["length"]
        if flops != listed:
            position = next((index for index, (seen, expected) in enumerate(zip(flops, listed)) if seen != expected),
                            min(len(flops), len(listed)))
            errors.append(f"chain {chain}: netlist has {len(flops)} flops, chain file {len(listed)}, "
                          f"first difference at position {position}")
    listed_total = sum(chain["length"] for chain in chains.values())
    if listed_total != scan_flops:
        errors.append(f"{scan_flops} scan flops in the netlist, {listed_total} in the chain file")
    return inversions, errors


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain on the placed netlist")
    parser.add_argument("--build", default="build/narooma_vnf", type=pathlib.Path)
    parser.add_argument("--database", type=pathlib.Path, help="default: the latest of 6_final.odb, 6_place.odb")
    parser.add_argument("--netlist", type=pathlib.Path, help="simulate this netlist instead of writing one")
    parser.add_argument("--chains", type=pathlib.Path, help="default: scan_chains.txt in the build folder")
    parser.add_argument("--out", default=None, type=pathlib.Path, help="default: scan_sim in the build folder")
    parser.add_argument("--threads", default=4, type=int)
    arguments = parser.parse_args()
    check = "SCAN SIM"
    start = time.time()

    folder = arguments.out or arguments.build / "scan_sim"
    folder.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains or arguments.build / "scan_chains.txt", check)
    if arguments.netlist:
        netlist = arguments.netlist.resolve()
        print(f"netlist {netlist}")
    else:
        database = (arguments.database or latest_database(arguments.build, check)).resolve()
        if not database.is_file():
            fail(check, f"no database {database}")
        print(f"database {database}")
        netlist = write_netlist(database, folder.resolve(), arguments.threads, check)

    # STRUCTURE
    inversions, errors = compare_chains(netlist, chains)
    for error in errors:
        print(f"ERROR {error}")

    # SHIFT
    table = folder / "chains.hex"
    lengths = [chains[chain]["length"] for chain in range(CHAINS)]
    table.write_text("".join(f"{value:08x}\n" for value in lengths + [inversions[chain] for chain in range(CHAINS)]))
    files = simulation_files(netlist, folder, check)
    lines = icarus(ROOT / "tb/scan_sim_tb.sv", "scan_sim_tb", files, folder,
                   [f"+chains={table}"], check)
    for line in lines:
        if line.startswith(("chain", "ERROR", "SCAN SIM")):
            print(line)

    passed = any(line.startswith("SCAN SIM PASS") for line in lines) and not errors
    print(f"{check} {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
