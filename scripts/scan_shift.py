#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HAND_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.v")
HALF_PERIOD = 5
STATE_INTERVAL = 8
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class CheckError(Exception):
    pass


def escaped(name):
    return "\\" + name.replace("\\", "") + " "


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path} line {number} not understood: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, name in entries] != list(range(len(entries))):
            raise CheckError(f"{path}: positions of chain {chain} are not 0 to {len(entries) - 1}")
        ordered[chain] = [name for position, name in entries]
    if not ordered:
        raise CheckError(f"{path} lists no chain")
    return ordered


def read_partitions(path):
    partitions = {}
    with open(path) as partition_file:
        for number, line in enumerate(partition_file, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path} line {number} not understood: {line.rstrip()}")
            partitions[int(fields[0])] = (fields[1], int(fields[2]))
    return partitions


def read_netlist(path):
    """Module names with their ports, and the masters instantiated."""
    modules = {}
    masters = {}
    module = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                modules[module] = []
                continue
            match = port.match(line)
            if match and module:
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                modules[module].append((match.group(1), match.group(4), width))
                continue
            match = instance.match(line)
            if match and match.group(1) not in KEYWORDS:
                connected = match.group(3).strip() not in ("", ");")
                master = masters.setdefault(match.group(1), [0, False])
                master[0] += 1
                master[1] = master[1] or connected
    return modules, masters


def module_names(path):
    with open(path) as models:
        return {match.group(1) for match in re.finditer(r"^module\s+([\w$]+)", models.read(), re.M)}


def cell_models(work, cells, masters, defined):
    """Wrappers for the clock gates and empty modules for cells without ports."""
    known = module_names(cells) | module_names(HAND_MODELS) | defined
    lines = []
    for master in sorted(masters):
        count, connected = masters[master]
        if master in known:
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "  scan_shift_clock_gate u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif not connected:
            print(f"cell without ports, left empty: {master} ({count})")
            lines += [f"module {master};", "endmodule", ""]
        else:
            raise CheckError(f"no simulation model for {master} ({count} instances)")
    path = os.path.join(work, "models.v")
    with open(path, "w") as models:
        models.write("\n".join(lines))
    return path


def shift_pattern(seed, count):
    """Runs of alternating value whose lengths of 1 to 32 come from a 32-bit LFSR."""
    state = seed
    bits = []
    value = 0
    while len(bits) < count:
        run = 1
        for index in range(5):
            run += (state & 1) << index
            state = (state >> 1) ^ (0x80200003 if state & 1 else 0)
        bits += [value] * run
        value ^= 1
    return bits[:count]


def port_value(name, width, scan_clock_port):
    if name.endswith("clk"):
        if scan_clock_port is None or name == scan_clock_port:
            return "scan_clock"
        return f"{width}'d0"
    if name in ("test_mode", "scan_en") or name.endswith("rst_n") or name.endswith("presetn"):
        return f"{width}'d1"
    return f"{{{width}{{1'bx}}}}"


def write_bench(work, top, ports, chains, cycles):
    width = next((w for direction, name, w in ports if name == "scan_in"), 0)
    names = {name for direction, name, w in ports}
    if "scan_out" not in names or width == 0:
        raise CheckError(f"{top} has no scan_in and scan_out ports")
    for chain in range(width):
        if chain not in chains:
            raise CheckError(f"scan_in[{chain}] has no chain in the chain lists")
    for chain in chains:
        if chain >= width:
            raise CheckError(f"chain {chain} has no scan_in[{chain}]")
    scan_clock_port = "scan_clk" if "scan_clk" in names else None

    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_bench;", "",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
             "  reg scan_clock;",
             f"  reg [{width - 1}:0] scan_input;",
             f"  wire [{width - 1}:0] scan_output;",
             "  integer cycle;", "  integer position;", ""]

    connections = []
    for direction, name, port_width in ports:
        if name == "scan_in":
            connections.append(".scan_in(scan_input)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_output)")
        elif direction == "input":
            connections.append(f".{name}({port_value(name, port_width, scan_clock_port)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", ""]

    for chain, flops in sorted(chains.items()):
        length = len(flops)
        lines += [f"  reg [{length - 1}:0] state_{chain};",
                  f"  reg [{length - 1}:0] model_{chain};",
                  f"  integer output_wrong_{chain} = 0;",
                  f"  integer output_unknown_{chain} = 0;",
                  f"  integer first_wrong_{chain} = -1;",
                  f"  integer break_{chain} = {length};",
                  f"  integer break_unknown_{chain} = 0;",
                  f"  integer compared_{chain} = 0;", ""]

    lines += ["  initial begin",
              f'    $readmemb("stimulus.mem", stimulus);',
              "    scan_clock = 0;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_input = stimulus[cycle];",
              f"      #{HALF_PERIOD} scan_clock = 1;",
              "      #1;"]
    for chain, flops in sorted(chains.items()):
        length = len(flops)
        if length == 1:
            lines.append(f"      model_{chain} = ~scan_input[{chain}];")
        else:
            lines.append(f"      model_{chain} = ~{{model_{chain}[{length - 2}:0], scan_input[{chain}]}};")
    for chain, flops in sorted(chains.items()):
        length = len(flops)
        state = ",\n            ".join(f"dut.{flop}.QN" for flop in reversed(flops))
        lines += [f"      if (cycle >= {length - 1}) begin",
                  f"        compared_{chain} = compared_{chain} + 1;",
                  f"        if (scan_output[{chain}] !== model_{chain}[{length - 1}]) begin",
                  f"          output_wrong_{chain} = output_wrong_{chain} + 1;",
                  f"          if (scan_output[{chain}] !== 1'b0 && scan_output[{chain}] !== 1'b1)",
                  f"            output_unknown_{chain} = output_unknown_{chain} + 1;",
                  f"          if (first_wrong_{chain} < 0)",
                  f"            first_wrong_{chain} = cycle;",
                  "        end",
                  f"        if (cycle % {STATE_INTERVAL} == 0) begin",
                  f"          state_{chain} = {{\n            {state}}};",
                  f"          if (state_{chain} !== model_{chain})",
                  f"            for (position = 0; position < break_{chain}; position = position + 1)",
                  f"              if (state_{chain}[position] !== model_{chain}[position]) begin",
                  f"                break_unknown_{chain} = state_{chain}[position] !== 1'b0 && state_{chain}[position] !== 1'b1;",
                  f"                break_{chain} = position;",
                  "              end",
                  "        end",
                  "      end"]
    lines += [f"      #{HALF_PERIOD - 1} scan_clock = 0;",
              "      if (cycle % 1000 == 999) begin",
              '        $display("cycle %0d", cycle + 1);',
              "        $fflush;",
              "      end",
              "    end"]
    for chain, flops in sorted(chains.items()):
        lines.append(f'    $display("result %0d %0d %0d %0d %0d %0d %0d %0d", {chain}, {len(flops)}, '
                     f"compared_{chain}, output_wrong_{chain}, output_unknown_{chain}, first_wrong_{chain}, "
                     f"break_{chain}, break_unknown_{chain});")
    lines += ["    $finish;", "  end", "", "endmodule", ""]

    path = os.path.join(work, "bench.v")
    with open(path, "w") as bench:
        bench.write("\n".join(lines))

    streams = {chain: shift_pattern(0x1000193 * (chain + 1) & 0xFFFFFFFF | 1, cycles) for chain in chains}
    with open(os.path.join(work, "stimulus.mem"), "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in range(width - 1, -1, -1)) + "\n")
    return path


def run(command, log_path, work):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        raise CheckError(f"{command[0]} exited with {result.returncode}:\n" + "".join(tail))


def main():
    parser = argparse.ArgumentParser(description="shift simulation through every scan chain of a gate netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partitions", help="partition chains at the level's scan pins")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    arguments = parser.parse_args()
    for name, value in vars(arguments).items():
        if value:
            setattr(arguments, name, os.path.abspath(value))

    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    modules, masters = read_netlist(arguments.netlist)
    sources = [arguments.netlist]
    if len(modules) != 1:
        raise CheckError(f"{arguments.netlist} holds {len(modules)} modules, not one")
    top, ports = next(iter(modules.items()))
    chains = read_chains(arguments.chains)
    names = {chain: [escaped(flop) for flop in flops] for chain, flops in chains.items()}
    flop_names = {chain: list(flops) for chain, flops in chains.items()}

    defined = set()
    if arguments.partitions:
        partition_modules, partition_masters = read_netlist(arguments.partition_netlist)
        sources.append(arguments.partition_netlist)
        defined |= set(partition_modules)
        for master, (count, connected) in partition_masters.items():
            entry = masters.setdefault(master, [0, False])
            entry[0] += count
            entry[1] = entry[1] or connected
        partition_chains = read_chains(arguments.partition_chains)
        for chain, (instance, partition_chain) in read_partitions(arguments.partitions).items():
            if chain in chains:
                raise CheckError(f"chain {chain} is listed both at the level and in a partition")
            if partition_chain not in partition_chains:
                raise CheckError(f"partition chain {partition_chain} of {instance} is not in {arguments.partition_chains}")
            flops = partition_chains[partition_chain]
            names[chain] = [escaped(instance) + "." + escaped(flop) for flop in flops]
            flop_names[chain] = [instance.replace("\\", "") + "/" + flop for flop in flops]
    defined |= set(modules)

    longest = max(len(flops) for flops in names.values())
    cycles = 2 * longest + 16
    models = cell_models(arguments.work, arguments.cells, masters, defined)
    bench = write_bench(arguments.work, top, ports, names, cycles)
    print(f"{top}: {len(names)} chains, {sum(len(f) for f in names.values())} flops, longest {longest}, "
          f"{cycles} shift cycles")

    compile_started = time.time()
    run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench", bench, models, HAND_MODELS,
         arguments.cells] + sources,
        os.path.join(arguments.work, "compile.log"), arguments.work)
    simulate_started = time.time()
    run(["vvp", "-n", "bench.vvp"], os.path.join(arguments.work, "simulate.log"), arguments.work)
    finished = time.time()

    # Every line of either log must be understood, so a compiler warning (an
    # unconnected or implicit net, say) fails the check.
    failures = 0
    with open(os.path.join(arguments.work, "compile.log")) as log:
        for line in log:
            print(f"FAIL compiler: {line.rstrip()}")
            failures += 1
    results = {}
    with open(os.path.join(arguments.work, "simulate.log")) as log:
        for line in log:
            if re.fullmatch(r"result( -?\d+){8}\s*", line):
                fields = [int(field) for field in line.split()[1:]]
                results[fields[0]] = fields[1:]
            elif not re.fullmatch(r"cycle \d+\s*|\S+:\d+: \$finish called at \d+ \(1ps\)\s*", line):
                print(f"FAIL simulation line not understood: {line.rstrip()}")
                failures += 1
    for chain in sorted(names):
        if chain not in results:
            print(f"FAIL chain {chain}: no result from the simulation")
            failures += 1
            continue
        length, compared, wrong, unknown, first_wrong, break_position, break_unknown = results[chain]
        minimum = length + 1
        if compared < minimum:
            print(f"FAIL chain {chain}: {compared} bits compared, fewer than {minimum}")
            failures += 1
        if break_position < length:
            kind = "an unknown bit" if break_unknown else "a wrong bit"
            print(f"FAIL chain {chain} breaks at position {break_position} ({flop_names[chain][break_position]} "
                  f"holds {kind}); {wrong} of {compared} output bits wrong, {unknown} unknown")
            failures += 1
        elif wrong > 0:
            print(f"FAIL chain {chain} breaks between position {length - 1} and scan_out[{chain}]; "
                  f"{wrong} of {compared} output bits wrong from cycle {first_wrong}, {unknown} unknown")
            failures += 1
        else:
            print(f"chain {chain}: {length} flops, {compared} output bits as expected")

    print(f"compile {simulate_started - compile_started:.1f} s, simulation {finished - simulate_started:.1f} s, "
          f"in all {finished - started:.1f} s")
    if failures:
        print(f"scan shift: {failures} failures")
        return 1
    print(f"scan shift: {len(names)} chains pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("scan shift: 1 failures")
        sys.exit(1)
