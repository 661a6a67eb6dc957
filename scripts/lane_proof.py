"""Next state of every u_stats.low_4 and high_4 lane, proved equal to its group's first lane."""
import argparse
import os
import re
import subprocess
import sys

from openroad import Design, Tech

GROUPS = {0: [1, 2, 3], 4: [5, 6, 7]}
REGISTERS = ("low_4", "high_4")
CASES = ["rewire", "extra-leaf", "swap"]
YOSYS_TIMEOUT_S = 600

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out_dir")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files giving the cell functions")
parser.add_argument("--break", dest="broken", choices=CASES,
                    help="damage one extracted lane before the proof (selftest)")
arguments = parser.parse_args()


def fail(message):
    print(f"lane-proof: {message}, FAIL")
    sys.exit(1)


missing = [path for path in [arguments.odb] + arguments.liberty if not os.path.isfile(path)]
if missing:
    fail(f"missing {' '.join(missing)}")
os.makedirs(arguments.out_dir, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    fail(f"{arguments.odb} holds no block")


def plain(name):
    return name.replace("\\", "")


# Registers by lane and bit
flop_pattern = re.compile(r"u_stats\.(low_4|high_4)\[(\d+)\]\[(\d+)\]\$_DFF_P_$")
lanes = sorted(set(GROUPS) | {lane for members in GROUPS.values() for lane in members})
flops = {lane: {} for lane in lanes}
for inst in block.getInsts():
    match = flop_pattern.match(plain(inst.getName()))
    if not match:
        continue
    register, lane, bit = match.group(1), int(match.group(2)), int(match.group(3))
    if lane not in flops:
        fail(f"{plain(inst.getName())} is outside lanes {lanes[0]} to {lanes[-1]}")
    if inst.findITerm("D") is None:
        fail(f"{plain(inst.getName())} ({inst.getMaster().getName()}) has no D pin")
    flops[lane][register, bit] = inst

for lane in lanes:
    for register in REGISTERS:
        if not any(name == register for name, bit in flops[lane]):
            fail(f"no u_stats.{register}[{lane}] register in {arguments.odb}")


# Fan-in cones
# A cone stops at flop and macro outputs and at ports. Tie cells become constants, since every lane
# may use its own tie instance.
def is_leaf(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock()


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")
               and iterm.getSigType() == "SIGNAL"]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    if len(drivers) + len(ports) != 1:
        fail(f"net {plain(net.getName())} has {len(drivers) + len(ports)} drivers")
    return drivers[0] if drivers else ports[0]


def extract(lane):
    leaves = set()
    gates = {}
    signals = {}

    def signal(net):
        name = net.getName()
        if name in signals:
            return signals[name]
        driver = driver_of(net)
        if not hasattr(driver, "getInst"):
            signals[name] = plain(driver.getName())
            leaves.add(signals[name])
            return signals[name]
        inst = driver.getInst()
        kind = inst.getMaster().getType()
        if kind in ("CORE_TIEHIGH", "CORE_TIELOW"):
            signals[name] = "1'b1" if kind == "CORE_TIEHIGH" else "1'b0"
        elif is_leaf(inst):
            signals[name] = f"{plain(inst.getName())}/{driver.getMTerm().getName()}"
            leaves.add(signals[name])
        else:
            signals[name] = plain(name)
            add_gate(inst)
        return signals[name]

    def add_gate(inst):
        gate_name = plain(inst.getName())
        if gate_name in gates:
            return
        pins = {}
        gates[gate_name] = (inst.getMaster().getName(), pins)
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None:
                if iterm.getIoType() == "INPUT":
                    fail(f"input {gate_name}/{pin} is open")
                continue
            pins[pin] = plain(net.getName()) if iterm.getIoType() == "OUTPUT" else signal(net)

    outputs = {}
    for (register, bit), flop in sorted(flops[lane].items()):
        net = flop.findITerm("D").getNet()
        if net is None:
            fail(f"D of {plain(flop.getName())} is open")
        outputs[f"{register}_{bit}"] = signal(net)
    return {"leaves": leaves, "gates": gates, "outputs": outputs}


cones = {lane: extract(lane) for lane in lanes}


def old_bits(lane):
    pattern = re.compile(rf"u_stats\.old_3\[{lane}\]\[(\d+)\]\$_DFF_P_/QN$")
    return {int(match.group(1)): leaf for leaf in cones[lane]["leaves"] if (match := pattern.match(leaf))}


def replace_input(cone, old, new, first_only=False):
    for gate_name, (master, pins) in sorted(cone["gates"].items()):
        for pin, value in sorted(pins.items()):
            if value == old:
                pins[pin] = new
                if first_only:
                    return f"{gate_name}/{pin}"
    if first_only:
        fail(f"selftest found no gate input on {old}")


# Selftest damage
if arguments.broken == "rewire":
    first, second = [old_bits(2)[bit] for bit in sorted(old_bits(2))[:2]]
    pin = replace_input(cones[2], first, second, first_only=True)
    print(f"selftest: lane 2 {pin} moved from {first} to {second}")
elif arguments.broken == "extra-leaf":
    bit = min(old_bits(1))
    extra = old_bits(2)[bit]
    replace_input(cones[1], old_bits(1)[bit], extra)
    cones[1]["leaves"].add(extra)
    print(f"selftest: lane 1 reads {extra} in place of {old_bits(1)[bit]}")
elif arguments.broken == "swap":
    low, high = [old_bits(7)[bit] for bit in sorted(old_bits(7))[:2]]
    replace_input(cones[7], low, "swap")
    replace_input(cones[7], high, low)
    replace_input(cones[7], "swap", high)
    print(f"selftest: lane 7 has {low} and {high} exchanged")


# Structural Verilog
def escaped(name):
    return name if name.startswith("1'b") else f"\\{name} "


def module_text(name, cone):
    lines = [f"module {name} ("]
    ports = [f"  input {escaped(leaf)}" for leaf in sorted(cone["leaves"])]
    ports += [f"  output {output}" for output in cone["outputs"]]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted({value for master, pins in cone["gates"].values() for value in pins.values()}
                   - cone["leaves"] - {"1'b0", "1'b1"})
    lines += [f"  wire {escaped(wire)};" for wire in wires]
    lines.append("")
    for gate_name, (master, pins) in sorted(cone["gates"].items()):
        connections = ", ".join(f".{pin}({escaped(value)})" for pin, value in sorted(pins.items()))
        lines.append(f"  {master} {escaped(gate_name)} ({connections});")
    lines.append("")
    lines += [f"  assign {output} = {escaped(value)};" for output, value in cone["outputs"].items()]
    lines.append("endmodule\n")
    return "\n".join(lines)


def renamed_text(lane, reference, renaming):
    cone = cones[lane]
    lines = [f"module lane_{lane}_as_{reference} ("]
    ports = [f"  input {escaped(leaf)}" for leaf in sorted(cones[reference]["leaves"])]
    ports += [f"  output {output}" for output in cone["outputs"]]
    lines.append(",\n".join(ports))
    lines.append(");")
    connections = [f"    .{escaped(leaf)}({escaped(renaming.get(leaf, leaf))})" for leaf in sorted(cone["leaves"])]
    connections += [f"    .{output}({output})" for output in cone["outputs"]]
    lines.append(f"  lane_{lane} lane (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule\n")
    return "\n".join(lines)


# Leaf sets and proofs
# Lane k may differ from its reference only in reading old_3[k] where the reference reads its own
# old_3, bit for bit. Any other leaf is reported before the proof, because the miter would treat it
# as a free input and the failure would not say why.
verilog_path = os.path.join(arguments.out_dir, "lanes.v")
with open(verilog_path, "w") as verilog:
    for lane in lanes:
        if not cones[lane]["gates"]:
            fail(f"lane {lane} cone holds no gate")
        verilog.write(module_text(f"lane_{lane}", cones[lane]) + "\n")

read_libraries = "\n".join(f"read_liberty {path}" for path in arguments.liberty)
results = []
for reference, members in GROUPS.items():
    reference_old = old_bits(reference)
    if not reference_old:
        fail(f"lane {reference} reads no old_3 register")
    for lane in members:
        cone = cones[lane]
        lane_old = old_bits(lane)
        problems = []
        if set(cone["outputs"]) != set(cones[reference]["outputs"]):
            problems.append("registers " + " ".join(sorted(set(cone["outputs"]) ^ set(cones[reference]["outputs"])))
                            + f" in only one of lanes {reference} and {lane}")
        if sorted(lane_old) != sorted(reference_old):
            problems.append(f"old_3 bits {sorted(lane_old)} against {sorted(reference_old)}")
        renaming = {leaf: reference_old[bit] for bit, leaf in lane_old.items() if bit in reference_old}
        mapped = {renaming.get(leaf, leaf) for leaf in cone["leaves"]}
        extra = sorted(mapped - cones[reference]["leaves"])
        absent = sorted(cones[reference]["leaves"] - mapped)
        if extra:
            problems.append(f"leaves not in lane {reference}: {' '.join(extra)}")
        if absent:
            problems.append(f"lane {reference} leaves not read: {' '.join(absent)}")
        gates = len(cone["gates"])
        bits = len(cone["outputs"])
        if problems:
            for problem in problems:
                print(f"lane {lane}: {problem}")
            print(f"lane {lane} against lane {reference}: {bits} bits, {gates} gates, leaf sets differ, FAIL")
            results.append(False)
            continue

        with open(verilog_path, "a") as verilog:
            verilog.write(renamed_text(lane, reference, renaming) + "\n")
        script_path = os.path.join(arguments.out_dir, f"lane_{lane}.ys")
        log_path = os.path.join(arguments.out_dir, f"lane_{lane}.log")
        with open(script_path, "w") as script:
            script.write(f"""{read_libraries}
read_verilog {os.path.abspath(verilog_path)}
hierarchy -check
miter -equiv -flatten -make_outputs lane_{reference} lane_{lane}_as_{reference} miter
hierarchy -top miter
select -assert-none t:*_ASAP7_75t_*
sat -verify -prove trigger 0 -show-ports miter
""")
        try:
            run = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path],
                                 capture_output=True, text=True, timeout=YOSYS_TIMEOUT_S)
            status = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"lane {lane}: yosys did not finish: {error}")
            status = None
        log = open(log_path).read() if os.path.isfile(log_path) else ""
        proved = status == 0 and "SAT proof finished - no model found: SUCCESS!" in log
        if not proved:
            values = dict(re.findall(r"^\s+\\(g[a-z]+_\w+)\s+\S+\s+\S+\s+(\S+)$", log, re.MULTILINE))
            differing = [output for output in cone["outputs"]
                         if values.get(f"gold_{output}", "") != values.get(f"gate_{output}", "")]
            errors = [line for line in log.splitlines() if line.startswith("ERROR")]
            if values and differing:
                print(f"lane {lane}: counterexample in {log_path} differs at {' '.join(differing)}")
            else:
                print(f"lane {lane}: {errors[-1] if errors else f'yosys exit status {status}, no proof result'}, "
                      f"see {log_path}")
        verdict = "PASS" if proved else "FAIL"
        print(f"lane {lane} against lane {reference}: {bits} bits, {gates} gates, {len(cone['leaves'])} leaves, "
              f"{len(renaming)} old_3 renamed, {verdict}")
        results.append(proved)

verdict = "PASS" if all(results) else "FAIL"
print(f"lane-proof: {sum(results)} of {len(results)} lanes equal to lane 0 or 4 with old_3 renamed, {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
