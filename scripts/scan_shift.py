#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TESTBENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "rtl", "models", name) for name in ("fakeram_256x64.sv", "fakeregfile_64x64.sv")]
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVORS = ["R", "L", "SL"]
CLOCK_TO_Q_NS = 0.02
CHAINS = 16

failures = []


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def write_cell_models(out_dir):
    # Make run-time copies of the RVT models under every flavour name
    # Specify blocks go, and so do the delayed_* nets that only $setuphold
    # drives, which Icarus leaves floating. Sequential outputs get a small
    # clock-to-output delay, so that zero-delay clock buffers cannot race the data.
    source_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    text = ""
    for name in CELL_MODELS:
        path = os.path.join(source_dir, name)
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no cell model {path}")
        body = open(path).read()
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
        body = re.sub(r"(reg notifier;\s*)wire ((?:delayed_\w+,\s*)*delayed_\w+);",
                      lambda match: match.group(1) + " ".join(f"wire {name} = {name[len('delayed_'):]};"
                                                              for name in re.split(r",\s*", match.group(2))), body)
        if "SEQ" in name:
            body = re.sub(r"\bbuf \((QN?),", rf"buf #({CLOCK_TO_Q_NS}) (\1,", body)
        text += body + "\n"
    modules = set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, flags=re.M))
    path = os.path.join(out_dir, "asap7_cells.v")
    with open(path, "w") as stream:
        for flavor in FLAVORS:
            stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    return path, {f"{base}_ASAP7_75t_{flavor}" for base in modules for flavor in FLAVORS}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.statements = []
        self.insts = {}
        self.sinks = {}
        self.aliases = {}
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        top = re.search(r"^module\s+norma_wcb\b(.*?)^endmodule", text, flags=re.S | re.M)
        if top is None:
            raise RuntimeError(f"no module norma_wcb in {path}")
        if len(re.findall(r"^module\s", text, flags=re.M)) != 1:
            raise RuntimeError(f"{path} is not a flat netlist")
        self.head = text[:top.start(1)]
        self.tail = text[top.end(1):]
        for statement in top.group(1).split(";"):
            self.statements.append(statement)
            self.parse(len(self.statements) - 1, statement)

    @staticmethod
    def net_name(expression):
        return expression.strip().lstrip("\\").strip()

    def parse(self, index, statement):
        body = statement.strip()
        if not body:
            return
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)$", body)
        if match:
            width = match.group(2)
            name = self.net_name(match.group(3))
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = match.group(1)
            else:
                self.ports[name] = match.group(1)
            return
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, flags=re.S)
        if match:
            self.aliases.setdefault(self.net_name(match.group(2)), []).append(self.net_name(match.group(1)))
            return
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", body, flags=re.S)
        if not match or match.group(1) in ("wire", "reg", "module"):
            return
        cell, name = match.group(1), self.net_name(match.group(2))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(3)):
            if expression.strip():
                pins[pin] = self.net_name(expression)
        self.insts[name] = (cell, pins, index)
        self.cells[cell] = self.cells.get(cell, 0) + 1
        for pin, net in pins.items():
            self.sinks.setdefault(net, []).append((name, pin))

    def write(self, path):
        with open(path, "w") as stream:
            stream.write(self.head + ";".join(self.statements) + self.tail)

    def replace(self, name, old, new):
        cell, pins, index = self.insts[name]
        statement = self.statements[index]
        if old not in statement:
            raise RuntimeError(f"cannot edit {name}")
        self.statements[index] = statement.replace(old, new, 1)


BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^INV")


def buffered_nets(netlist, start):
    # Collect a net and its buffered copies
    found = {start}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        following = list(netlist.aliases.get(net, []))
        for inst, pin in netlist.sinks.get(net, []):
            cell, pins, _ = netlist.insts[inst]
            if BUFFER.match(cell) and pin == "A" and "Y" in pins:
                following.append(pins["Y"])
        for item in following:
            if item not in found:
                found.add(item)
                frontier.append(item)
    return found


def trace_chain(netlist, chain, unlock, enable):
    # Follow the chain from scan_in through buffers to the next scan element
    net = f"scan_in[{chain}]"
    elements = []
    inversions = 0
    visited = set()
    end_port = f"scan_out[{chain}]"
    while True:
        found = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, flips = frontier.pop()
            if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
                found.append(("port", current, None, flips))
            following = [(alias, flips) for alias in netlist.aliases.get(current, [])]
            for inst, pin in netlist.sinks.get(current, []):
                cell, pins, _ = netlist.insts[inst]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, pins.get("QN"), flips + 1))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("lockup", inst, pins.get("Q"), flips))
                elif cell.startswith("AND2") and pin in ("A", "B") and pins.get("B" if pin == "A" else "A") in unlock:
                    found.append(("gate", inst, pins.get("Y"), flips))
                elif cell.startswith("AND2") and pin in ("A", "B") and pins.get("B" if pin == "A" else "A") in enable:
                    found.append(("output_gate", inst, pins.get("Y"), flips))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    following.append((pins["Y"], flips))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    following.append((pins["Y"], flips + 1))
            for item, item_flips in following:
                if item not in seen:
                    seen.add(item)
                    frontier.append((item, item_flips))
        if len(found) != 1:
            names = ", ".join(item[1] for item in found) or "nothing"
            return elements, inversions, f"after {len(elements)} elements the chain net {net} leads to {names}"
        kind, name, output, flips = found[0]
        inversions += flips
        if kind == "port":
            if name != end_port:
                return elements, inversions, f"ends on {name}"
            if not elements or elements[-1][0] != "output_gate":
                return elements, inversions, f"reaches {name} without an AND gate on scan_enable"
            return elements, inversions, None
        if elements and elements[-1][0] == "output_gate":
            return elements, inversions, f"continues past the scan_enable gate {elements[-1][1]}"
        if name in visited:
            return elements, inversions, f"loops at {name}"
        visited.add(name)
        elements.append((kind, name))
        if output is None:
            return elements, inversions, f"{name} drives no net"
        net = output


def check_structure(netlist, description):
    unlock = buffered_nets(netlist, "scan_unlock")
    if len(unlock) == 1 and not netlist.sinks.get("scan_unlock"):
        fail("no scan_unlock net in the netlist")
    enable = buffered_nets(netlist, "scan_enable")
    chains = description["chains"]
    if len(chains) != CHAINS:
        fail(f"{len(chains)} chains in the chain file, expected {CHAINS}")
    for entry in chains:
        chain = entry["index"]
        expected = [(element["kind"], element["name"]) for element in entry["elements"]]
        traced, inversions, problem = trace_chain(netlist, chain, unlock, enable)
        flops = sum(1 for kind, _ in traced if kind == "flop")
        if problem:
            fail(f"chain {chain}: {problem}")
        elif traced != expected:
            index = next((i for i, (a, b) in enumerate(zip(traced, expected)) if a != b), min(len(traced), len(expected)))
            got = traced[index] if index < len(traced) else ("end", "")
            want = expected[index] if index < len(expected) else ("end", "")
            fail(f"chain {chain}: element {index} is {got[0]} {got[1]}, the chain file has {want[0]} {want[1]}")
        elif flops != entry["length"] or (inversions % 2 == 1) != entry["inverted"]:
            fail(f"chain {chain}: {flops} flip-flops and {inversions} inversions, the chain file has "
                 f"{entry['length']} and {'odd' if entry['inverted'] else 'even'}")
        else:
            lockups = sum(1 for kind, _ in traced if kind == "lockup")
            gates = sum(1 for kind, _ in traced if kind == "gate")
            say(f"chain {chain:2d} traced: {flops} flip-flops, {lockups} lockup, {gates} gate, "
                f"{'inverting' if inversions % 2 else 'non-inverting'}, scan_enable gate {traced[-1][1]}")


def escaped(name):
    return f"dut.\\{name} "


MACRO_OUTPUTS = {"fakeram_256x64": ("rd_out", 256), "fakeregfile_64x64": ("rdata_out", 64)}


def write_chain_info(description, netlist, out_dir):
    chains = description["chains"]
    lengths = [entry["length"] for entry in chains]
    key_flops = [element["name"] for entry in chains for element in entry["elements"]
                 if element["kind"] == "flop" and element["key_derived"]]
    with open(os.path.join(out_dir, "scan_chain_sizes.svh"), "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py from the chain file\n")
        stream.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        stream.write(f"localparam int MIN_LENGTH = {min(lengths)};\n")
        stream.write(f"localparam int KEY_FLOPS = {max(1, len(key_flops))};\n")
    with open(os.path.join(out_dir, "scan_chain_info.svh"), "w") as stream:
        stream.write("// Generated by scripts/scan_shift.py from the chain file\n")
        stream.write("wire [KEY_FLOPS-1:0] key_state;\n")
        if not key_flops:
            stream.write("assign key_state = '0;\n")
        for index, name in enumerate(key_flops):
            stream.write(f"assign key_state[{index}] = {escaped(name)}.QN;\n")
        for entry in chains:
            chain = entry["index"]
            flops = [element["name"] for element in entry["elements"] if element["kind"] == "flop"]
            stream.write(f"wire [MAX_LENGTH-1:0] chain_state_{chain};\n")
            for position, name in enumerate(flops):
                stream.write(f"assign chain_state_{chain}[{position}] = {escaped(name)}.QN;\n")
            if len(flops) < max(lengths):
                stream.write(f"assign chain_state_{chain}[MAX_LENGTH-1:{len(flops)}] = '0;\n")
        stream.write("task automatic load_chain_info();\n")
        for entry in chains:
            stream.write(f"  length[{entry['index']}] = {entry['length']};\n")
            stream.write(f"  inverted[{entry['index']}] = {1 if entry['inverted'] else 0};\n")
        stream.write("endtask\n")
        # Clear the memories, so that an unwritten word cannot reach a
        # register through the gates' pessimistic handling of X
        stream.write("task automatic clear_macros();\n")
        for name, (cell, _, _) in sorted(netlist.insts.items()):
            if cell in MACRO_OUTPUTS:
                output, words = MACRO_OUTPUTS[cell]
                stream.write(f"  for (int word = 0; word < {words}; word++) {escaped(name)}.mem[word] = '0;\n")
                stream.write(f"  {escaped(name)}.{output} = '0;\n")
        stream.write("endtask\n")
        stream.write("task automatic read_chain_state();\n")
        for entry in chains:
            stream.write(f"  state[{entry['index']}] = chain_state_{entry['index']};\n")
        stream.write("endtask\n")


def pin_span(netlist, name, pin):
    statement = netlist.statements[netlist.insts[name][2]]
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", statement)
    if match is None:
        raise RuntimeError(f"no pin {pin} on {name}")
    return statement, match


def break_chain(netlist, description, chain):
    # Skip the middle flip-flop: its successor takes the predecessor's output
    flops = [element["name"] for element in description["chains"][chain]["elements"] if element["kind"] == "flop"]
    middle, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    _, source = pin_span(netlist, middle, "SI")
    statement, target = pin_span(netlist, following, "SI")
    netlist.statements[netlist.insts[following][2]] = statement[:target.start(1)] + source.group(1) + statement[target.end(1):]
    say(f"bad input: chain {chain} skips {middle}")


def remove_gate(netlist, description, chain):
    # Replace the segment gate by a buffer, so the key-derived segment is open
    gates = [element["name"] for element in description["chains"][chain]["elements"] if element["kind"] == "gate"]
    if not gates:
        raise RuntimeError(f"chain {chain} has no segment gate")
    name = gates[0]
    cell, pins, index = netlist.insts[name]
    statement = netlist.statements[index]
    statement = re.sub(r"^\s*" + re.escape(cell), lambda _: "\n BUFx2_ASAP7_75t_L", statement, count=1)
    statement = re.sub(r",?\s*\.B\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", "", statement, count=1)
    netlist.statements[index] = statement
    say(f"bad input: segment gate {name} of chain {chain} replaced by a buffer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist written from the database")
    parser.add_argument("--chains", required=True, help="scan_chains.json written by flow/scan_stitch.tcl")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--break-chain", type=int, help="bad input: skip one flip-flop of this chain")
    parser.add_argument("--remove-gate", type=int, help="bad input: replace this chain's segment gate by a buffer")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    args = parser.parse_args()

    start = time.time()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise FileNotFoundError(f"no {tool} on PATH")
        os.makedirs(args.out, exist_ok=True)
        description = json.load(open(args.chains))

        # Read the netlist and apply a bad-input edit to a copy
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        say(f"{len(netlist.insts)} instances, {sum(count for cell, count in netlist.cells.items() if cell.startswith('SDFH'))} scan flip-flops")
        if args.break_chain is not None:
            break_chain(netlist, description, args.break_chain)
        if args.remove_gate is not None:
            remove_gate(netlist, description, args.remove_gate)
        if args.break_chain is not None or args.remove_gate is not None:
            netlist_path = os.path.join(args.out, "netlist_bad.v")
            netlist.write(netlist_path)
            netlist = Netlist(netlist_path)
        else:
            netlist_path = os.path.abspath(args.netlist)

        # Trace every chain in the netlist and compare with the chain file
        check_structure(netlist, description)

        # Build the simulation
        cell_path, modelled = write_cell_models(args.out)
        missing = sorted(cell for cell in netlist.cells if cell not in modelled
                         and not cell.startswith(("fakeram_256x64", "fakeregfile_64x64")))
        stub_path = os.path.join(args.out, "physical_cells.v")
        with open(stub_path, "w") as stream:
            for cell in missing:
                if not re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
                    raise RuntimeError(f"no simulation model for {cell}")
                stream.write(f"module {cell}; endmodule\n")
        write_chain_info(description, netlist, args.out)
        command = ["iverilog", "-g2012", "-o", os.path.join(args.out, "scan_shift.vvp"), "-s", "scan_shift_tb",
                   "-I", args.out, cell_path, stub_path] + MACRO_MODELS + [netlist_path, TESTBENCH]
        say("compiling with Icarus")
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        with open(os.path.join(args.out, "compile.log"), "w") as stream:
            stream.write(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            raise RuntimeError("iverilog failed: " + (compiled.stderr.strip().splitlines() or ["no message"])[-1])
        say(f"compiled in {time.time() - start:.0f} s, simulating")

        # Run the testbench and pass its progress on
        verdict = None
        with open(os.path.join(args.out, "simulation.log"), "w") as log:
            process = subprocess.Popen(["vvp", "-n", os.path.join(args.out, "scan_shift.vvp")], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            deadline = time.time() + args.timeout
            flop_names = [[element["name"] for element in entry["elements"] if element["kind"] == "flop"]
                          for entry in description["chains"]]
            for line in process.stdout:
                match = re.search(r"chain (\d+): flip-flop (\d+)", line)
                if match and int(match.group(1)) < len(flop_names) and int(match.group(2)) < len(flop_names[int(match.group(1))]):
                    line = line.rstrip() + f" ({flop_names[int(match.group(1))][int(match.group(2))]})\n"
                log.write(line)
                if line.startswith("scan_shift:"):
                    print(line.rstrip(), flush=True)
                    if line.startswith("scan_shift: FAIL"):
                        failures.append(line.strip())
                    if line.strip() == "scan_shift: PASS":
                        verdict = "PASS"
                if time.time() > deadline:
                    process.kill()
                    fail(f"simulation passed the time limit of {args.timeout} s")
                    break
            process.wait()
        if process.returncode != 0:
            fail(f"vvp exited with {process.returncode}")
        if verdict is None and not failures:
            fail("the simulation ended without a verdict")
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

    say(f"{time.time() - start:.0f} s in all")
    if failures:
        say(f"FAIL ({len(failures)} failures)")
        sys.exit(1)
    say("PASS")


main()
