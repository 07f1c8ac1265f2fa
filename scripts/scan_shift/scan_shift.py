#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
MACROS = {name: KIT / "verilog" / f"{name}.v"
          for name in ["fakeram_256x64", "fakeram_256x128", "fakeram7_2048x39", "fakeram7_256x32"]}
MACROS["fakeregfile_64x64"] = ROOT / "tb" / "models" / "fakeregfile_64x64.v"

WALK_BITS = 32
RANDOM_BITS = 64
MARGIN = 64


class CheckFailed(Exception):
    pass


def run(command, log, env=None, timeout=300):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                env=env, timeout=timeout)
    return result.returncode


# ----------------------------------------------------------------------------
# Netlist and traced chains
# ----------------------------------------------------------------------------
def write_netlist(odb, netlist, chain_table, block_table, work):
    if not odb.exists():
        raise CheckFailed(f"missing {odb}")
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist),
               SCAN_CHAIN_TABLE=str(chain_table), SCAN_BLOCK_CHAINS=str(block_table or ""))
    log = work / f"{netlist.stem}.log"
    status = run(["openroad", "-exit", "-no_init", "-threads", "1",
                  str(HERE / "write_netlist.tcl")], log, env)
    if status != 0 or not netlist.exists() or not chain_table.exists():
        lines = [line for line in log.read_text().splitlines() if "scan chain" in line]
        raise CheckFailed(f"netlist or chain trace of {odb} failed (see {log})\n" + "\n".join(lines))


def read_chain_table(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return chains


def read_flow_report(path):
    """Chain lengths from the flow's scan_chains.txt."""
    if not path.exists():
        raise CheckFailed(f"missing {path}")
    lengths = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit():
            lengths[int(fields[0])] = int(fields[2])
    return lengths


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def cell_models(netlists, work):
    masters = set()
    defined = set()
    for netlist in netlists:
        text = netlist.read_text()
        defined.update(re.findall(r"^module\s+(\S+)", text, re.M))
        masters.update(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))
        masters.update(name for name in MACROS if re.search(rf"^\s*{name}\s", text, re.M))

    flavours = sorted({name.rsplit("_", 1)[1] for name in masters if "_ASAP7_75t_" in name})
    vt_names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    liberty = []
    for flavour in flavours:
        if flavour not in vt_names:
            raise CheckFailed(f"unknown cell flavour _{flavour}")
        for group in LIBERTY_GROUPS:
            found = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt_names[flavour]}_TT_nldm_*.lib*"))
            if not found:
                raise CheckFailed(f"no Liberty for {group} {vt_names[flavour]}")
            liberty.append(str(found[0]))

    # Yosys builds each cell from its Liberty function. It leaves the clock
    # gates out, so they get a latch model of their own below.
    library = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    script += f"opt_clean -purge; write_verilog -noattr {library}"
    if run(["yosys", "-q", "-p", script], work / "cells.log") != 0:
        raise CheckFailed(f"yosys could not build cell models (see {work / 'cells.log'})")
    modelled = set(re.findall(r"^module\s+(\S+)\(", library.read_text(), re.M))

    extra = []
    for name in sorted(masters - modelled - defined):
        if PHYSICAL_ONLY.match(name):
            extra.append(f"module {name};\nendmodule\n")
        elif CLOCK_GATE.match(name):
            extra.append((ROOT / "scripts" / "xcheck" / "icg_cell.v").read_text().replace("ICG_CELL", name))
        elif name in MACROS:
            # Memory contents play no part in a shift, so the slow wipe of
            # the whole array on an unknown address is turned off
            source = MACROS[name].read_text().replace("corrupt_mem_on_X_p = 1", "corrupt_mem_on_X_p = 0")
            extra.append(re.sub(r"^\s*specify.*?endspecify\s*$", "", source, flags=re.S | re.M))
        else:
            raise CheckFailed(f"no model for cell {name}")
    other = work / "other_cells.v"
    other.write_text("\n".join(extra))
    return [library, other]


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def pattern(chain):
    """A walking one, a walking zero and random bits, different on every chain."""
    walk = [1 if i == chain % (WALK_BITS // 2) else 0 for i in range(WALK_BITS // 2)]
    walk += [1 - bit for bit in walk]
    rng = random.Random(0x5CA17 + chain)
    return walk + [rng.randint(0, 1) for _ in range(RANDOM_BITS)]


def measure(samples, bits, polarity):
    """The offset and polarity at which the pattern leaves the chain, if any."""
    width = len(bits)
    for offset in range(len(samples) - width + 1):
        window = samples[offset:offset + width]
        for invert in (polarity, 1 - polarity):
            if all(window[i] == str(bits[i] ^ invert) for i in range(width)):
                return offset, invert
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("level", choices=["tmu_slice", "sacele_tmu"])
    parser.add_argument("--odb", type=Path, help="placed database of the level")
    parser.add_argument("--report", type=Path, help="the flow's scan_chains.txt of the level")
    parser.add_argument("--slice-odb", type=Path, help="placed slice database, for the top")
    parser.add_argument("--slice-report", type=Path, help="the slice flow's scan_chains.txt, for the top")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of the database's")
    parser.add_argument("--slice-netlist", type=Path, help="the slice model for the top, instead of its database's")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan_shift")
    args = parser.parse_args()

    level = args.level
    build = ROOT / "build"
    odb = args.odb or build / level / "results" / "3_2_place.odb"
    report = args.report or build / level / "reports" / "scan_chains.txt"
    slice_odb = args.slice_odb or build / "tmu_slice" / "results" / "3_2_place.odb"
    slice_report = args.slice_report or build / "tmu_slice" / "reports" / "scan_chains.txt"
    work = args.work / level
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Netlists and expected chains
    netlists = []
    expected_lengths = read_flow_report(report)
    block_table = None
    if level == "sacele_tmu":
        block_table = work / "tmu_slice_chains.txt"
        slice_netlist = work / "tmu_slice.v"
        write_netlist(slice_odb, slice_netlist, block_table, None, work)
        netlists.append(args.slice_netlist or slice_netlist)
        slice_lengths = read_flow_report(slice_report)
        for s in range(4):
            for c, length in slice_lengths.items():
                expected_lengths.setdefault(4 * s + c, length)
    chain_table = work / f"{level}_chains.txt"
    netlist = work / f"{level}.v"
    write_netlist(odb, netlist, chain_table, block_table, work)
    traced = read_chain_table(chain_table)
    if args.netlist:
        netlist = args.netlist
    netlists.append(netlist)

    chains = max(list(traced) + list(expected_lengths)) + 1
    for chain in range(chains):
        if chain not in expected_lengths:
            raise CheckFailed(f"chain {chain} is not in the flow's report")
        if chain not in traced:
            raise CheckFailed(f"chain {chain} was not traced in the database")
        if traced[chain][0] != expected_lengths[chain]:
            raise CheckFailed(f"chain {chain}: {traced[chain][0]} flops in the database, "
                              f"{expected_lengths[chain]} in the flow's report")

    # Stimulus
    patterns = [pattern(chain) for chain in range(chains)]
    longest = max(length for length, _ in traced.values())
    cycles = longest + WALK_BITS + RANDOM_BITS + MARGIN
    with open(work / "stimulus.txt", "w") as out:
        for t in range(cycles):
            row = [patterns[chain][t] if t < len(patterns[chain]) else 0 for chain in range(chains)]
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Simulation
    models = cell_models(netlists, work)
    defines = ["-DSCAN_TOP"] if level == "sacele_tmu" else []
    binary = work / "sim.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}",
                       *defines, str(HERE / "scan_shift_tb.sv"), *map(str, netlists), *map(str, models)]
    if run(compile_command, work / "compile.log") != 0:
        raise CheckFailed(f"compile failed (see {work / 'compile.log'})")
    response = work / "response.txt"
    response.unlink(missing_ok=True)
    sim_command = ["vvp", "-n", str(binary), f"+stimulus={work / 'stimulus.txt'}", f"+response={response}"]
    try:
        status = run(sim_command, work / "sim.log", timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckFailed("simulation timed out after 600 s")
    if status != 0 or "SCAN DONE" not in (work / "sim.log").read_text():
        raise CheckFailed(f"simulation failed (see {work / 'sim.log'})")
    rows = response.read_text().split()
    if len(rows) != cycles:
        raise CheckFailed(f"{len(rows)} response cycles, {cycles} expected")

    # Verdict
    failures = 0
    print(f"{'chain':<6} {'flops':>6} {'measured':>8}  {'polarity':<9} result")
    for chain in range(chains):
        length, inversions = traced[chain]
        polarity = inversions % 2
        samples = [row[chains - 1 - chain].lower() for row in rows]
        expected = [str(bit ^ polarity) for bit in patterns[chain]]
        expected += [str(polarity)] * (cycles - length - len(expected))
        observed = samples[length:]
        unknown = sum(1 for bit in observed if bit not in "01")
        wrong = [t for t, (got, want) in enumerate(zip(observed, expected)) if got != want]
        offset, invert = measure(samples, patterns[chain], polarity)
        measured = "none" if offset is None else str(offset)
        sense = "-" if offset is None else ("inverted" if invert else "true")
        if not wrong:
            result = "pass"
        else:
            failures += 1
            result = f"FAIL: {len(wrong)} wrong bits from cycle {length + wrong[0]}, {unknown} unknown"
        print(f"{chain:<6} {length:>6} {measured:>8}  {sense:<9} {result}")

    for log in sorted(work.glob("*.log")):
        for line in log.read_text().splitlines():
            if line.startswith("note:"):
                print(f"{log.stem}: {line}")
    print(f"scan shift {level}: {chains} chains, {cycles} cycles, {time.time() - start:.0f} s")
    if failures:
        raise CheckFailed(f"{failures} of {chains} chains wrong")
    print(f"scan shift {level}: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as error:
        print(f"scan shift: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
