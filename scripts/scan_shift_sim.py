"""Netlist, chain table and cell models for the scan shift simulation of a database."""
import glob
import gzip
import os
import re
import sys

from openroad import Design, Tech

odb_in, out_dir = sys.argv[1], sys.argv[2]
broken_chain = int(sys.argv[3]) if len(sys.argv) > 3 else None
env = os.environ
chains = int(env["SCAN_CHAINS"])
spare_prefix = env["SPARE_PREFIX"]
platform = env["PLATFORM_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
if block is None:
    sys.exit(f"{odb_in}: no block")

# Chains, traced from scan_out back to scan_in
inverting = re.compile(r"INV")
buffering = re.compile(r"(BUF|HB)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def scan_input(net):
    names = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_in[")]
    return names[0] if names else None


steps_limit = len(block.getInsts())
table = []
for index in range(chains):
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        sys.exit(f"no scan_out[{index}]")
    net = port.getNet()
    flops = []
    inversions = 0
    steps = 0
    while scan_input(net) is None:
        source = driver(net)
        if source is None:
            sys.exit(f"chain {index}: net {net.getName()} has no driver")
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getName().startswith(spare_prefix):
            sys.exit(f"chain {index}: spare cell {inst.getName()} on the shift path")
        if master.startswith("SDFH"):
            flops.append(inst)
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif inverting.match(master):
            inversions += 1
            net = inst.findITerm("A").getNet()
        elif buffering.match(master):
            net = inst.findITerm("A").getNet()
        else:
            sys.exit(f"chain {index}: {inst.getName()} ({master}) on the shift path")
        if net is None:
            sys.exit(f"chain {index}: {inst.getName()} has an open scan input")
        steps += 1
        if steps > steps_limit:
            sys.exit(f"chain {index}: loop")
    start = scan_input(net)
    if start != f"scan_in[{index}]":
        sys.exit(f"chain {index}: scan_out[{index}] is fed from {start}")
    if not flops:
        sys.exit(f"chain {index}: no scan flop between scan_in and scan_out")
    flops.reverse()
    table.append((index, len(flops), inversions % 2, flops))

scan_flops = sum(1 for inst in block.getInsts()
                 if inst.getMaster().getName().startswith("SDFH") and not inst.getName().startswith(spare_prefix))
chained = sum(row[1] for row in table)
print(f"{chains} chains, {chained} of {scan_flops} scan flops")
if chained != scan_flops:
    sys.exit(f"{scan_flops - chained} scan flops are on no chain")

lengths = ", ".join(f"32'd{row[1]}" for row in reversed(table))
polarity = "".join(str(row[2]) for row in reversed(table))
with open(os.path.join(out_dir, "chains.svh"), "w") as header:
    header.write(f"localparam int CHAINS = {chains};\n")
    header.write(f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n")
    header.write(f"localparam logic [CHAINS-1:0] INVERTED = {chains}'b{polarity};\n")

# Design instance in shift mode
# Functional inputs are held at zero and reset is held off, so only the chains move.
held = {"clk": "clk", "rst_n": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports.setdefault(bterm.getName().split("[")[0], bterm.getIoType())
missing_ports = sorted(set(held) - set(ports))
if missing_ports:
    sys.exit(f"no port {' '.join(missing_ports)}")
connections = []
for name, direction in sorted(ports.items()):
    if name in held:
        connections.append(f".{name}({held[name]})")
    elif direction == "INPUT":
        connections.append(f".{name}('0)")
    else:
        connections.append(f".{name}()")
with open(os.path.join(out_dir, "dut.svh"), "w") as instance:
    instance.write(f"{block.getName()} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

# Netlist
# The broken copy loses the scan input of a flop halfway along one chain, which the testbench
# must then report as a failing chain.
design.evalTclString(f"write_verilog {os.path.join(out_dir, 'netlist.v')}")
if broken_chain is not None:
    flops = table[broken_chain][3]
    victim = flops[len(flops) // 2]
    victim.findITerm("SI").disconnect()
    print(f"chain {broken_chain}: scan input of {victim.getName()} left open")
    design.evalTclString(f"write_verilog {os.path.join(out_dir, 'netlist_broken.v')}")

# Cell models from Liberty
# Clock gates and macros come from sim/, and cells without signal pins (taps, fill) become empty
# modules. SDFH and the other flops hold their inverted state (IQN), as the Liberty ff group does.
masters = {inst.getMaster() for inst in block.getInsts()}
wanted = {master.getName() for master in masters if master.getType() != "BLOCK"}
given = {"ICGx1_ASAP7_75t_L"}
physical = {name for name in wanted if name.startswith(("TAPCELL", "FILLER", "DECAP"))}
suffixes = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
vts = {suffixes[name.rsplit("_", 1)[1]] for name in wanted if name.rsplit("_", 1)[1] in suffixes}


def liberty_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        yield from stream


def verilog(expression):
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


cells = {}
for vt in sorted(vts):
    for path in sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")):
        cell = pin = None
        for line in liberty_lines(path):
            text = line.strip()
            found = re.match(r"cell \((\w+)\)", text)
            if found:
                name = found.group(1)
                cell = {"pins": {}, "ff": None, "gate": False, "latch": False} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                continue
            if cell is None:
                continue
            found = re.match(r"pin \((\w+)\)", text)
            if found:
                pin = cell["pins"].setdefault(found.group(1), {})
                continue
            found = re.match(r"ff \((\w+),\s*(\w+)\)", text)
            if found:
                cell["ff"] = {"state": found.group(1)}
                pin = None
                continue
            if re.match(r"(latch|statetable) \(", text):
                cell["latch"] = True
                pin = None
                continue
            found = re.match(r"(\w+) : \"?([^\";]*)\"?;", text)
            if not found:
                continue
            key, value = found.groups()
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key in ("direction", "function") and pin is not None:
                pin[key] = value
            elif key in ("clocked_on", "next_state", "clear", "preset") and cell["ff"] is not None:
                cell["ff"][key] = value

missing = sorted(wanted - set(cells) - given - physical)
if missing:
    sys.exit(f"no Liberty model for {' '.join(missing)}")

with open(os.path.join(out_dir, "cells.v"), "w") as models:
    for name in sorted(wanted - given):
        cell = cells.get(name, {"pins": {}, "ff": None, "gate": False, "latch": False})
        if cell["latch"] and not cell["gate"]:
            sys.exit(f"{name}: latches have no model here")
        pins = {pin: data for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")}
        inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
        outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
        lines = [f"module {name} ({', '.join(outputs + inputs)});"]
        lines += [f"  output {pin};" for pin in outputs]
        lines += [f"  input {pin};" for pin in inputs]
        if cell["gate"]:
            if (inputs, outputs) != (["CLK", "ENA", "SE"], ["GCLK"]):
                sys.exit(f"{name}: unexpected clock gate pins")
            lines += ["  reg enable;",
                      "  always @(*) if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule"]
            models.write("\n".join(lines) + "\n\n")
            continue
        if cell["ff"] is not None:
            flop = cell["ff"]
            state = flop["state"]
            clock = re.fullmatch(r"(!?)(\w+)", flop.get("clocked_on", ""))
            if not clock or "next_state" not in flop:
                sys.exit(f"{name}: clocked on {flop.get('clocked_on')}")
            events = [f"{'negedge' if clock.group(1) else 'posedge'} {clock.group(2)}"]
            lines.append(f"  reg {state};")
            body = f"{state} <= {verilog(flop['next_state'])};"
            if "preset" in flop:
                lines.append(f"  wire preset = {verilog(flop['preset'])};")
                events.insert(0, "posedge preset")
                body = f"if (preset) {state} <= 1'b1; else {body}"
            if "clear" in flop:
                lines.append(f"  wire clear = {verilog(flop['clear'])};")
                events.insert(0, "posedge clear")
                body = f"if (clear) {state} <= 1'b0; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        for pin in outputs:
            function = pins[pin].get("function")
            if function is None:
                sys.exit(f"{name}/{pin} has no function")
            if function in ("0", "1"):
                function = f"1'b{function}"
            lines.append(f"  assign {pin} = {verilog(function)};")
        lines.append("endmodule")
        models.write("\n".join(lines) + "\n\n")

for index, length, inverted, _ in table:
    print(f"chain {index:2d}: {length} flops, {'inverted' if inverted else 'true'} at scan_out")
