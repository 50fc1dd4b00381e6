"""Shift a pattern through every scan chain of a placed or routed netlist."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
KIT_MODEL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                   "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
SHIFT_PERIOD_NS = 10
CYCLES_BEYOND_LONGEST = 200


# NETLIST READER
# Enough of Verilog for a flat netlist written by the router: port and wire
# declarations, assigns between nets, and cell instances with named pins.

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb); msb is None for a scalar
        self.wires = {}        # bus name -> (msb, lsb)
        self.instances = []    # (cell, instance, {pin: [bit, ...] msb first})
        self.assigns = []      # (left bits, right bits)

    def width_of(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            return self.ports[name][1], self.ports[name][2]
        return self.wires.get(name)


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(database_name):
    """The netlist's name of an instance that the database escapes (a\\[3\\] is a[3])."""
    return database_name.replace("\\", "")


def statements(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def expand(tokens, module):
    """Bits of an expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            bits += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 2:close]
            if ":" in select:
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(f"{token}[{select[0]}]")
            index = close + 1
            continue
        width = module.width_of(token)
        if width is None:
            bits.append(token)
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        index += 1
    return bits


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(instance_name(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = [token for token in statement[1:] if token not in ("wire", "reg", "logic", "signed")]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (token for token in rest if token != ","):
                if head == "wire":
                    if msb is not None:
                        module.wires[name] = (msb, lsb)
                else:
                    module.ports[name] = (head, msb, lsb)
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((expand(statement[1:equal], module), expand(statement[equal + 1:], module)))
        elif len(statement) > 2 and statement[2] == "(":
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = expand(statement[start:end], module)
                    index = end + 1
                else:
                    index += 1
            module.instances.append((head, instance_name(statement[1]), pins))
    return modules


# CONNECTIVITY

class Connectivity:
    """Pins on every net of one module, with assigns folded into single nets."""

    def __init__(self, module, blocks):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    index = len(bits) - 1 - position
                    entry = (name, pin, index if len(bits) > 1 or cell in blocks else None)
                    if self.is_output(cell, pin, blocks):
                        self.drivers.setdefault(self.find(bit), []).append(entry)
                    else:
                        self.loads.setdefault(self.find(bit), []).append(entry)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    @staticmethod
    def is_output(cell, pin, blocks):
        if cell in blocks:
            return blocks[cell].ports[pin][0] == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.endswith("_out")

    def trace_forward(self, bit):
        """From a net through repeaters to the first other load: (instance, pin, index), inversions."""
        net = self.find(bit)
        inversions = 0
        for _ in range(256):
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                return None, inversions
            name, pin, index = loads[0]
            cell, pins = self.cells[name]
            if not REPEATER.match(cell):
                return (name, pin, index), inversions
            inversions += bool(INVERTER.match(cell))
            net = self.find(pins["Y"][0])
        return None, inversions

    def trace_backward(self, bit):
        """From a net back through repeaters to its first other driver."""
        net = self.find(bit)
        inversions = 0
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            name, pin, index = drivers[0]
            cell, pins = self.cells[name]
            if not REPEATER.match(cell):
                return (name, pin, index), inversions
            inversions += bool(INVERTER.match(cell))
            net = self.find(pins["A"][0])
        return None, inversions


def chains_of_level(netlist, chain_list, blocks):
    """Every chain that runs through the level's scan ports, with its length,
    its inversion and, for a chain inside a block, the block instance.

    A chain inverts once for each flop, since the scan flop has only QN, and
    once more for each inverter on the way from and to the ports."""
    modules = read_netlist(netlist)
    block_modules = {}
    block_chains = {}
    for name, (block_netlist, block_chain_list) in blocks.items():
        block_modules[name] = read_netlist(block_netlist)[name]
        block_chains[name] = chains_of_level(block_netlist, block_chain_list, {})[1]
    top_name = next(name for name in modules if name not in block_modules)
    top = modules[top_name]
    wiring = Connectivity(top, block_modules)
    with open(chain_list) as file:
        own = {chain["index"]: chain for chain in json.load(file)["chains"]}
    msb, lsb = top.ports["scan_in"][1:]
    result = []
    for index in range(min(msb, lsb), max(msb, lsb) + 1):
        entry = {"port": index, "length": None, "invert": None, "where": top_name, "problem": None}
        start, inverted_in = wiring.trace_forward(f"scan_in[{index}]")
        end, inverted_out = wiring.trace_backward(f"scan_out[{index}]")
        if index in own:
            chain = own[index]
            entry["length"] = chain["length"]
            entry["invert"] = (chain["length"] + inverted_in + inverted_out) % 2
            if start is None or start[0] != verilog_name(chain["flops"][0]) or start[1] != "SI":
                entry["problem"] = "scan_in does not reach the first flop of the chain list"
            elif end is None or end[0] != verilog_name(chain["flops"][-1]) or end[1] != "QN":
                entry["problem"] = "scan_out is not driven by the last flop of the chain list"
        elif start is not None and start[0] in wiring.cells and wiring.cells[start[0]][0] in block_chains:
            block = wiring.cells[start[0]][0]
            inner = next((chain for chain in block_chains[block] if chain["port"] == start[2]), None)
            if inner is None or inner["length"] is None:
                entry["problem"] = f"{start[0]}.scan_in[{start[2]}] leads to no chain"
            else:
                entry["length"] = inner["length"]
                entry["invert"] = (inner["invert"] + inverted_in + inverted_out) % 2
                entry["where"] = start[0]
                entry["problem"] = inner["problem"]
                if end is None or end[0] != start[0] or end[2] != inner["port"]:
                    entry["problem"] = f"scan_out is not driven by {start[0]}.scan_out[{inner['port']}]"
        else:
            entry["problem"] = "no chain starts at this port"
        result.append(entry)
    return top, result


# CELL MODELS
# Run-time copies of the kit's Verilog models, renamed to the LVT and SLVT
# cells that the netlists use. The specify blocks and the gates that only
# feed them are dropped, and the delayed copies of the inputs are tied to the
# inputs. Every flop output gets 10 ps of delay: the clock tree and the clock
# gates have none, and a flop deep in the tree would otherwise sample data
# launched at the same edge.

def write_cell_models(model_dir, out_path, skip=(), flavours=("L", "SL")):
    primitives = {}
    modules = []
    for name in KIT_MODEL_FILES:
        with open(os.path.join(model_dir, name)) as file:
            text = file.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", text)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            body = match.group(0)
            if "// Timing" in body:
                body = body[:body.index("// Timing")] + "endmodule"
            delayed = set(re.findall(r"\bdelayed_(\w+)\b", body))
            inputs = set()
            for declaration in re.findall(r"\binput\s+([^;]+);", body):
                inputs.update(name.strip() for name in declaration.split(","))
            ties = sorted(delayed & inputs)
            if ties:
                assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in ties)
                body = body[:body.rindex("endmodule")] + assigns + "endmodule"
            if re.search(r"\baltos_(dff|latch)", body):
                body = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.010) (\1,", body)
            modules.append((match.group(1), body))
    with open(out_path, "w") as file:
        file.write("`timescale 1ns/1ps\n\n")
        for text in primitives.values():
            file.write(text + "\n\n")
        for flavour in flavours:
            for base, body in modules:
                cell = f"{base}_ASAP7_75t_{flavour}"
                if cell not in skip:
                    file.write(body.replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n\n")


def modules_in(paths):
    names = set()
    for path in paths:
        with open(path) as file:
            names.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    return names


# TESTBENCH

def write_testbench(path, level, ports, chains, cycles):
    width = ports["scan_in"][1] - ports["scan_in"][2] + 1
    checked = [chain for chain in chains if chain["length"] is not None]
    connections = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if name in ("clk", "pclk"):
            connections.append(f"    .{name} (clk)")
        elif name == "scan_en":
            connections.append(f"    .{name} (1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    def table(key):
        return ", ".join(str(int(chain[key])) for chain in checked)

    port_list = ",\n".join(connections)
    text = f"""`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {len(checked)};
  localparam int CYCLES = {cycles};
  localparam int PORT [CHAINS] = '{{{table("port")}}};
  localparam int LENGTH [CHAINS] = '{{{table("length")}}};
  localparam bit INVERT [CHAINS] = '{{{table("invert")}}};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire  [{width - 1}:0] scan_out;

  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

  {level} dut (
{port_list}
  );

  // SHIFT AND COMPARE
  // At the falling edge of cycle t, scan_out holds the bit that entered
  // LENGTH cycles earlier, inverted once for each flop.
  bit   sent [CHAINS][CYCLES];
  bit [31:0] state [CHAINS];
  int   compared [CHAINS];
  int   wrong [CHAINS];
  int   unknown [CHAINS];
  int   first_wrong [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0F0F);
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[PORT[chain]];
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if ($isunknown(seen) || seen !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            wrong[chain]++;
            if ($isunknown(seen))
              unknown[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[PORT[chain]] = state[chain][0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d compared %0d wrong %0d unknown %0d first %0d",
               PORT[chain], LENGTH[chain], compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as file:
        file.write(text)


# DAMAGED COPY

def tie_scan_input(netlist, flop, out_path):
    """Copy a netlist with the scan input of one flop tied low."""
    with open(netlist) as file:
        text = file.read()
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"[A-Za-z_]\w*", flop) else re.escape(flop) + r"\s"
    match = re.search(r"SDFHx\d+_ASAP7_75t_S?L\s+" + escaped + r"[^;]*?\.SI\(([^)]*)\)", text, re.S)
    if match is None:
        sys.exit(f"flop {flop} not found in {netlist}")
    start, end = match.span(1)
    with open(out_path, "w") as file:
        file.write(text[:start] + "1'b0" + text[end:])
    print(f"{out_path}: scan input of {flop} tied low (was {match.group(1)})")


# MAIN

def run(args):
    blocks = {}
    for entry in args.block or []:
        name, netlist, chain_list = entry.split(":")
        blocks[name] = (netlist, chain_list)
    os.makedirs(args.work, exist_ok=True)
    needed = [args.netlist, args.chains] + [path for pair in blocks.values() for path in pair]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("cannot check, missing " + ", ".join(missing))
        return 1

    top, chains = chains_of_level(args.netlist, args.chains, blocks)
    level = top.name
    longest = max((chain["length"] or 0) for chain in chains)
    cycles = longest + CYCLES_BEYOND_LONGEST

    own_models = sorted(args.model or [])
    cells = os.path.join(args.work, "cells.v")
    write_cell_models(args.kit_models, cells, skip=modules_in(own_models))
    testbench = os.path.join(args.work, "scan_tb.sv")
    write_testbench(testbench, level, top.ports, chains, cycles)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as file:
        for path in [cells] + own_models + [netlist for netlist, _ in blocks.values()] + [args.netlist, testbench]:
            file.write(path + "\n")

    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", "scan_tb"]
    print(" ".join(command), ">", log, flush=True)
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as file:
        text = file.read()
    seen = {int(match.group(1)): match for match in
            re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first (-?\d+)", text, re.M)}

    # REPORT
    # A chain passes when every bit after its length came out as sent, and
    # its ends in the netlist are those of the chain list.
    failures = 0
    passed = 0
    print(f"{level}: {len(chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, netlist {args.netlist}")
    for chain in chains:
        match = seen.get(chain["port"])
        label = f"chain {chain['port']:2d}  {chain['where']:16s}"
        if chain["length"] is None:
            failures += 1
            print(f"{label}  length    ?  FAIL  {chain['problem']}")
            continue
        note = f", {chain['problem']}" if chain["problem"] else ""
        if chain["problem"]:
            failures += 1
            outcome = "shifted" if match and int(match.group(4)) == 0 and int(match.group(3)) > 0 else "did not shift"
            print(f"{label}  length {chain['length']:4d}  FAIL  {outcome}{note}")
        elif match is None:
            failures += 1
            print(f"{label}  length {chain['length']:4d}  FAIL  not reported by the simulation")
        elif int(match.group(3)) == 0 or int(match.group(4)) > 0:
            failures += 1
            print(f"{label}  length {chain['length']:4d}  FAIL  {match.group(4)} of {match.group(3)} bits wrong, "
                  f"{match.group(5)} unknown, first at cycle {match.group(6)}")
        else:
            passed += 1
            print(f"{label}  length {chain['length']:4d}  pass  {match.group(3)} bits, "
                  f"{'inverting' if chain['invert'] else 'non-inverting'}")
    if code != 0 or "SHIFT DONE" not in text:
        failures += 1
        print(f"simulation ended with {code}, see {log}")
    flops = sum(chain["length"] or 0 for chain in chains)
    print(f"{level}: {passed} of {len(chains)} chains pass, "
          f"{flops} scan flops: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("run", help="shift every chain of a netlist")
    shift.add_argument("--netlist", required=True)
    shift.add_argument("--chains", required=True, help="chain list of the level (scan_chains.json)")
    shift.add_argument("--block", action="append", help="MODULE:NETLIST:CHAINS of a block below the level")
    shift.add_argument("--model", action="append", help="own model of a cell or macro")
    shift.add_argument("--kit-models", required=True, help="folder of the kit's Verilog cell models")
    shift.add_argument("--work", required=True)
    shift.add_argument("--sim", required=True, help="simulator command, given -f FILES --top NAME")
    shift.add_argument("--timeout", type=int, default=3600)
    damage = commands.add_parser("tie", help="copy a netlist with one scan input tied low")
    damage.add_argument("--netlist", required=True)
    damage.add_argument("--chains", required=True)
    damage.add_argument("--chain", type=int, required=True, help="scan port of the chain to damage")
    damage.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "tie":
        with open(args.chains) as file:
            chain = next(chain for chain in json.load(file)["chains"] if chain["index"] == args.chain)
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        tie_scan_input(args.netlist, verilog_name(chain["flops"][len(chain["flops"]) // 2]), args.out)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
