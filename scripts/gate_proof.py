#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

GATE = "xb_clock_gate"

# UNITS
# Each unit is proved flat against the same unit of the reference RTL. The tile holds every
# gate of its level, and the top's gates sit in three modules of their own.
UNITS = ("xb_tile", "xb_top_tile_port", "xb_top_cfg_bridge", "xb_top_apb_slave")

# Tile modules whose gate enables depend on their own ports alone, for quicker runs. The other
# tile enables rest on how the allocator drives its neighbours, so they are proved in the tile.
PARTS = ("xb_tile_regs", "xb_tile_allocator")


class ProofError(Exception):
    pass


def run_yosys(script, log, timeout):
    command = ["yosys", "-q", "-l", log, "-s", script]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys ran out of time after {timeout} s, see {log}")
    except OSError as error:
        raise ProofError(f"cannot run yosys: {error}")
    return result.returncode, result.stdout


def elaborate(unit, rtl, models, json_path, work, timeout):
    sources = sorted(path for path in glob.glob(os.path.join(rtl, "*.v")) if os.path.basename(path) != GATE + ".v")
    sources += models
    wrapper = os.path.join(rtl, GATE + ".v")
    if not sources or not os.path.exists(wrapper):
        raise ProofError(f"no RTL or no {GATE}.v in {rtl}")
    script = os.path.join(work, os.path.basename(json_path) + ".ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {wrapper}\n")
        handle.write("read_verilog " + " ".join(sources) + "\n")
        handle.write(f"hierarchy -top {unit}\nproc\nflatten\nopt_clean\nwrite_json {json_path}\n")
    code, output = run_yosys(script, json_path + ".log", timeout)
    if code != 0:
        raise ProofError(f"yosys could not read {unit} from {rtl}:\n{output.strip()}")


def gates_to_enables(json_path, unit, out_path, drop_scan):
    """Each flop behind a clock gate becomes a flop on the gate's clock with the gate's enable."""
    with open(json_path) as handle:
        design = json.load(handle)
    module = design["modules"].get(unit)
    if module is None:
        raise ProofError(f"{json_path} has no module {unit}")
    cells = module["cells"]
    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        for pin in ("clk", "enable", "test_enable", "gated_clk"):
            if len(pins.get(pin, [])) != 1:
                raise ProofError(f"clock gate {name} has no single-bit {pin}")
        gated[pins["gated_clk"][0]] = (pins["clk"][0], pins["enable"][0], name)
        del cells[name]
    # A gate whose clock leaves the unit (the tile clock at the top) is compared as an AND of its
    # clock and enable.
    for port in module["ports"].values():
        for bit in port["bits"]:
            if bit in gated:
                clock, enable, name = gated.pop(bit)
                cells[name] = {"hide_name": 0, "type": "$and", "attributes": {},
                               "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                                              "Y_WIDTH": "1"},
                               "port_directions": {"A": "input", "B": "input", "Y": "output"},
                               "connections": {"A": [clock], "B": [enable], "Y": [bit]}}
    for _, parent, name in gated.values():
        if parent in gated:
            raise ProofError(f"clock gate {name} is clocked by another gate")
    # The enable becomes a hold mux in front of the flop rather than a flop enable, so that each
    # register's own value enters its next state through a compared signal and every register
    # is proved from one step.
    flops = 0
    next_bit = 1 + max(bit for cell in cells.values() for pin in cell["connections"].values() for bit in pin
                       if isinstance(bit, int))
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        used = [pin for pin, bits in pins.items() if any(bit in gated for bit in bits)]
        if not used:
            continue
        if cell["type"] != "$dff" or used != ["CLK"]:
            raise ProofError(f"{cell['type']} {name} takes a gated clock on {', '.join(used)}; only plain flops are modelled")
        clock, enable, _ = gated[pins["CLK"][0]]
        width = len(pins["Q"])
        held = list(range(next_bit, next_bit + width))
        next_bit += width
        cells[name + "$hold"] = {"hide_name": 1, "type": "$mux", "attributes": {},
                                 "parameters": {"WIDTH": format(width, "b")},
                                 "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                                 "connections": {"A": list(pins["Q"]), "B": list(pins["D"]), "S": [enable], "Y": held}}
        pins["CLK"] = [clock]
        pins["D"] = held
        flops += width
    # Scan is held off, as in the netlist proofs, so scan_en reaches nothing once the gates are
    # enables and is dropped where the reference unit has no such port.
    if drop_scan:
        bits = module["ports"].get("scan_en", {}).get("bits", [])
        if any(bit in bits for cell in cells.values() for pin in cell["connections"].values() for bit in pin):
            raise ProofError(f"scan_en of {unit} reaches more than its clock gates")
        module["ports"].pop("scan_en", None)
    for name in [name for name, item in design["modules"].items() if name != unit]:
        del design["modules"][name]
    with open(out_path, "w") as handle:
        json.dump(design, handle)
    return len(gated), flops


def read_ports(json_path, unit):
    with open(json_path) as handle:
        return set(json.load(handle)["modules"][unit]["ports"])


def prove(unit, gold, gate, work, timeout):
    script = os.path.join(work, "equiv.ys")
    log = os.path.join(work, "equiv.log")
    with open(script, "w") as handle:
        handle.write(f"read_json {gold}\nrename {unit} gold\n")
        handle.write(f"read_json {gate}\nrename {unit} gate\n")
        handle.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
        handle.write("equiv_struct\nequiv_simple\nequiv_induct\nequiv_status\n")
    code, output = run_yosys(script, log, timeout)
    with open(log) as handle:
        text = handle.read()
    status = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", text)
    if code != 0 or status is None:
        raise ProofError(f"the proof of {unit} ended without a verdict, see {log}:\n{output.strip()[-2000:]}")
    total, proven, unproven = (int(value) for value in status.groups())
    missed = [name + bit for name, bit in re.findall(r"Unproven \$equiv \S+: \\(\S+?)_gold( \[\d+\])?", text)]
    return total, proven, unproven, missed


def refute(unit, gold, gate, work, steps, timeout):
    """Search for outputs that differ within a few cycles of the all-zero state."""
    script = os.path.join(work, "refute.ys")
    log = os.path.join(work, "refute.log")
    with open(script, "w") as handle:
        handle.write(f"read_json {gold}\nrename {unit} gold\n")
        handle.write(f"read_json {gate}\nrename {unit} gate\n")
        handle.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n")
        handle.write(f"sat -seq {steps} -prove trigger 0 -set-init-zero -show-outputs miter\n")
    code, output = run_yosys(script, log, timeout)
    with open(log) as handle:
        text = handle.read()
    if code == 0 and "SAT proof finished - model found: FAIL!" in text:
        cycles = [int(cycle) for cycle in re.findall(r"^\s+(\d+) \\trigger\s+1\s", text, re.M)]
        return f"refuted: the outputs differ in cycle {min(cycles) if cycles else '?'} after the all-zero state"
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
        return f"no output differs within {steps} cycles of the all-zero state"
    return f"the search for a difference ended without an answer, see {log}"


def main():
    parser = argparse.ArgumentParser(description="Prove that every clock gate's enable covers each cycle in which "
                                                 "its registers change, against the reference RTL")
    parser.add_argument("--reference", required=True, help="folder of the reference RTL")
    parser.add_argument("--rtl", required=True, help="folder of the gated RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", help="model of a kit cell that the RTL instantiates")
    parser.add_argument("--unit", action="append", choices=UNITS + PARTS,
                        help="units to prove (default: the tile and the three top modules)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each yosys run")
    parser.add_argument("--steps", type=int, default=8, help="cycles searched for a difference when a proof fails")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failed = False
    for unit in args.unit or UNITS:
        work = os.path.join(args.work, unit)
        os.makedirs(work, exist_ok=True)
        start = time.time()
        try:
            counts = {}
            ports = {}
            for side, rtl in (("gold", args.reference), ("gate", args.rtl)):
                raw = os.path.join(work, f"{side}_raw.json")
                elaborate(unit, rtl, args.model or [], raw, work, args.timeout)
                ports[side] = read_ports(raw, unit)
                extra = ports[side] - ports.get("gold", ports[side])
                if extra - {"scan_en"}:
                    raise ProofError(f"ports {', '.join(sorted(extra))} are not in the reference {unit}")
                counts[side] = gates_to_enables(raw, unit, os.path.join(work, f"{side}.json"), "scan_en" in extra)
            total, proven, unproven, missed = prove(unit, os.path.join(work, "gold.json"),
                                                    os.path.join(work, "gate.json"), work, args.timeout)
        except ProofError as error:
            print(f"FAIL {unit}: {error}")
            failed = True
            continue
        seconds = time.time() - start
        gates, flops = counts["gate"]
        summary = (f"{unit}: {gates} gates over {flops} flops (reference {counts['gold'][0]} over {counts['gold'][1]}), "
                   f"{proven} of {total} compared signals proved in {seconds:.0f} s")
        if unproven or total == 0:
            failed = True
            print(f"FAIL {summary}, {unproven} unproven")
            for signal in missed[:8]:
                print(f"  unproven {signal}")
            if len(missed) > 8:
                print(f"  and {len(missed) - 8} more")
            try:
                print("  " + refute(unit, os.path.join(work, "gold.json"), os.path.join(work, "gate.json"), work,
                                    args.steps, args.timeout))
            except ProofError as error:
                print(f"  {error}")
        else:
            print(f"PASS {summary}")
    print("FAIL gate enables" if failed else "PASS gate enables: every register holds what the reference holds")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
