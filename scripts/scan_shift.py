#!/usr/bin/env python3
# Scan shift through every chain of a netlist

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_LIMIT = 400
SHIFT_PERIOD_NS = 40

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")


def kit_paths():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    return [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v",
            sram / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
            sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


# Pin directions of the cell models
def read_pin_directions(files):
    models = {}
    for path in files:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                models[module] = {}
            elif words[0] == "endmodule":
                module = None
            elif module and words[0] in ("input", "output", "inout"):
                for name in words[1:]:
                    if re.fullmatch(r"[A-Za-z_]\w*", name):
                        models[module][name] = words[0]
    return models


# Flat gate-level module
class Netlist:

    def __init__(self, path, models):
        self.models = models
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.parent = {}
        self.read(path)
        self.connect()

    # Union of nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name, select=None):
        if select is not None:
            return [f"{name}[{select}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # Bits of a connection, most significant first
    def expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                result += part
                if tokens[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                               for digit in digits)
            else:
                text = format(int(digits), "b")
            width = int(width) if width else len(text)
            text = text.rjust(width, "0")[-width:]
            return [f"1'b{bit.lower()}" for bit in text], position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
            return self.bits(name, first), position + 3
        return self.bits(name), position

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        tokens = TOKEN.findall(text)
        position = tokens.index("module")
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                names = tokens[position + 1:end]
                span = None
                if names and names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if span:
                        self.ranges[name] = span
                    if word == "input":
                        self.inputs.update(self.bits(name))
                    elif word == "output":
                        self.outputs.update(self.bits(name))
                position = end + 1
            elif word == "assign":
                equal = tokens.index("=", position)
                left, _ = self.expression(tokens, position + 1)
                right, _ = self.expression(tokens, equal + 1)
                for left_bit, right_bit in zip(left, right):
                    self.join(right_bit, left_bit)
                position = end + 1
            else:
                self.instance(tokens, position)
                position = self.statement_end(tokens, position)

    @staticmethod
    def statement_end(tokens, position):
        depth = 0
        while True:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                return position + 1
            position += 1

    def instance(self, tokens, position):
        master = tokens[position]
        position += 1
        if tokens[position] == "#":
            position = self.skip_group(tokens, position + 1)
        name = tokens[position]
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits, position = self.expression(tokens, position)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        self.cells[name] = (master, pins)

    @staticmethod
    def skip_group(tokens, position):
        depth = 0
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1

    # Driver and loads of every net
    def connect(self):
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        self.pin_net = {}
        for bit in self.inputs:
            self.driver[self.find(bit)] = ("port", bit)
        for bit in self.outputs:
            self.port_loads.setdefault(self.find(bit), []).append(bit)
        for name, (master, pins) in self.cells.items():
            model = self.models.get(master, {})
            for pin, bits in pins.items():
                direction = model.get(pin, "input")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.pin_net.get((name, pin))

    def cell_kind(self, name):
        master = self.master(name)
        pins = self.models.get(master, {})
        if re.search(r"_(buf|dlygate)", master):
            return "buffer"
        if re.search(r"_inv_", master):
            return "inverter"
        if "L_HI" in pins or "L_LO" in pins:
            return "tie"
        if "GCLK" in pins and "CLK" in pins:
            return "clock_gate"
        if "SCD" in pins and "SCE" in pins:
            return "scan_flop"
        if "CLK" in pins and "Q" in pins:
            return "flop"
        return "logic"


def plain(name):
    return name.lstrip("\\")


# Pin of a cell under the bench's dut
def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def domain_of(name):
    return "VDD_FEC" if plain(name).startswith("u_fec/") else "VDD"


# Source of a net through buffers, inverters and optionally clock gates
def trace_back(netlist, net, through_gates):
    inverted = 0
    for _ in range(256):
        if net is None or net.startswith("1'b"):
            return ("constant", net), inverted
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net), inverted
        if source[0] == "port":
            return source, inverted
        cell, pin = source
        kind = netlist.cell_kind(cell)
        if kind == "tie":
            return ("constant", "1'b1" if pin == "L_HI" else "1'b0"), inverted
        if kind == "buffer":
            net = netlist.net(cell, "A")
        elif kind == "inverter":
            inverted ^= 1
            net = netlist.net(cell, "A")
        elif kind == "clock_gate" and through_gates:
            net = netlist.net(cell, "CLK")
        else:
            return source, inverted
    return ("loop", net), inverted


def is_clamp(netlist, name):
    return "u_clamp" in name and re.match(r"sg13g2_and2_", netlist.master(name)) is not None


def is_output_gate(netlist, name):
    return "u_scan_out_gate" in name and re.match(r"sg13g2_and2_", netlist.master(name)) is not None


# Scan inputs and outputs reached through buffers, inverters, clamps and the
# test_mode gates in front of the scan outputs
def reach(netlist, net):
    found = []
    stack = [(net, 0, None)]
    seen = set()
    while stack:
        net, inverted, clamp = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_loads.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted, clamp))
        for cell, pin in netlist.loads.get(net, []):
            kind = netlist.cell_kind(cell)
            if kind == "scan_flop" and pin == "SCD":
                found.append(("flop", cell, inverted, clamp))
            elif kind == "buffer":
                stack.append((netlist.net(cell, "X"), inverted, clamp))
            elif kind == "inverter":
                stack.append((netlist.net(cell, "Y"), inverted ^ 1, clamp))
            elif pin == "A" and is_clamp(netlist, cell):
                stack.append((netlist.net(cell, "X"), inverted, cell))
            elif pin == "A" and is_output_gate(netlist, cell):
                stack.append((netlist.net(cell, "X"), inverted, clamp))
    return found


def port_index(port):
    return int(port[port.index("[") + 1:-1])


# Chains from scan_in[k] to scan_out[k]
def trace_chains(netlist):
    faults = []
    chains = {}
    scan_inputs = sorted((bit for bit in netlist.inputs if bit.startswith("scan_in[")), key=port_index)
    if not scan_inputs:
        return chains, ["the netlist has no scan_in port"]
    clock_cache = {}
    for scan_in in scan_inputs:
        index = port_index(scan_in)
        net = netlist.find(scan_in)
        flops = []
        inverted = 0
        clamp = None
        while True:
            targets = reach(netlist, net)
            if len(targets) != 1:
                after = plain(flops[-1]) if flops else scan_in
                what = "nothing" if not targets else ", ".join(plain(target[1]) for target in targets)
                faults.append(f"chain {index} breaks after {after} ({len(flops)} flops): it reaches {what}")
                flops = None
                break
            kind, target, step_inverted, step_clamp = targets[0]
            inverted ^= step_inverted
            if kind == "port":
                clamp = step_clamp
                if target != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {target}")
                    flops = None
                break
            if step_clamp is not None:
                faults.append(f"chain {index} passes the clamp {plain(step_clamp)} before {plain(target)}")
            if target in flops or len(flops) > 20 * CHAIN_LIMIT:
                faults.append(f"chain {index} loops at {plain(target)}")
                flops = None
                break
            flops.append(target)
            net = netlist.net(target, "Q")
            if net is None:
                net = netlist.net(target, "Q_N")
                inverted ^= 1
        if flops is None:
            continue
        if not flops:
            faults.append(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
            continue

        # Clock, edge and domain of every flop in the chain
        clocks = set()
        domains = set()
        for flop in flops:
            clock_net = netlist.net(flop, "CLK")
            if clock_net not in clock_cache:
                clock_cache[clock_net] = trace_back(netlist, clock_net, True)
            source, clock_inverted = clock_cache[clock_net]
            if source[0] != "port":
                faults.append(f"chain {index}: the clock of {plain(flop)} comes from {plain(source[0])}")
                clocks.add(("none", 0))
            else:
                clocks.add((source[1], clock_inverted))
            domains.add(domain_of(flop))
        chains[index] = {"flops": flops, "inverted": inverted, "clamp": clamp,
                         "clocks": clocks, "domains": domains}
    return chains, faults


# Check the chain rules
def check_chains(netlist, chains, faults):
    scan_flops = [name for name in netlist.cells if netlist.cell_kind(name) == "scan_flop"]
    chained = set()
    for index, chain in sorted(chains.items()):
        chained.update(chain["flops"])
        length = len(chain["flops"])
        if length > CHAIN_LIMIT:
            faults.append(f"chain {index} holds {length} flops, more than {CHAIN_LIMIT}")
        if len(chain["domains"]) > 1:
            faults.append(f"chain {index} mixes the domains {', '.join(sorted(chain['domains']))}")
        if len(chain["clocks"]) > 1:
            names = ", ".join(f"{port}{' falling' if edge else ''}" for port, edge in sorted(chain["clocks"]))
            faults.append(f"chain {index} mixes the clocks {names}")
        fec = "VDD_FEC" in chain["domains"]
        if fec and chain["clamp"] is None:
            faults.append(f"chain {index} leaves the FEC domain without a clamp")
        if not fec and chain["clamp"] is not None:
            faults.append(f"chain {index} of the always-on domain ends through the clamp {plain(chain['clamp'])}")
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        faults.append(f"{len(unchained)} scan flops are in no chain, first {plain(unchained[0])}")

    enables = {}
    for flop in scan_flops:
        net = netlist.net(flop, "SCE")
        if net not in enables:
            enables[net] = trace_back(netlist, net, False)
        source, inverted = enables[net]
        if source != ("port", "scan_en") or inverted:
            faults.append(f"the scan enable of {plain(flop)} comes from {plain(str(source[1]))}"
                          f"{' inverted' if inverted else ''}, not from scan_en")
            break
    return scan_flops


# FEC output clamps and the sources of their enable
def clamp_cells(netlist):
    clamps = sorted(name for name in netlist.cells if is_clamp(netlist, name))
    roots = {}
    for clamp in clamps:
        source, inverted = trace_back(netlist, netlist.net(clamp, "B"), False)
        roots.setdefault((source, inverted), []).append(clamp)
    return clamps, roots


# One pin on each distinct net
def pins_on_distinct_nets(netlist, cells, pin):
    chosen = {}
    for cell in cells:
        net = netlist.net(cell, pin)
        if net is not None and not net.startswith("1'b") and net not in chosen:
            chosen[net] = reference(cell, pin)
    return list(chosen.values())


def vector_wire(name, references):
    lines = [f"wire [{len(references) - 1}:0] {name} = {{"]
    lines += [f"  {item}," for item in references[:-1]]
    lines += [f"  {references[-1]}", "};"]
    return lines


# Clamp inputs, and tasks that force them to X and free them
def force_tasks(clamps, extra_pins):
    lines = vector_wire("fec_output_pins", [reference(clamp, "A") for clamp in clamps]) + [""]
    lines += ["task automatic force_fec_outputs();"]
    lines += [f"  force {reference(clamp, 'A')} = 1'bx;" for clamp in clamps]
    lines += [f"  force {pin} = 1'bx;" for pin in extra_pins]
    lines += ["endtask", "", "task automatic release_fec_outputs();"]
    lines += [f"  release {reference(clamp, 'A')};" for clamp in clamps]
    lines += [f"  release {pin};" for pin in extra_pins]
    lines += ["endtask", ""]
    return lines


def array(name, kind, values):
    return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(str(value) for value in values)}}};"


# Run one bench on the netlist. It passes only with an exit status of 0 and
# the bench's PASS line, so a run that stops early fails.
def run_simulation(simulator, build, bench, netlist_path, plusargs, seed=1, log_name="sim.log", limit_s=1800):
    files = kit_paths() + [Path(netlist_path).resolve(), ROOT / "tests" / "netlist" / bench]
    file_list = build / "files.f"
    file_list.write_text("".join(f"{line}\n" for line in
                                 ["+define+FUNCTIONAL", f"+incdir+{build}", f"+incdir+{ROOT / 'tests' / 'netlist'}"]
                                 + [str(path) for path in files]))
    command = simulator.split() + ["-f", str(file_list), "--top", Path(bench).stem, "--seed", str(seed)]
    command += plusargs
    print(f"Simulating: {' '.join(command)}", flush=True)
    started = time.time()
    verdict = None
    with open(build / log_name, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(limit_s, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            print(f"  {line.rstrip()}", flush=True)
            if line.startswith("BENCH PASS"):
                verdict = True
            elif line.startswith("BENCH FAIL"):
                verdict = False
        status = process.wait()
        timer.cancel()
    if time.time() - started >= limit_s:
        print(f"Simulation stopped after {limit_s} s", flush=True)
    print(f"Simulation ended with status {status} after {time.time() - started:.0f} s, log {build / log_name}",
          flush=True)
    return status == 0 and verdict is True


def simulator_command(argument):
    simulator = argument or os.environ.get("SIMULATE_NETLIST")
    if not simulator:
        print("FAIL: no simulator command (set SIMULATE_NETLIST or give --simulator)")
        sys.exit(1)
    return simulator


def read_netlist(path):
    started = time.time()
    print(f"Reading {path}", flush=True)
    netlist = Netlist(path, read_pin_directions(kit_paths()))
    print(f"Read {len(netlist.cells)} cells in {time.time() - started:.1f} s", flush=True)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build" / "netsim" / "scan_shift"))
    parser.add_argument("--simulator", help="simulator command (default: $SIMULATE_NETLIST)")
    parser.add_argument("--runs", default="fec_on,fec_off", help="fec_on, fec_off or both")
    args = parser.parse_args()
    runs = args.runs.split(",")
    if not runs or any(run not in ("fec_on", "fec_off") for run in runs):
        parser.error("--runs takes fec_on, fec_off or both")
    simulator = simulator_command(args.simulator)
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Trace the chains on the netlist
    netlist = read_netlist(args.netlist)
    flops = [name for name in netlist.cells if netlist.cell_kind(name) in ("flop", "scan_flop")]
    if not any(netlist.cell_kind(name) == "scan_flop" for name in flops):
        print(f"FAIL: {args.netlist} holds no scan flop, so it has no chains to shift")
        sys.exit(1)
    chains, faults = trace_chains(netlist)
    scan_flops = check_chains(netlist, chains, faults)
    clamps, clamp_roots = clamp_cells(netlist)
    if not clamps:
        faults.append("no output clamp (u_clamp_* AND gate) in the netlist")
    if len(clamp_roots) > 1:
        faults.append(f"the clamps have {len(clamp_roots)} different enables")
    print(f"Scan flops: {len(scan_flops)} of {len(flops)} flops; clamps: {len(clamps)}")

    print(f"{'chain':>5} {'flops':>5}  {'clock':<18} {'domain':<8} {'end':<20} inverted")
    for index, chain in sorted(chains.items()):
        clock = ", ".join(f"{port} {'falling' if edge else 'rising'}" for port, edge in sorted(chain["clocks"]))
        domain = ", ".join(sorted(chain["domains"]))
        end = plain(chain["clamp"]) if chain["clamp"] else "direct"
        print(f"{index:>5} {len(chain['flops']):>5}  {clock:<18} {domain:<8} {end:<20} {chain['inverted']}")
    lengths = [len(chain["flops"]) for chain in chains.values()]
    if lengths:
        print(f"Chains: {len(chains)}, {sum(lengths)} flops, longest {max(lengths)}, shortest {min(lengths)}")
    for fault in faults[:20]:
        print(f"Fault: {fault}")
    if len(faults) > 20:
        print(f"Fault: {len(faults) - 20} more")
    if faults:
        print(f"FAIL: {len(faults)} faults in the scan chains of {args.netlist}")
        sys.exit(1)

    # Watch the FEC reset at every FEC flop and the clamp enable at every clamp
    reset_sources = {}
    for flop in flops:
        if domain_of(flop) == "VDD_FEC":
            source = trace_back(netlist, netlist.net(flop, "RESET_B"), False)
            reset_sources.setdefault(source, []).append(flop)
    reset_flops = []
    for (source, inverted), members in sorted(reset_sources.items(), key=str):
        if source[0] == "constant":
            print(f"FEC flops without reset: {len(members)}, reset pin tied to {source[1]}")
        else:
            print(f"FEC reset from {plain(source[0])} {source[1]}{' inverted' if inverted else ''}: "
                  f"{len(members)} flops")
            reset_flops += members
    if not reset_flops:
        print("FAIL: no FEC flop has a reset")
        sys.exit(1)
    for source, inverted in clamp_roots:
        print(f"Clamp enable from {plain(str(source[0]))} {source[1]}{' inverted' if inverted else ''}: "
              f"{len(clamp_roots[(source, inverted)])} clamps")
    reset_pins = pins_on_distinct_nets(netlist, reset_flops, "RESET_B")
    pass_pins = pins_on_distinct_nets(netlist, clamps, "B")
    print(f"Watching {len(reset_pins)} FEC reset nets and {len(pass_pins)} clamp enable nets")

    # Write the chain table for the bench
    order = sorted(chains)
    count = len(order)
    if order != list(range(count)):
        print(f"FAIL: the scan ports are not numbered 0 to {count - 1}")
        sys.exit(1)
    longest = max(lengths)
    lines = [f"localparam int CHAINS = {count};",
             f"localparam int PATTERN_BITS = {longest + 64};",
             array("CHAIN_LENGTH", "int", [len(chains[index]["flops"]) for index in order]),
             array("CHAIN_FEC", "bit", [int("VDD_FEC" in chains[index]["domains"]) for index in order]),
             array("CHAIN_FALLING", "bit", [next(iter(chains[index]["clocks"]))[1] for index in order]),
             array("CHAIN_INVERTED", "bit", [chains[index]["inverted"] for index in order]),
             ""]
    lines += vector_wire("fec_reset_pins", reset_pins) + [""]
    lines += vector_wire("clamp_pass_pins", pass_pins) + [""]
    lines += force_tasks(clamps, [])
    (build / "scan_chains.svh").write_text("\n".join(lines) + "\n")

    # Shift with the FEC domain on, then the always-on chains with it off
    results = {}
    for run in runs:
        print(f"Run {run}: shift {longest + 64} pattern bits at {SHIFT_PERIOD_NS} ns", flush=True)
        results[run] = run_simulation(simulator, build, "scan_shift_tb.sv", args.netlist,
                                      [f"+domain={'on' if run == 'fec_on' else 'off'}"], log_name=f"{run}.log")
        print(f"Run {run}: {'passed' if results[run] else 'failed'}", flush=True)

    elapsed = time.time() - started
    if all(results.values()):
        print(f"PASS: {count} chains shift in {', '.join(results)} ({elapsed:.0f} s)")
        sys.exit(0)
    failed = [run for run, passed in results.items() if not passed]
    print(f"FAIL: scan shift failed in {', '.join(failed)} ({elapsed:.0f} s)")
    sys.exit(1)


if __name__ == "__main__":
    main()
