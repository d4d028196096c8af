#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff"))
import netlist  # noqa: E402

FLOP = re.compile(r"^(ASYNC_)?S?DFF|^SDF")
GATE = re.compile(r"^ICGx\w*_ASAP7")
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")

# REASONS
# Level, bank (a pattern over the register name with bit and copy indices as [*]), class and
# reason for every register bank that is clocked without a gate. Classes:
#   cycle      the bank takes a new value in nearly every cycle, or its enable is its whole cone
#   small      too few flops share one enable for a gate, which is about a flop's size, to pay
#   sync       synchronizer stages, which must see every edge
#   candidate  a bank-wide enable exists and the bank could be gated
REASONS = """
tile | age_ref[*] | cycle | copy of age_now, which steps in every cycle at AGE_TICK = 0
tile | age_limit[*] | cycle | age_now - 511, follows age_now in every cycle
tile | stage_select | small | one flop, the registered route strap
tile | g_input[*].u_input.entry_valid[*] | cycle | entry occupancy, written by every arrival and grant
tile | g_input[*].u_input.entry_sat[*] | small | one saturated bit per entry, each with its own enable
tile | g_input[*].u_input.entry_next[*] | small | 2-bit link of one entry, each entry with its own enable
tile | g_input[*].u_input.head_index[*] | cycle | queue heads, reloaded from the free slot while their queue is empty; a gate on that compare kept unknown heads unknown in four-state netlist simulation
tile | g_input[*].u_input.head_valid[*] | cycle | queue state, written in every cycle
tile | g_input[*].u_input.settled[*] | cycle | registered head valid, written in every cycle
tile | g_input[*].u_input.open_packet | small | packet tracking, one flop per input
tile | g_input[*].u_input.open_left[*] | small | packet tracking, two flops per input
tile | g_input[*].u_input.owed[*] | small | 4-bit pending-credit counter per input
tile | g_output[*].u_output.count[*] | cycle | credit count, moved by every grant and returned credit
tile | g_output[*].u_output.out_valid | cycle | output valid, a new value in every cycle
tile | u_allocator.g_input[*].u_compare.greater[*] | cycle | age compares, recomputed in every cycle and left ungated, because an enable on head changes alone can deadlock an output (design review, finding P1)
tile | u_allocator.g_input[*].u_compare.equal[*] | cycle | age compares, recomputed in every cycle and left ungated, because an enable on head changes alone can deadlock an output (design review, finding P1)
tile | u_allocator.g_output[*].u_compare.greater[*] | cycle | age compares, recomputed in every cycle and left ungated, because an enable on head changes alone can deadlock an output (design review, finding P1)
tile | u_allocator.g_output[*].u_compare.equal[*] | cycle | age compares, recomputed in every cycle and left ungated, because an enable on head changes alone can deadlock an output (design review, finding P1)
tile | u_allocator.g_input[*].u_priority.recent[*] | small | LRG matrix, each bit with its own enable (a grant of its pair); a gate on any grant missed its enable's setup after the first tree
tile | u_allocator.g_output[*].u_priority.recent[*] | small | LRG matrix, each bit with its own enable (a grant of its pair); a gate on any grant missed its enable's setup after the first tree
tile | u_allocator.held[*] | small | one flop per output
tile | u_allocator.claimed[*] | small | one flop per output
tile | u_allocator.locked[*] | small | one flop per input
tile | u_allocator.lock_left[*] | small | two flops per input, counting the flits of a granted packet
tile | u_allocator.lock_voq[*] | cycle | loaded in every cycle in which its input holds no packet
tile | u_regs.blocked_seen[*] | cycle | delayed blocked flags, a new value in every cycle
tile | u_regs.error[*] | small | sticky error bits, each set by its own event
tile | u_regs.idle | small | one flop
tile | u_regs.cfg_ack | small | one flop
top | g_edge[*].u_cl_req.valid_q | cycle | port valid, a new value in every cycle
top | g_edge[*].u_cl_rsp.valid_q | cycle | port valid, a new value in every cycle
top | g_edge[*].u_sl_req.valid_q | cycle | port valid, a new value in every cycle
top | g_edge[*].u_sl_rsp.valid_q | cycle | port valid, a new value in every cycle
top | g_edge[*].u_cl_req.credit_q | cycle | credit pulse, a new value in every cycle
top | g_edge[*].u_cl_rsp.credit_q | cycle | credit pulse, a new value in every cycle
top | g_edge[*].u_sl_req.credit_q | cycle | credit pulse, a new value in every cycle
top | g_edge[*].u_sl_rsp.credit_q | cycle | credit pulse, a new value in every cycle
top | g_edge[*].u_cl_req.flits_left[*] | small | packet tracking, two flops per port
top | g_edge[*].u_sl_rsp.flits_left[*] | small | packet tracking, two flops per port
top | g_link[*].u_req.u_source_stage.valid_q | cycle | link valid, a new value in every cycle
top | g_link[*].u_req.u_target_stage.valid_q | cycle | link valid, a new value in every cycle
top | g_link[*].u_rsp.u_source_stage.valid_q | cycle | link valid, a new value in every cycle
top | g_link[*].u_rsp.u_target_stage.valid_q | cycle | link valid, a new value in every cycle
top | g_link[*].u_req.u_source_stage.credit_q | cycle | credit pulse, a new value in every cycle
top | g_link[*].u_req.u_target_stage.credit_q | cycle | credit pulse, a new value in every cycle
top | g_link[*].u_rsp.u_source_stage.credit_q | cycle | credit pulse, a new value in every cycle
top | g_link[*].u_rsp.u_target_stage.credit_q | cycle | credit pulse, a new value in every cycle
top | g_tile_port[*].u_port.age_now_q[*] | cycle | tile copy of the age counter, which steps in every cycle at AGE_TICK = 0
top | g_tile_port[*].u_port.tile_rst_q | small | one flop per tile
top | g_tile_port[*].u_port.cfg_req_q | small | one flop per tile
top | g_tile_port[*].u_port.cfg_ack_q | small | one flop per tile
top | g_tile_port[*].u_port.idle_q | small | one flop per tile
top | u_age_counter.count[*] | cycle | the age counter, which steps in every cycle at AGE_TICK = 0
top | u_age_counter.divider_count[*] | cycle | tick divider, counts in every cycle
top | u_age_counter.request_stamp_q[*] | cycle | stamping copy of the age counter
top | u_age_counter.reply_stamp_q[*] | cycle | stamping copy of the age counter
top | u_core_reset_sync.u_sync.stage* | sync | reset synchronizer
top | u_apb_reset_sync.u_sync.stage* | sync | reset synchronizer
top | u_power_ctrl.u_power_good_sync.stage* | sync | power-good synchronizer
top | u_apb_slave.u_acknowledge_sync.stage* | sync | handshake synchronizer
top | u_apb_slave.u_core_reset_sync.stage* | sync | core reset seen on the APB side
top | u_cfg_bridge.u_request_sync.stage* | sync | handshake synchronizer
top | u_power_ctrl.state_q[*] | small | controller state, 4 flops
top | u_power_ctrl.step_count[*] | cycle | step counter, counts in every cycle of a sequence
top | u_power_ctrl.clamps_open_q[*] | small | one copy per tile
top | u_power_ctrl.*_q | small | controller outputs and flags, one flop each
top | u_cfg_bridge.state_q[*] | small | bridge state, 2 flops
top | u_cfg_bridge.cfg_req_q[*] | small | one strobe per tile
top | u_cfg_bridge.acknowledge_q | small | one flop
top | u_cfg_bridge.request_seen_low | small | one flop
top | u_cfg_bridge.fabric_on_q | small | one flop
top | u_cfg_bridge.power_lost_flag | small | one flop
top | u_cfg_bridge.age_tick_q[*] | small | 8 flops, written only by software
top | u_apb_slave.pready_q | small | one flop
top | u_apb_slave.request_q | small | one flop
"""

CLASSES = ("cycle", "small", "sync", "candidate")


class Reason:
    def __init__(self, level, pattern, kind, text, origin):
        self.level = level
        self.pattern = pattern
        self.kind = kind
        self.text = text
        self.origin = origin
        self.used = 0
        self.regex = pattern_regex(pattern)


def read_reasons(text, origin):
    reasons = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or not all(fields[:3]):
            raise ValueError(f"{origin}:{number}: expected 'level | bank | class | reason': {line!r}")
        level, pattern, kind, reason = fields
        if kind not in CLASSES:
            raise ValueError(f"{origin}:{number}: unknown class {kind!r}")
        reasons.append(Reason(level, pattern, kind, reason, f"{origin}:{number}"))
    return reasons


def pattern_regex(pattern):
    """A bank pattern: [*] stands for itself, any other * for any text."""
    pieces = [".*".join(re.escape(part) for part in piece.split("*")) for piece in pattern.split("[*]")]
    return re.compile(re.escape("[*]").join(pieces) + "$")


def register_name(instance_name):
    return instance_name.split("$", 1)[0]


def bank_of(register):
    return re.sub(r"\[\d+\]", "[*]", register)


def copy_of(register):
    return re.sub(r"\[\d+\]$", "", register)


def top_module(modules):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise netlist.NetlistError(f"expected one top module, found {tops or 'none'}")
    return modules[tops[0]]


class Tracer:
    """Follows a clock pin back through buffers and inverters to a gate, a port or another driver."""

    def __init__(self, graph):
        self.graph = graph
        self.cache = {}

    def root(self, net):
        path = []
        while True:
            if net is None:
                result = ("constant", "")
                break
            if net in self.cache:
                result = self.cache[net]
                break
            path.append(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                result = ("port", net) if net in self.graph.inputs else ("undriven", net)
                break
            instance, pin = driver
            if GATE.match(instance.cell):
                result = ("gate", instance.name)
                break
            inputs = [name for name in instance.pins if name != pin]
            if THROUGH.match(instance.cell) and inputs == ["A"]:
                net = self.graph.net_of(instance, "A")
                continue
            result = ("cell", f"{instance.cell} {instance.name}/{pin}")
            break
        for item in path:
            self.cache[item] = result
        return result


class Level:
    def __init__(self, name, path, macros):
        self.name = name
        self.path = path
        modules = netlist.read(path)
        self.module = top_module(modules)
        self.modules = modules
        graph = netlist.Graph(self.module, {**macros, **modules})
        tracer = Tracer(graph)
        self.banks = {}
        self.gates = set()
        self.flops = 0
        self.gated = 0
        for instance in self.module.instances:
            if not FLOP.match(instance.cell):
                continue
            if "CLK" not in instance.pins:
                raise netlist.NetlistError(f"flop {instance.name} has no CLK pin")
            kind, where = tracer.root(graph.net_of(instance, "CLK"))
            register = register_name(instance.name)
            bank = self.banks.setdefault(bank_of(register), {"gated": 0, "ungated": 0, "copies": set(),
                                                               "gates": set(), "roots": set()})
            bank["copies"].add(copy_of(register))
            self.flops += 1
            if kind == "gate":
                self.gated += 1
                bank["gated"] += 1
                bank["gates"].add(where)
                self.gates.add(where)
            else:
                bank["ungated"] += 1
                bank["roots"].add(where if kind == "port" else f"{kind} {where}")
        self.instances = {}
        for instance in self.module.instances:
            if not netlist.is_kit_cell(instance.cell):
                self.instances[instance.cell] = self.instances.get(instance.cell, 0) + 1


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report_level(level, reasons, out):
    problems = []
    out.append(f"{level.name}: {level.module.name} from {level.path}")
    out.append(f"  flops {level.flops}, behind a clock gate {level.gated} ({percent(level.gated, level.flops):.1f}%), "
               f"from {len(level.gates)} gates")
    if not level.flops:
        problems.append(f"{level.name}: no flops found in {level.path}")

    out.append("")
    out.append("  Gated banks")
    out.append(f"  {'bank':58} {'flops':>6} {'copies':>6} {'gates':>6}")
    for name in sorted(level.banks):
        bank = level.banks[name]
        if bank["gated"]:
            out.append(f"  {name:58} {bank['gated']:>6} {len(bank['copies']):>6} {len(bank['gates']):>6}")

    out.append("")
    out.append("  Ungated banks")
    out.append(f"  {'bank':58} {'flops':>6} {'copies':>6} {'clock':10} {'class':10} reason")
    by_class = {kind: 0 for kind in CLASSES}
    level_reasons = [reason for reason in reasons if reason.level == level.name]
    for name in sorted(level.banks):
        bank = level.banks[name]
        if not bank["ungated"]:
            continue
        roots = ",".join(sorted(bank["roots"]))
        match = next((reason for reason in level_reasons if reason.regex.match(name)), None)
        note = " (partly gated)" if bank["gated"] else ""
        if match is None:
            problems.append(f"{level.name}: no reason for the ungated bank {name} ({bank['ungated']} flops)")
            out.append(f"  {name:58} {bank['ungated']:>6} {len(bank['copies']):>6} {roots:10} {'-':10} "
                       f"NO REASON{note}")
            continue
        match.used += 1
        by_class[match.kind] += bank["ungated"]
        out.append(f"  {name:58} {bank['ungated']:>6} {len(bank['copies']):>6} {roots:10} {match.kind:10} "
                   f"{match.text}{note}")
        if len(bank["roots"]) != 1 or not all(root in level.module.ports for root in bank["roots"]):
            problems.append(f"{level.name}: the bank {name} is clocked from {roots}, not from one clock port")

    out.append("")
    out.append("  Ungated flops by class")
    for kind in CLASSES:
        out.append(f"  {kind:10} {by_class[kind]:>6} ({percent(by_class[kind], level.flops):.1f}% of the flops)")
    for reason in level_reasons:
        if not reason.used:
            problems.append(f"{level.name}: the reason at {reason.origin} ({reason.pattern}) matches no ungated bank")
    out.append("")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, and the reason for each "
                                                 "ungated register bank")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="a level and its gate-level netlist, tile before top")
    parser.add_argument("--reasons", help="table of reasons in place of the built-in one")
    parser.add_argument("--report", help="file for the report, besides standard output")
    args = parser.parse_args()

    try:
        if args.reasons:
            with open(args.reasons) as handle:
                reasons = read_reasons(handle.read(), args.reasons)
        else:
            reasons = read_reasons(REASONS, "built-in table")
        levels = []
        macros = {}
        for item in args.level:
            name, _, path = item.partition("=")
            if not path:
                raise ValueError(f"--level wants NAME=NETLIST, not {item!r}")
            level = Level(name, path, macros)
            macros.update(level.modules)
            levels.append(level)
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"FAIL clock gating: {error}")
        return 1

    out = ["Clock gating by level", ""]
    problems = []
    for level in levels:
        problems.extend(report_level(level, reasons, out))

    # BLOCK TOTAL
    # Each copy of a lower level counts with its own flops. Every tile flop also sits behind the
    # tile's clock gate at the top, which stops the tile only while the fabric is off.
    if len(levels) > 1:
        top = levels[-1]
        flops = top.flops
        gated = top.gated
        for level in levels[:-1]:
            copies = top.instances.get(level.module.name, 0)
            flops += copies * level.flops
            gated += copies * level.gated
            out.append(f"block: {copies} copies of {level.module.name}")
        out.append(f"block: flops {flops}, behind an activity clock gate {gated} ({percent(gated, flops):.1f}%)")
        out.append("")

    for problem in problems:
        out.append(f"FAIL {problem}")
    out.append("FAIL clock gating" if problems else "PASS clock gating: every ungated bank has a reason")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
