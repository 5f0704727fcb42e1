#!/usr/bin/env python3
# Scan shift check of the stitched netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(SL|L|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(SL|L|R)$")
FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
CHECKS = os.path.dirname(os.path.abspath(__file__))


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def trace_chains(netlist, chains):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("SI", "A"):
            for net in pins.get(pin, []):
                loads[net].append((name, cell, pin))
    aliases = defaultdict(list)
    for left, right in netlist.assigns:
        aliases[right].append(left)
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}

    # Follow one net through buffers, inverters and assigns to the SI pins and ports it reaches
    def reach(net):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, parity, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net, parity, inverters))
            for alias in aliases.get(net, []):
                pending.append((alias, parity, inverters))
            for name, cell, pin in loads.get(net, []):
                if pin == "SI" and name in scan_flops:
                    found.append(("flop", name, parity, inverters))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    flip = 1 if INVERTER.match(cell) else 0
                    for out in netlist.instances[name][1].get("Y", []):
                        pending.append((out, parity ^ flip, inverters + flip))
        return found

    # Give each chain's flops, polarity and inverters, or None and the fault where it breaks
    result = []
    faults = []
    chained = {}
    for index in range(chains):
        net = f"scan_in[{index}]"
        flops = []
        parity = 0
        inverters = 0
        fault = None
        while fault is None:
            found = reach(net)
            ports = [entry for entry in found if entry[0] == "port"]
            steps = [entry for entry in found if entry[0] == "flop"]
            if ports and not steps:
                if [entry[1] for entry in ports] != [f"scan_out[{index}]"]:
                    fault = f"chain {index} ends at {', '.join(entry[1] for entry in ports)} after {len(flops)} flops"
                    break
                parity ^= ports[0][2]
                inverters += ports[0][3]
                break
            if len(steps) != 1 or ports:
                fault = (f"chain {index} breaks after {len(flops)} flops: the net reaches "
                         f"{len(steps)} SI pins and {len(ports)} scan outputs")
                break
            _, flop, step_parity, step_inverters = steps[0]
            if flop in chained:
                fault = f"chain {index} meets {flop} again after {len(flops)} flops (seen on chain {chained[flop]})"
                break
            chained[flop] = index
            flops.append(flop)
            parity ^= step_parity ^ 1
            inverters += step_inverters
            outputs = netlist.instances[flop][1].get("QN", [])
            if len(outputs) != 1:
                fault = f"chain {index} stops at {flop}, whose QN is unconnected"
                break
            net = outputs[0]
        if fault:
            faults.append(fault)
            result.append(None)
        else:
            result.append((flops, parity, inverters))
    missing = scan_flops - set(chained)
    if missing:
        faults.append(f"{len(missing)} of {len(scan_flops)} scan flops lie on no chain, such as {sorted(missing)[0]}")
    return result, faults


def stitch_lengths(path, chains):
    # Read the chain lengths that the stitch step reported
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^scan_stitch: chain (\d+), (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        fail(f"{path} reports chains {sorted(lengths)}, not 0 to {chains - 1}")
    return [lengths[index] for index in range(chains)]


def make_models(kit, out):
    # Copy the kit's RVT models once for each flavour, with the primitives in the RVT copy only
    os.makedirs(out, exist_ok=True)
    files = []
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing")
        with open(path) as handle:
            text = handle.read()

        # Delay the flop outputs by 10 ps. Verilator evaluates the kit's
        # sequential primitives at once, so without it a bit runs down a whole chain on one edge.
        text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
        if "SEQ" in name and not delayed:
            fail(f"no flop output found to delay in {path}")
        for flavour in FLAVOURS:
            copy = text
            if flavour != "R":
                copy = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", copy, flags=re.S)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", copy)
            target = os.path.join(out, name.replace("_RVT_", f"_{flavour}VT_").replace(".v", f"_{flavour}.v"))
            with open(target, "w") as handle:
                handle.write(copy)
            files.append(target)
    return files


def run_logged(command, log_path, step):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        subprocess.run(["tail", "-20", log_path])
        fail(f"the {step} stopped with exit code {status}")


def split_classes(build):
    # Compile each generated file on its own. Verilator may group them into as
    # many units as build jobs, and a unit of 40 MB takes gcc far longer than its parts.
    path = os.path.join(build, "Vscan_shift_tb_classes.mk")
    with open(path) as handle:
        text = handle.read()

    def expand(match):
        with open(os.path.join(build, match.group(1) + ".cpp")) as handle:
            names = re.findall(r'#include "(\S+)\.cpp"', handle.read())
        return "".join(f"  {name} \\\n" for name in names)

    text = re.sub(r"^  (Vscan_shift_tb_vm_classes_\w+) \\\n", expand, text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--stitch-log")
    parser.add_argument("--core-chains", type=int, default=16)
    parser.add_argument("--ring-chains", type=int, default=1)
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--simulate-anyway", action="store_true",
                        help="simulate after a tracing fault, to see the shift fail too")
    args = parser.parse_args()
    chains = args.core_chains + args.ring_chains
    start = time.time()

    # Trace the chains in the netlist
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    say(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, "cdef_search")
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    traced, faults = trace_chains(netlist, chains)
    for index, chain in enumerate(traced):
        if chain:
            flops, parity, inverters = chain
            say(f"chain {index} traced: {len(flops)} flops, {inverters} inverters, "
                f"scan_out {'inverted' if parity else 'true'}")
    for fault in faults:
        say(f"FAIL {fault}")
    lengths = [len(chain[0]) if chain else None for chain in traced]

    # Compare with the lengths that the stitch step reported
    if args.stitch_log:
        if not os.path.isfile(args.stitch_log):
            fail(f"stitch log {args.stitch_log} is missing")
        reported = stitch_lengths(args.stitch_log, chains)
        for index in range(chains):
            if lengths[index] is not None and reported[index] != lengths[index]:
                faults.append(f"chain {index} traced with {lengths[index]} flops, stitched with {reported[index]}")
                say(f"FAIL {faults[-1]}")
        if not faults:
            say(f"all {chains} chain lengths agree with {args.stitch_log}")
        lengths = reported
    if faults and not args.simulate_anyway:
        fail(f"{len(faults)} faults in the chains")
    if None in lengths:
        fail("a broken chain has no length to simulate against without a stitch log")

    # Write the expected length and polarity of each chain for the testbench, either polarity where unknown
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.hex"), "w") as handle:
        for index, chain in enumerate(traced):
            polarity = chain[1] if chain and len(chain[0]) == lengths[index] else 2
            handle.write(f"{lengths[index]:05x}{polarity:x}\n")

    # Build the simulation
    models = make_models(args.kit, os.path.join(args.out, "models"))
    sources = [os.path.join(CHECKS, "scan_shift_tb.sv"), os.path.abspath(args.netlist)] + models + \
        [os.path.abspath(path) for path in args.macros]
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = [args.verilator, "--cc", "--exe", "--main", "--timing", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               f"-GCORE_CHAINS={args.core_chains}", f"-GCHAINS={chains}", f"-GCOMPARED={args.compared}",
               "--Mdir", build, "-o", "scan_shift_tb"] + sources
    say(f"translating the netlist in {build}")
    run_logged(command, os.path.join(args.out, "verilate.log"), "translation")
    split_classes(build)
    say(f"compiling, {time.time() - start:.0f} s so far")
    run_logged(["make", "-C", build, "-f", "Vscan_shift_tb.mk", "-j", str(args.jobs),
                "OPT_FAST=-O0", "OPT_SLOW=-O0"], os.path.join(args.out, "compile.log"), "compilation")
    say(f"built in {time.time() - start:.0f} s")

    # Shift and compare, passing on the testbench's progress as it comes
    passed = 0
    finished = False
    with open(os.path.join(args.out, "sim.log"), "w") as log, \
            subprocess.Popen([os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2",
                              f"+chains={os.path.join(args.out, 'chains.hex')}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip().replace("scan_shift_tb:", "scan_shift:"), flush=True)
            if re.match(r"^scan_shift_tb: chain \d+ ok\b", line):
                passed += 1
            if line.strip() == "scan_shift_tb: PASS":
                finished = True
    if run.returncode:
        fail(f"the simulation ended with exit code {run.returncode}")
    if passed != chains or not finished:
        fail(f"{passed} of {chains} chains shifted correctly")
    if faults:
        fail(f"the chains shift, but {len(faults)} tracing faults stand")
    say(f"PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
