#!/usr/bin/env python3
# Scan shift simulation
import glob
import os
import re
import subprocess
import sys
import time

CHAIN_COUNT = 16
STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PORT = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ScanError(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def pin_directions(paths):
    """Return the output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", handle.read(), re.S):
                outputs[module] = {name for kind, name in PORT.findall(body) if kind == "output"}
    return outputs


def split_nets(text):
    return [net.strip() for net in text.strip("{} \n").split(",") if net.strip() and "'" not in net]


def read_netlist(path):
    """Return the text and the instances (master, name, pins, statement) and assignments of a netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = STATEMENT.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "endmodule"):
            master, name, body = match.groups()
            instances.append((master, name, dict(PIN.findall(body)), statement))
    return text, instances, assigns


def next_stops(loads, net, inversions=0, depth=0):
    """Follow buffers, inverters and assignments from a net to the scan inputs and ports that it reaches."""
    stops = []
    if re.fullmatch(r"dft_so\[\d+\]", net):
        stops.append(("port", net, inversions))
    if depth > 20:
        return stops
    for kind, name, target in loads.get(net, []):
        if kind == "flop":
            stops.append(("flop", name, inversions))
        else:
            stops.extend(next_stops(loads, target, inversions + (kind == "inverter"), depth + 1))
    return stops


def trace_chains(instances, assigns):
    """Return (flops, inverters) of each chain from dft_si[i] to dft_so[i]."""
    loads = {}
    flops = {}
    for target, source in assigns:
        loads.setdefault(source, []).append(("wire", target, target))
    for master, name, pins, _ in instances:
        pins = {pin: net.strip() for pin, net in pins.items()}
        if master.startswith("SDF"):
            flops[name] = pins
            loads.setdefault(pins.get("SI"), []).append(("flop", name, None))
        elif re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            kind = "inverter" if master.startswith("INV") else "buffer"
            loads.setdefault(pins["A"], []).append((kind, name, pins["Y"]))

    chains = []
    for index in range(CHAIN_COUNT):
        net = f"dft_si[{index}]"
        length = 0
        inverters = 0
        seen = set()
        while True:
            stops = next_stops(loads, net)
            if len(stops) != 1:
                raise ScanError(f"chain {index} reaches {len(stops)} scan inputs or ports after {length} flops (net {net})")
            kind, name, inverted = stops[0]
            inverters += inverted
            if kind == "port":
                if name != f"dft_so[{index}]":
                    raise ScanError(f"chain {index} ends on {name}")
                break
            if name in seen:
                raise ScanError(f"chain {index} loops at {name}")
            seen.add(name)
            length += 1
            net = flops[name].get("QN", "")
        if length == 0:
            raise ScanError(f"chain {index} has no flop")
        chains.append((length, inverters))
    return chains


def shift_cone(instances, assigns, outputs, chains):
    """Return the instances that can reach a scan output while shifting.

    A flop contributes the cones of SI, SE and CLK but not of D, so the functional
    logic drops out. A D pin is then left undriven and reads unknown, which makes a
    flop whose SE is not held at 1 show up as an unknown value at its chain's output."""
    drivers = {}
    for target, source in assigns:
        drivers.setdefault(target, []).append(("wire", source))
    for position, (master, name, pins, _) in enumerate(instances):
        if master not in outputs:
            raise ScanError(f"no model for {master} ({name})")
        for pin, text in pins.items():
            if pin in outputs[master]:
                for net in split_nets(text):
                    drivers.setdefault(net, []).append(("cell", position))

    kept = set()
    pending = [f"dft_so[{index}]" for index in chains]
    visited = set(pending)
    while pending:
        net = pending.pop()
        for kind, source in drivers.get(net, []):
            if kind == "wire":
                inputs = [source]
            elif source in kept:
                continue
            else:
                kept.add(source)
                master, _, pins, _ = instances[source]
                wanted = ("SI", "SE", "CLK") if master.startswith("SDF") else pins
                inputs = [net for pin in wanted if pin in pins and pin not in outputs[master] for net in split_nets(pins[pin])]
            for input_net in inputs:
                if input_net not in visited:
                    visited.add(input_net)
                    pending.append(input_net)
    return kept


def write_netlist(path, text, instances, assigns, kept):
    """Write the module with only the kept instances and the wires that they use."""
    used = {target for target, _ in assigns} | {source for _, source in assigns}
    for position in kept:
        for nets in instances[position][2].values():
            used.update(split_nets(nets))
    header = text[:text.index(";", text.index("module")) + 1]
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for kind, name in re.findall(r"^\s*(input|output|wire|inout)\s+((?:\[[^\]]*\]\s*)?\\?\S+)\s*;", text, re.M):
            if kind != "wire" or name in used:
                handle.write(f"{kind} {name} ;\n")
        handle.writelines(f"{instances[position][3].strip()};\n" for position in sorted(kept))
        handle.writelines(f"assign {target} = {source} ;\n" for target, source in assigns)
        handle.write("endmodule\n")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: scan_shift.py NETLIST WORK_DIR JOBS [SED_SCRIPT]")
    netlist, work, jobs = sys.argv[1], sys.argv[2], int(sys.argv[3])
    if not os.path.isfile(netlist):
        say(f"FAIL netlist {netlist} not found")
        sys.exit(1)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    # Apply a fault case to a copy of the netlist
    if len(sys.argv) == 5:
        edited = os.path.join(work, "edited.v")
        with open(edited, "w") as handle:
            subprocess.run(["sed", "-f", sys.argv[4], netlist], stdout=handle, check=True)
        say(f"netlist edited by {sys.argv[4]}")
        netlist = edited

    # Write cell models from the kit's Liberty. Yosys leaves out the clock gates,
    # which have their own model in tests/.
    libraries = sorted(glob.glob(os.path.join(os.environ["KIT_DIR"], "asap7sc7p5t_*_TT_*.lib")))
    if not libraries:
        say(f"FAIL no Liberty in {os.environ['KIT_DIR']}")
        sys.exit(1)
    cell_models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    subprocess.run(["yosys", "-q", "-p", f"{script}opt -full; opt_clean -purge; write_verilog -noattr {cell_models}"],
                   check=True)
    models = [cell_models, os.path.join(ROOT, "tests/clock_gate_cells.v")] + sorted(glob.glob(os.path.join(ROOT, "memory/*.v")))
    outputs = pin_directions(models)
    say(f"cell models written from {len(libraries)} Liberty files")

    try:
        # Read the netlist and trace its chains
        text, instances, assigns = read_netlist(netlist)
        say(f"{netlist}: {len(instances)} instances")
        chains = trace_chains(instances, assigns)
        for index, (length, inverters) in enumerate(chains):
            say(f"chain {index:2d} traced: {length} flops, {inverters} inverters")

        # Give physical cells empty models
        empty = sorted({master for master, _, pins, _ in instances if not pins and master not in outputs})
        with open(os.path.join(work, "empty_cells.v"), "w") as handle:
            handle.writelines(f"module {master}(); endmodule\n" for master in empty)
        outputs.update((master, set()) for master in empty)

        # Share the chains out between the jobs by length, and keep in each job's
        # netlist only the cells that take part in shifting its chains
        groups = [[] for _ in range(jobs)]
        for index in sorted(range(CHAIN_COUNT), key=lambda index: -chains[index][0]):
            min(groups, key=lambda group: sum(chains[member][0] for member in group)).append(index)
        for job, group in enumerate(groups):
            kept = shift_cone(instances, assigns, outputs, group)
            write_netlist(os.path.join(work, f"shift_netlist_{job}.v"), text, instances, assigns, kept)
            say(f"job {job}: chains {' '.join(map(str, sorted(group)))}, {len(kept)} instances")
    except ScanError as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # Build and run the testbench, one simulation a job
    sources = [os.path.join(ROOT, "tests/scan_shift_tb.sv")] + models + [os.path.join(work, "empty_cells.v")]
    runs = []
    for job, group in enumerate(groups):
        binary = os.path.join(work, f"scan_shift_{job}.vvp")
        plusargs = [f"+length{index}={chains[index][0]} +inverters{index}={chains[index][1]}" for index in group]
        command = (f"iverilog -g2012 -s scan_shift_tb -o {binary} {' '.join(sources)} {work}/shift_netlist_{job}.v"
                   f" && vvp -n {binary} {' '.join(plusargs)}")
        log = open(os.path.join(work, f"scan_shift_{job}.log"), "w")
        runs.append((subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT), log))
    say(f"{jobs} simulations started")
    passed = True
    for job, (process, log) in enumerate(runs):
        process.wait()
        log.close()
        with open(log.name) as handle:
            output = handle.read()
        print("".join(line.replace("scan-shift:", f"scan-shift: job {job}:", 1) + "\n"
                      for line in output.splitlines() if "cycle" not in line or "chain" in line), end="")
        passed = passed and process.returncode == 0 and "scan-shift: PASS" in output
    say(f"{'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
