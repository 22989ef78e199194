#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import cell_models  # noqa: E402

MACROS = [os.path.join(ROOT, "tb", "macros", name) for name in ("fakeregfile_64x64.sv", "ICGx1_ASAP7_75t_R.sv")]
CLOCKS = ("clk", "reg_clk")
EXTRA_CYCLES = 256

COMPILE_NOTES = re.compile(r": sorry: ifnone with an edge-sensitive path is not supported\.$")
# The SRAMs' enables and addresses come from scan flops, so during shift they read
# and write at random and now and then hit one word at one edge. The model reports
# each such collision, which says nothing about the chains.
LINES = {
    "chain": re.compile(r"^SCAN CHAIN (\d+) length (\d+) first_known (-?\d+) compared (\d+) mismatches (\d+) unknown (\d+)$"),
    "done": re.compile(r"^SCAN DONE cycles (\d+)$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$"),
    "collision": re.compile(r"^ERROR: \S+/fakeregfile_64x64\.sv:\d+: fakeregfile_64x64: read and write of word \d+ at one edge$"),
    "scope": re.compile(r"^\s+Time: \d+\s+Scope: \S+$"),
}


# CHAINS
# Each chain as (length in flops, inversion), a hardened block's chain counted by the
# block's own record.
def read_chains(path, block_chains=None):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append([0, 0])
        elif len(words) == 4 and words[1] in ("flop", "lockup", "block"):
            if words[1] == "flop":
                chains[-1][0] += 1
                chains[-1][1] ^= int(words[3])
            elif words[1] == "block":
                index = int(re.search(r"scan_in\\?\[(\d+)\\?\]$", words[2]).group(1))
                if block_chains is None or index >= len(block_chains):
                    raise ValueError(f"{path}: no record of block chain {words[2]}")
                chains[-1][0] += block_chains[index][0]
                chains[-1][1] ^= block_chains[index][1] ^ int(words[3])
        else:
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return [tuple(chain) for chain in chains]


# write_verilog leaves out the connection of an input port to a net of another name
# (scan_in[0] to scan_chain_0_in), so those are added as assignments.
def write_netlist(odb, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    ports = os.path.join(work, "input_nets.txt")
    open(script, "w").write(f"""read_db {odb}
write_verilog {netlist}
set record [open {ports} w]
foreach bterm [[ord::get_db_block] getBTerms] {{
  set net [$bterm getNet]
  if {{[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne [$bterm getName]}} {{
    puts $record "[$bterm getName] [$net getName]"
  }}
}}
close $record
""")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist) or not os.path.exists(ports):
        raise RuntimeError(f"openroad could not write {netlist}: {result.stderr.strip()[-300:]}")
    text = open(netlist).read()
    assignments = []
    for line in open(ports):
        port, net = line.split()
        net = net if re.fullmatch(r"[A-Za-z_]\w*", net) else f"\\{net} "
        if not re.search(rf"^\s*assign {re.escape(net)}\s*=", text, re.M):
            assignments.append(f" assign {net} = {port};\n")
    end = text.index("endmodule")
    open(netlist, "w").write(text[:end] + "".join(assignments) + text[end:])
    return len(assignments)


def read_ports(netlist, top):
    text = open(netlist).read()
    body = re.search(rf"^module {top} \(.*?^endmodule", text, re.M | re.S)
    if not body:
        raise RuntimeError(f"{netlist} has no module {top}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", body.group(0), re.M):
        ports.append((direction, int(msb or 0) - int(lsb or 0) + 1, name))
    return ports


# TESTBENCH
# Shift mode with both clocks in step. scan_in is driven while the clock is low and
# scan_out is sampled just before the next rising edge, so the bit driven in cycle i
# must appear in the sample of cycle i + length, inverted once for every SDFH.
def write_bench(path, top, ports, chains):
    count = len(chains)
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;",
             f"  localparam int CHAINS = {count};", f"  localparam int CYCLES = {cycles};",
             "  logic clk = 1'b0;"]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in CLOCKS:
            connections.append(f".{name}(clk)")
            continue
        if direction == "input":
            value = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "reg_rst_n": "1'b1"}.get(name, "'0")
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [f"  {top} dut ({', '.join(connections)});", "",
              "  int length [CHAINS];", "  bit inverts [CHAINS];"]
    for c, (length, inverts) in enumerate(chains):
        lines.append(f"  initial begin length[{c}] = {length}; inverts[{c}] = {inverts}; end")
    lines += """
  logic [CHAINS-1:0] pattern [CYCLES];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int seed = 1;

  initial begin
    for (int i = 0; i < CYCLES; i++) begin
      pattern[i] = $random(seed);
    end
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
    end
    #1;
    for (int i = 0; i < CYCLES; i++) begin
      scan_in = pattern[i];
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
          if (i >= length[c]) unknown[c]++;
        end else begin
          if (first_known[c] < 0) first_known[c] = i;
          if (i >= length[c]) begin
            compared[c]++;
            if (scan_out[c] !== (pattern[i - length[c]][c] ^ inverts[c])) mismatches[c]++;
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN CHAIN %0d length %0d first_known %0d compared %0d mismatches %0d unknown %0d",
               c, length[c], first_known[c], compared[c], mismatches[c], unknown[c]);
    end
    $display("SCAN DONE cycles %0d", CYCLES);
    $finish;
  end
endmodule""".splitlines()
    open(path, "w").write("\n".join(lines) + "\n")


def simulate(work, top, netlists, chains):
    faults = []
    ports = read_ports(netlists[0], top)
    names = {name for _, _, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "clk"):
        if needed not in names:
            return [f"{top} has no port {needed}"]
    bench = os.path.join(work, "scan_flush_tb.sv")
    write_bench(bench, top, ports, chains)
    cells = os.path.join(work, "asap7_cells.v")
    cell_models.write_models(cells)

    image = os.path.join(work, "scan_flush.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image, cells] + MACROS + netlists + [bench]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        if not COMPILE_NOTES.search(line):
            faults.append(f"iverilog: {line}")
    if result.returncode != 0 or faults:
        return faults or [f"iverilog exit {result.returncode}"]

    log = os.path.join(work, "scan_flush.log")
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        return ["vvp timed out"]
    open(log, "w").write(result.stdout + result.stderr)
    reported = set()
    done = False
    collisions = 0
    for line in (result.stdout + result.stderr).splitlines():
        kind = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
        if kind is None:
            faults.append(f"unparsed line: {line}")
        elif kind == "chain":
            c, length, first, compared, mismatches, unknown = (int(value) for value in LINES["chain"].match(line).groups())
            reported.add(c)
            print(f"chain {c}: {length} flops, inverts {chains[c][1]}, first known at cycle {first}, "
                  f"{compared} bits compared, {mismatches} wrong, {unknown} unknown")
            if first != length or mismatches or unknown or compared < EXTRA_CYCLES:
                faults.append(f"chain {c} of {length} flops: first known at cycle {first}, "
                              f"{mismatches} of {compared} bits wrong, {unknown} unknown")
        elif kind == "done":
            done = True
        elif kind == "collision":
            collisions += 1
    if collisions:
        print(f"{collisions} SRAM read and write collisions during shift")
    if result.returncode != 0:
        faults.append(f"vvp exit {result.returncode}")
    if not done or reported != set(range(len(chains))):
        faults.append(f"incomplete log {os.path.relpath(log, ROOT)}")
    return faults


def copy_in(source, target):
    if not (os.path.exists(target) and os.path.samefile(source, target)):
        shutil.copyfile(source, target)


def prepare(level, odb, chains_path, partition_odb, partition_chains, work):
    os.makedirs(work, exist_ok=True)
    needed = [odb, chains_path] + ([partition_odb, partition_chains] if level == "xc_top" else [])
    for path in needed:
        if not path or not os.path.exists(path):
            raise FileNotFoundError(path)
    netlists = []
    for source, name in ((odb, level), (partition_odb if level == "xc_top" else None, "xc_port")):
        if source:
            copy = os.path.join(work, f"{name}.odb")
            copy_in(source, copy)
            netlists.append(os.path.join(work, f"{name}.v"))
            added = write_netlist(copy, netlists[-1], work)
            print(f"{os.path.relpath(netlists[-1], ROOT)} written from {os.path.relpath(source, ROOT)}, "
                  f"{added} input ports joined to their nets")
    block_chains = None
    if level == "xc_top":
        copy_in(partition_chains, os.path.join(work, "xc_port_scan_chains.txt"))
        block_chains = read_chains(os.path.join(work, "xc_port_scan_chains.txt"))
    copy_in(chains_path, os.path.join(work, "scan_chains.txt"))
    chains = read_chains(os.path.join(work, "scan_chains.txt"), block_chains)
    return netlists, chains


def report(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print("scan flush: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# SELF-TEST
# A chain record one flop short, and a netlist with one scan input tied low, must fail.
def self_test(level, netlists, chains, work):
    cases = []
    short = list(chains)
    short[0] = (short[0][0] - 1, short[0][1] ^ 1)
    cases.append(("chain 0 recorded one flop short", netlists, short))

    broken = os.path.join(work, "selftest_tied", os.path.basename(netlists[0]))
    os.makedirs(os.path.dirname(broken), exist_ok=True)
    text = open(netlists[0]).read()
    inputs = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text)]
    if not inputs:
        return 1
    middle = inputs[len(inputs) // 2]
    open(broken, "w").write(text[:middle.start()] + ".SI(1'b0)" + text[middle.end():])
    cases.append((f"scan input of flop {len(inputs) // 2} tied low", [broken] + netlists[1:], chains))

    wrong = 0
    for label, case_netlists, case_chains in cases:
        case_work = os.path.join(work, "selftest_" + re.sub(r"\W+", "_", label))
        os.makedirs(case_work, exist_ok=True)
        faults = simulate(case_work, level, case_netlists, case_chains)
        print(f"self-test {label}: {'fails' if faults else 'passes'} ({'ok' if faults else 'WRONG'}); {faults[:1]}")
        wrong += not faults
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("xc_port", "xc_top"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", help="default: scan_chains.txt beside the database")
    parser.add_argument("--partition-odb", help="xc_top: the partition's database")
    parser.add_argument("--partition-chains", help="xc_top: default scan_chains.txt beside it")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    chains_path = arguments.chains or os.path.join(os.path.dirname(arguments.odb), "scan_chains.txt")
    partition_chains = arguments.partition_chains or (
        os.path.join(os.path.dirname(arguments.partition_odb), "scan_chains.txt") if arguments.partition_odb else None)
    work = os.path.join(ROOT, "build", "checks", "scan_flush", arguments.level)
    try:
        netlists, chains = prepare(arguments.level, arguments.odb, chains_path,
                                   arguments.partition_odb, partition_chains, work)
    except (FileNotFoundError, RuntimeError, ValueError) as error:
        return report([f"{error}" + (" is missing" if isinstance(error, FileNotFoundError) else "")])
    print(f"{arguments.level}: {len(chains)} chains of {min(c[0] for c in chains)} to {max(c[0] for c in chains)} flops "
          f"from {os.path.relpath(arguments.odb, ROOT)}")
    if arguments.self_test:
        return self_test(arguments.level, netlists, chains, work)
    return report(simulate(work, arguments.level, netlists, chains))


if __name__ == "__main__":
    sys.exit(main())
