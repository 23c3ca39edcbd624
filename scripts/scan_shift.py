#!/usr/bin/env python3
# Lovell-PCC scan shift test set-up

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

CELL_SUFFIXES = ("R", "L", "SL")
CELL_SOURCES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
)
MACRO_MODELS = sorted(str(path) for path in Path("rtl/macros").glob("*.sv"))
TESTBENCH = "tb/scan/pcc_scan_tb.sv"
CLOCK_TO_Q_NS = "0.05"


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)( leaves \d+)?$", line)
        if header:
            chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["length"] != len(chain["flops"]):
            sys.exit(f"{path}: chain {chain['index']} is out of order or its length is wrong")
    return chains


def read_netlist(text):
    """Return the instances (name -> master, pins) and the driver of every net."""
    instances = {}
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
    for body in text.split(";"):
        found = statement.match(body)
        if not found or found[1] in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = found[1], found[2].lstrip("\\")
        pins = dict(connection.findall(found[3]))
        instances[name] = (master, pins)
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return instances, drivers


def trace_clock(net, instances, drivers, cache):
    """Follow a clock net back to its port, counting inversions on the way."""
    if net in cache:
        return cache[net]
    result = (net, 0)
    if net in drivers:
        master, pins = instances[drivers[net]]
        if master.startswith("ICG"):
            result = trace_clock(pins["CLK"], instances, drivers, cache)
        elif master.startswith(("BUF", "HB")):
            result = trace_clock(pins["A"], instances, drivers, cache)
        elif master.startswith(("INV", "CKINV")):
            port, inversions = trace_clock(pins["A"], instances, drivers, cache)
            result = (port, inversions + 1)
        else:
            result = (f"{master} {drivers[net]}", 0)
    cache[net] = result
    return result


def trace_chain(index, instances, drivers, clock_cache):
    """Walk from scan_out back to scan_in through the SI pins, counting inverters in each segment."""
    net = f"scan_out[{index}]"
    flops = []
    segments = [0]
    clocks = set()
    source = None
    while net in drivers and len(flops) <= len(instances):
        name = drivers[net]
        master, pins = instances[name]
        if master.startswith("SDFH"):
            flops.append(name)
            segments.append(0)
            port, inversions = trace_clock(pins["CLK"], instances, drivers, clock_cache)
            clocks.add(port if inversions % 2 == 0 else f"~{port}")
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            segments[-1] += 1
            net = pins["A"]
        else:
            source = f"{master} {name}"
            break
    return {"flops": flops[::-1], "segments": segments[::-1], "clocks": clocks, "source": source or net}


def check_structure(chains, instances, drivers):
    """Compare the netlist's chains with the chain list; return the number of faults."""
    clock_cache = {}
    faults = 0
    scan_flops = {name for name, (master, pins) in instances.items() if master.startswith("SDFH")}
    traced_flops = []
    print("Tracing the chains in the netlist")
    for chain in chains:
        index = chain["index"]
        traced = trace_chain(index, instances, drivers, clock_cache)
        traced_flops += traced["flops"]
        remarks = []
        if traced["source"] != f"scan_in[{index}]":
            remarks.append(f"starts at {traced['source']}")
        if traced["flops"] != chain["flops"]:
            remarks.append("order differs from the chain list")
        if traced["clocks"] != {chain["clock"]}:
            remarks.append("clocked by " + ", ".join(sorted(traced["clocks"])))
        odd = [position for position, count in enumerate(traced["segments"]) if count % 2]
        if odd:
            remarks.append(f"odd inverter count before flops {odd}")
        faults += bool(remarks)
        notes = remarks or ["as listed"]
        inverters = sum(traced["segments"])
        if inverters and not odd:
            notes.append(f"{inverters} inverters in pairs")
        print(f"  chain {index:2d} {chain['clock']:7s} {len(traced['flops']):5d} flops  " + "; ".join(notes))
    # Spare flops stay off the chains until an ECO uses one
    off_chain = scan_flops - set(traced_flops)
    spares = {name for name in off_chain if name.startswith("spare_")}
    if spares:
        print(f"  {len(spares)} spare flops (spare_*) are on no chain, as placed")
    for name in sorted(off_chain - spares):
        print(f"  scan flop {name} is on no chain")
        faults += 1
    for name in sorted(name for name, count in Counter(traced_flops).items() if count > 1):
        print(f"  scan flop {name} is on more than one chain")
        faults += 1
    print(f"Traced {len(set(traced_flops))} of {len(scan_flops) - len(spares)} scan flops, {faults} structural faults",
          flush=True)
    return faults


def write_cells(platform, cells_dir):
    """Copy the kit's cell models for every threshold flavour, with a clock-to-Q delay on the flops."""
    cells_dir.mkdir(parents=True, exist_ok=True)
    outputs = []
    for suffix in CELL_SUFFIXES:
        output = cells_dir / f"asap7_cells_{suffix}.v"
        outputs.append(output)
        parts = []
        for source in CELL_SOURCES:
            text = (Path(platform) / "verilog/stdcell" / source).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            # Delay the flop outputs by 50 ps. Without the specify paths the clock tree has no delay, so
            # the result would otherwise rest on the order in which the simulator settles the tree.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_Q_NS}) (\1, \2);", text)
            parts.append(text)
        output.write_text("\n".join(parts))
    return outputs


def break_chain(text, chain):
    """Swap the scan inputs of two neighbouring flops in the middle of the chain."""
    position = chain["length"] // 2
    first, second = chain["flops"][position - 1], chain["flops"][position]
    inputs = {}
    spans = {}
    for name in (first, second):
        instance = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\);", text, re.S | re.M)
        if not instance:
            sys.exit(f"no instance {name} in the netlist")
        scan_input = re.search(r"\.SI\(([^()]*)\)", instance[0])
        inputs[name] = scan_input[1]
        spans[name] = (instance.start() + scan_input.start(1), instance.start() + scan_input.end(1))
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -spans[pair[0]][0]):
        start, end = spans[name]
        text = text[:start] + inputs[other] + text[end:]
    return text, f"chain {chain['index']}: SI of {first} and {second} swapped (positions {position} and {position + 1})"


def prepare(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    print(f"Read {len(chains)} chains from {arguments.chains}: "
          + ", ".join(f"{chain['index']}:{chain['clock']}:{chain['length']}" for chain in chains))

    # Plant the fault in a copy of the netlist
    netlist = Path(arguments.netlist)
    text = netlist.read_text()
    if arguments.break_chain is not None:
        text, description = break_chain(text, chains[arguments.break_chain])
        netlist = work / "9_final.v"
        netlist.write_text(text)
        (work / "fault.txt").write_text(description + "\n")
        print(f"Wrote {netlist} with a broken chain, {description}")

    # Check the netlist's chains against the chain list
    instances, drivers = read_netlist(text)
    print(f"Read {netlist}: {len(instances)} instances")
    faults = check_structure(chains, instances, drivers)
    if faults and arguments.strict:
        sys.exit("The netlist's chains differ from the chain list")

    # Write the chain table for the testbench
    for chain in chains:
        if chain["clock"] not in ("clk", "reg_clk"):
            sys.exit(f"chain {chain['index']} is on {chain['clock']}, which the testbench does not drive")
    longest = max(chain["length"] for chain in chains)
    table = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int PATTERN_LENGTH = {longest + arguments.margin};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit CHAIN_ON_REG_CLK [CHAINS] = '{"
        + ", ".join("1" if chain["clock"] == "reg_clk" else "0" for chain in chains) + "};",
    ]
    (work / "scan_chains.svh").write_text("\n".join(table) + "\n")

    # List the sources
    cells = write_cells(arguments.platform, Path(arguments.cells))
    sources = [f"+incdir+{work}", *map(str, cells), *MACRO_MODELS, str(netlist), TESTBENCH]
    (work / "sources.f").write_text("\n".join(sources) + "\n")
    print(f"Wrote {work / 'sources.f'}: {longest + arguments.margin} shift cycles, longest chain {longest}")


def expect_failure(arguments):
    """Pass only if the simulation failed on the broken chain and on no other."""
    log = Path(arguments.log).read_text() if Path(arguments.log).exists() else ""
    results = dict(re.findall(r"^chain\s+(\d+)\s.*\b(PASS|FAIL)\b", log, re.M))
    failed = sorted(int(chain) for chain, verdict in results.items() if verdict == "FAIL")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", log, re.M)
    if arguments.status == 0:
        sys.exit(f"Fault not detected: the simulation passed with chain {arguments.chain} broken")
    if not summary or not results:
        sys.exit(f"Simulation ended with status {arguments.status} before reporting the chains")
    if failed != [arguments.chain]:
        sys.exit(f"Simulation failed on chains {failed}, not only on the broken chain {arguments.chain}")
    print(f"Fault detected: chain {arguments.chain} failed, {summary[1]} chains passed, "
          f"simulation status {arguments.status}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--cells", required=True)
    setup.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    setup.add_argument("--margin", type=int, default=64)
    setup.add_argument("--break-chain", type=int)
    setup.add_argument("--strict", action="store_true")
    verdict = commands.add_parser("expect-failure")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        expect_failure(arguments)


if __name__ == "__main__":
    main()
