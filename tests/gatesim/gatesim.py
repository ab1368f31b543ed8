#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY = PLATFORM / "lib" / "NLDM"

# the libraries of flow/platform.tcl; the function is the same at every corner
CELL_LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]
MACRO_LIBRARIES = ["fakeram_256x64.lib", "fakeram7_128x64.lib"]

# models that the Liberty files cannot give: the clock gate's latch and the SRAM arrays
OWN_MODELS = [
    REPOSITORY / "tb" / "cells" / "ICGx1_ASAP7_75t_L.v",
    REPOSITORY / "rtl" / "models" / "fakeram_256x64.sv",
    REPOSITORY / "rtl" / "models" / "fakeram7_128x64.sv",
]

CHAINS = {"mvpbs_lane": 2, "mvpbs_hub": 3, "mvpbs": 13}

RESULT_STREAMS = [f"res{stream}_{name}" for stream in range(4) for name in ("valid", "last", "up")]
CONTROL_PORTS = {
    "mvpbs_lane": [],
    "mvpbs_hub": ["in_ready", *RESULT_STREAMS, "lane_wr_en", "lane_bc_valid", "acc_begin", "acc_ready",
                  "frame_error", "ingress_waiting", "credit_pulse"],
    "mvpbs": ["in_ready", *RESULT_STREAMS, "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
              "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"],
}

# core registers reset this many clk edges after rst_n is sampled low at the level's pins
RESET_DEPTH = {"mvpbs_lane": 1, "mvpbs_hub": 1, "mvpbs": 2}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
MACRO = re.compile(r"^fakeram")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-5:]
        raise RuntimeError(f"{Path(command[0]).name} failed, {log}: " + " | ".join(tail))


class Failure(Exception):
    pass


# The clock gates have no function in the Liberty files and are left out here, to be taken from
# tb/cells. read_liberty -lib would give black boxes only. The hub's tree clones its gates in larger
# drives, which take the same model under their own names.
CLOCK_GATE_DRIVES = ["ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L", "ICGx5_ASAP7_75t_L"]


def cell_models(target):
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {LIBERTY / name};" for name in CELL_LIBRARIES)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {target}"], target.with_suffix(".log"))
    model = OWN_MODELS[0].read_text()
    with target.open("a") as cells:
        for name in CLOCK_GATE_DRIVES:
            cells.write(model.replace("ICGx1_ASAP7_75t_L", name))


class Module:
    def __init__(self, design, name, body):
        self.design = design
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads[bit].append((cell_name, port, index))
        self.output_bits = defaultdict(list)
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.output_bits[bit].append((port, index))
        self.chains = {}
        self.flop_total = None

    def width(self, port):
        return len(self.ports[port]["bits"])

    def partition(self, cell_name):
        return self.design.modules.get(self.cells[cell_name]["type"])

    def scan_flops(self):
        if self.flop_total is None:
            self.flop_total = 0
            for cell_name, cell in self.cells.items():
                if SCAN_FLOP.match(cell["type"]):
                    self.flop_total += 1
                elif self.partition(cell_name):
                    self.flop_total += self.partition(cell_name).scan_flops()
        return self.flop_total

    # every chain element that a net reaches through buffers and inverters
    def next_stages(self, bit):
        stages = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for port, index in self.output_bits.get(bit, []):
                if port == "scan_out":
                    stages.append(("port", index, inverted))
            for cell_name, port, index in self.loads.get(bit, []):
                kind = self.cells[cell_name]["type"]
                connections = self.cells[cell_name]["connections"]
                if SCAN_FLOP.match(kind) and port == "SI":
                    stages.append(("flop", cell_name, inverted))
                elif self.partition(cell_name) and port == "scan_in":
                    stages.append(("partition", (cell_name, index), inverted))
                elif port == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                    pending.append((connections["Y"][0], inverted ^ bool(INVERTER.match(kind))))
        return stages

    def chain(self, index):
        if index in self.chains:
            return self.chains[index]
        chain = {"length": 0, "inverted": 0, "end": None, "flops": [], "problem": None}
        bit = self.ports["scan_in"]["bits"][index]
        visited = set()
        while chain["end"] is None and chain["problem"] is None:
            stages = self.next_stages(bit)
            if len(stages) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stages[:4]) or "nothing"
                chain["problem"] = f"after {chain['length']} flops the chain reaches {found}"
                break
            kind, name, inverted = stages[0]
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["end"] = name
            elif kind == "flop":
                if name in visited:
                    chain["problem"] = f"loop at {name}"
                    break
                visited.add(name)
                chain["flops"].append(name)
                chain["length"] += 1
                chain["inverted"] ^= 1
                bit = self.cells[name]["connections"]["QN"][0]
            else:
                instance, sub_index = name
                inner = self.partition(instance).chain(sub_index)
                if inner["problem"] or inner["end"] != sub_index:
                    reason = inner["problem"] or f"ends at scan_out[{inner['end']}]"
                    chain["problem"] = f"{instance} chain {sub_index}: {reason}"
                    break
                chain["length"] += inner["length"]
                chain["inverted"] ^= inner["inverted"]
                chain["flops"].extend(f"{instance}/{flop}" for flop in inner["flops"])
                bit = self.cells[instance]["connections"]["scan_out"][sub_index]
        self.chains[index] = chain
        return chain


class Design:
    def __init__(self, netlists, top, work):
        reads = [f"read_liberty -lib {LIBERTY / name};" for name in CELL_LIBRARIES + MACRO_LIBRARIES]
        reads.append("read_verilog " + " ".join(str(path) for path in netlists) + ";")
        target = Path(work) / "netlist.json"
        run(["yosys", "-q", "-p", " ".join(reads) + f" hierarchy -top {top}; write_json {target}"],
            Path(work) / "netlist.log")
        data = json.loads(target.read_text())
        self.modules = {}
        for name, body in data["modules"].items():
            if not body.get("attributes", {}).get("blackbox"):
                self.modules[name] = Module(self, name, body)
        self.top = self.modules[top]

    # hierarchical references below the testbench's dut, one a watched pin
    def control_pins(self, module=None, prefix="dut"):
        module = module or self.top
        pins = []
        for cell_name in sorted(module.cells):
            kind = module.cells[cell_name]["type"]
            path = f"{prefix}.{verilog_name(cell_name)}"
            if CLOCK_GATE.match(kind):
                pins.append(f"{path}.ENA")
            elif MACRO.match(kind):
                pins.extend([f"{path}.ce_in", f"{path}.we_in"])
            elif module.partition(cell_name):
                pins.extend(self.control_pins(module.partition(cell_name), path))
        return pins


def prepare_netlists(arguments, work):
    netlists = []
    for path in [arguments.netlist] + (arguments.partition or []):
        path = Path(path)
        if not path.is_file():
            raise Failure(f"no netlist {path}")
        copy = work / path.name
        shutil.copyfile(path, copy)
        netlists.append(copy)
    return netlists


def port_declarations(module):
    lines = []
    for port, info in module.ports.items():
        width = len(info["bits"])
        kind = "reg" if info["direction"] == "input" else "wire"
        vector = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {kind}{vector} {port};")
    return lines


def instance(module):
    connections = [f"    .{port}({port})" for port in module.ports]
    return [f"  {module.name} dut ("] + [",\n".join(connections)] + ["  );"]


def simulate(sources, top, work, simulator="icarus"):
    sources = [str(source) for source in sources]
    if simulator == "icarus":
        run(["iverilog", "-g2012", "-o", str(work / "sim"), "-s", top] + sources, work / "compile.log")
        run(["vvp", "-n", str(work / "sim")], work / "run.log", cwd=work)
        return

    # Two-state, with random initial values: state that is not flushed or a net that is not driven shows as
    # wrong bits, not as X. The C++ is built without optimization, since the build dominates the run.
    run(["verilator", "--binary", "--timing", "-j", "2", "--Mdir", str(work / "obj"), "-o", "sim",
         "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
         "--x-initial", "unique", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
        work / "compile.log")
    run([str(work / "obj" / "sim"), "+verilator+rand+reset+2"], work / "run.log", cwd=work)


def swap_scan_inputs(netlist, module, first, second):
    text = netlist.read_text()
    spans = []
    for flop in (first, second):
        kind = module.cells[flop]["type"]
        start = re.search(re.escape(kind) + r"\s+" + re.escape(verilog_name(flop)) + r"\s*\(", text)
        end = text.index(";", start.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
        spans.append((pin.start(1), pin.end(1)))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    swapped = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
    netlist.write_text(swapped)


def scan_check(arguments, work):
    level = arguments.level
    netlists = prepare_netlists(arguments, work)
    design = Design(netlists, level, work)
    module = design.top
    count = CHAINS[level]
    if module.width("scan_in") != count or module.width("scan_out") != count:
        widths = f"{module.width('scan_in')} scan inputs and {module.width('scan_out')} outputs"
        raise Failure(f"{widths}, expected {count} of each")

    # the fifth flops of chains 0 and 1 take each other's scan input, so that each chain runs on into the other
    if arguments.swap_scan:
        first = module.chain(0)["flops"][4]
        second = module.chain(1)["flops"][4]
        swap_scan_inputs(netlists[0], module, first, second)
        print(f"scan inputs of {first} and {second} swapped in {netlists[0]}")
        design = Design(netlists, level, work)
        module = design.top

    problems = []
    chains = [module.chain(index) for index in range(count)]
    for index, chain in enumerate(chains):
        if chain["problem"]:
            problems.append(f"chain {index}: {chain['problem']}")
        elif chain["end"] != index:
            problems.append(f"chain {index} ends at scan_out[{chain['end']}]")
    on_chains = len({flop for chain in chains for flop in chain["flops"]})
    total = module.scan_flops()
    if on_chains != total:
        problems.append(f"{total - on_chains} of {total} scan flops on no chain")

    # flush 0, flush 1, a random pattern, then 0 to bring it out
    lengths = [chain["length"] for chain in chains]
    phase = max(lengths) + 8
    generator = random.Random(arguments.seed)
    stimulus = [[0] * count for _ in range(phase)]
    stimulus += [[1] * count for _ in range(phase)]
    stimulus += [[generator.randint(0, 1) for _ in range(count)] for _ in range(phase)]
    stimulus += [[0] * count for _ in range(phase)]
    cycles = len(stimulus)
    with open(work / "stimulus.mem", "w") as output:
        for row in stimulus:
            output.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # The resets are synchronous and reach the flops through D, which scan_en deselects, so any value serves.
    # They are held inactive. Both clocks run in phase, as in shift mode.
    inputs = {port: 0 for port, info in module.ports.items() if info["direction"] == "input"}
    for port in ("scan_en", "test_mode", "rst_n", "axi_rst_n"):
        if port in inputs:
            inputs[port] = 1
    clocks = [port for port in ("clk", "axi_clk") if port in module.ports]
    lines = ["module scan_tb;"] + port_declarations(module)
    lines += [f"  reg [{count - 1}:0] stimulus [0:{cycles - 1}];", "  integer response;", "  integer cycle;", ""]
    lines += instance(module)
    lines += ["", "  initial begin", '    $readmemb("stimulus.mem", stimulus);',
              '    response = $fopen("response.txt", "w");']
    for port, value in inputs.items():
        if port != "scan_in":
            lines.append(f"    {port} = {value};")
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = stimulus[cycle];", "      #4;",
              '      $fdisplay(response, "%b", scan_out);', "      #1;"]
    lines += [f"      {clock} = 1;" for clock in clocks] + ["      #5;"]
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines += ["    end", "    $fclose(response);", "    $finish;", "  end", "", "endmodule"]
    testbench = work / "scan_tb.v"
    testbench.write_text("\n".join(lines) + "\n")

    simulate([testbench, arguments.cells, *OWN_MODELS, *netlists], "scan_tb", work, arguments.simulator)
    response = [line.strip()[::-1] for line in (work / "response.txt").read_text().split()]
    if len(response) != cycles:
        raise Failure(f"{len(response)} of {cycles} cycles simulated")

    # the bit shifted in before edge j is at scan_out before edge j + length
    summary = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        inverted = chain["inverted"]
        wrong = []
        unknown = 0
        for cycle in range(length, cycles):
            seen = response[cycle][index]
            expected = str(stimulus[cycle - length][index] ^ inverted)
            if seen not in "01":
                unknown += 1
            if seen != expected:
                wrong.append(cycle)
        # the length seen in simulation: the first edge from the flushed 0 to 1
        settled = response[phase - 1][index]
        measured = None
        if settled in "01":
            measured = next((cycle - phase for cycle in range(phase, 2 * phase)
                             if response[cycle][index] != settled), None)
        if wrong:
            problems.append(f"chain {index}: {len(wrong)} wrong bits ({unknown} X or Z), "
                            f"first at shift cycle {wrong[0]}")
        if measured != length:
            problems.append(f"chain {index}: {measured} shift cycles measured, {length} flops on the netlist walk")
        summary.append(f"{index}:{length}{'i' if inverted else ''}")
    detail = (f"chains {' '.join(summary)}; {on_chains} of {total} scan flops, {cycles} shift cycles "
              f"in {arguments.simulator}")
    return problems, detail


def xprop_check(arguments, work):
    level = arguments.level
    netlists = prepare_netlists(arguments, work)
    if arguments.force_x:
        text = netlists[0].read_text()
        cut = text.rindex("endmodule")
        netlists[0].write_text(text[:cut] + f" assign {arguments.force_x} = 1'bx;\n" + text[cut:])
        print(f"{arguments.force_x} forced to X in {netlists[0]}")
    design = Design(netlists, level, work)
    module = design.top

    watched = []
    for port in CONTROL_PORTS[level]:
        if port not in module.ports or module.ports[port]["direction"] != "output":
            raise Failure(f"no output port {port}")
        width = module.width(port)
        watched += [f"{port}[{bit}]" if width > 1 else port for bit in range(width)]
    ports = len(watched)
    watched += design.control_pins()
    if not watched:
        raise Failure("nothing to watch")

    # Every input but the mode pins is unknown until the reset, which has the minimum length of each domain
    # and is sampled low at an edge of both clocks. From the reset on the inputs idle.
    reset_cycle = 4
    start = reset_cycle + RESET_DEPTH[level] + 1
    cycles = start + arguments.cycles
    clocks = [port for port in ("clk", "axi_clk") if port in module.ports]
    static = {"scan_en", "test_mode", "lane_id"}
    idle = {port: 0 for port, info in module.ports.items() if info["direction"] == "input" and port not in clocks}
    for port in ("s_axi_bready", "s_axi_rready"):
        if port in idle:
            idle[port] = 1
    idle["rst_n"] = 0
    if "axi_rst_n" in idle:
        idle["axi_rst_n"] = 0

    lines = ["module xprop_tb;"] + port_declarations(module)
    lines += [f"  wire [{len(watched) - 1}:0] watched;", "  integer response;", "  integer cycle;", ""]
    lines += [f"  assign watched[{index}] = {name};" for index, name in enumerate(watched)]
    lines += [""] + instance(module)
    lines += ["", "  initial begin", '    response = $fopen("response.txt", "w");']
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines += [f"    {port} = {value};" if port in static else f"    {port} = 'x;" for port, value in idle.items()]
    lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      if (cycle == {reset_cycle}) begin"]
    lines += [f"        {port} = {value};" for port, value in idle.items() if port not in static]
    lines += ["      end", f"      if (cycle == {reset_cycle + 1}) rst_n = 1;"]
    if "axi_rst_n" in idle:
        lines.append(f"      if (cycle == {reset_cycle + 2}) axi_rst_n = 1;")
    # the sequencer's counters go live as the core leaves reset
    if "credit_live" in idle:
        lines.append(f"      if (cycle == {start + 1}) credit_live = 1;")
    lines += ["      #4;", '      $fdisplay(response, "%b", watched);', "      #1;", "      clk = 1;"]
    if "axi_clk" in clocks:
        lines.append("      axi_clk = cycle % 2 == 0;")
    lines += ["      #5;", "      clk = 0;", "    end", "    $fclose(response);", "    $finish;", "  end", "",
              "endmodule"]
    testbench = work / "xprop_tb.v"
    testbench.write_text("\n".join(lines) + "\n")

    simulate([testbench, arguments.cells, *OWN_MODELS, *netlists], "xprop_tb", work)
    response = [line.strip()[::-1] for line in (work / "response.txt").read_text().split()]
    if len(response) != cycles:
        raise Failure(f"{len(response)} of {cycles} cycles simulated")

    problems = []
    for index, name in enumerate(watched):
        bad = [cycle for cycle in range(start, cycles) if response[cycle][index] not in "01"]
        if bad:
            shown = name.replace("dut.", "").replace("\\", "").replace(" ", "")
            problems.append(f"{shown} {response[bad[0]][index]} from cycle {bad[0]} ({len(bad)} cycles)")
    detail = (f"{ports} port bits and {len(watched) - ports} clock-gate and SRAM enables known in each of the "
              f"{cycles - start} cycles after the minimum reset takes effect")
    return problems, detail


def checked(function, arguments, name):
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    started = time.time()
    try:
        problems, detail = function(arguments, work)
    except (Failure, RuntimeError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        problems, detail = [f"did not run: {error}"], ""
    seconds = time.time() - started
    if problems:
        shown = "; ".join(problems[:6]) + (f"; {len(problems) - 6} more" if len(problems) > 6 else "")
        return False, f"check {name}: FAIL {shown} ({seconds:.0f} s)"
    return True, f"check {name}: PASS {detail} ({seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cells", "scan", "xprop"])
    parser.add_argument("--level", choices=sorted(CHAINS))
    parser.add_argument("--netlist")
    parser.add_argument("--partition", action="append")
    parser.add_argument("--cells")
    parser.add_argument("--work")
    parser.add_argument("--name")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--swap-scan", action="store_true")
    parser.add_argument("--force-x")
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()

    if arguments.mode == "cells":
        cell_models(arguments.cells)
        return 0

    name = arguments.name or f"{arguments.mode}-{arguments.level}"
    function = scan_check if arguments.mode == "scan" else xprop_check
    passed, line = checked(function, arguments, name)
    # a spoiled input must fail the check, which must have run to do so
    if arguments.expect_fail:
        inner = line.split(": ", 1)[1].split(" ", 1)[1]
        if not passed and "did not run" not in line:
            passed, line = True, f"check {name}: PASS the check fails: {inner}"
        else:
            passed, line = False, f"check {name}: FAIL the check does not fail: {inner}"
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
