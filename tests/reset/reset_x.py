# Reset X bench and check

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from netlist import NetlistError, ansi_ports, ports, read_modules  # noqa: E402

# Hold the resets far longer than the reset tree's three edges, judge the
# outputs from the middle of the reset on, and run well past the 64-cycle tag walk
RESET_CYCLES = 16
CHECK_FROM_CYCLE = 8
RUN_CYCLES = 200

# Data outputs that may be unknown while their valid is low
QUALIFIED = [
    (r"core_rsp_(bank|sharers|tag)", "core_rsp_valid"),
    (r"hdir_rsp_(bank|sharers|tag)", "hdir_rsp_valid"),
    (r"(mesh\d)_tx_(flit|vc)", r"\1_tx_valid"),
    (r"flit_tx_(flit|vc)", "flit_tx_valid"),
    (r"ack_(sharers|victim_tag)", "ack_valid"),
    (r"ack_done_index", "ack_done_valid"),
]

# Outputs that carry no state after reset in this run
UNCHECKED = {
    "ahb_hrdata": "read data, sampled only in a read's data phase, and no transfer is made",
    "scan_out": "scan data, and scan is off",
}


def idle_value(name, width):
    if re.fullmatch(r"\w*_?h?ready", name):
        return (1 << width) - 1
    return 0


def classify(declared):
    widths = {name: width for name, _, width in declared}
    kinds = {}
    for name, direction, width in declared:
        if direction != "output":
            continue
        if name in UNCHECKED:
            kinds[name] = ("unchecked", None)
            continue
        kinds[name] = ("control", None)
        for pattern, qualifier in QUALIFIED:
            if re.fullmatch(pattern, name):
                valid = re.sub(pattern, qualifier, name)
                if valid not in widths:
                    raise NetlistError(f"{name} needs {valid}, which is no port")
                if width % widths[valid]:
                    raise NetlistError(f"{name} is {width} bits, not a multiple of {valid}")
                kinds[name] = ("data", valid)
    return kinds


def bench(args):
    with open(args.design) as handle:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    if args.rtl:
        declared = ansi_ports(args.source, args.level)
    else:
        modules = read_modules(args.source)
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in {' '.join(args.source)}")
        declared = ports(modules[args.level][1])
    kinds = classify(declared)

    clocks = [name for name, direction, _ in declared
              if direction == "input" and name.startswith("clk_")]
    for clock in clocks:
        if clock not in periods:
            raise NetlistError(f"clock {clock} has no period in {args.design}")
    if "clk_l2" not in clocks:
        raise NetlistError(f"{args.level} has no clk_l2")
    resets = [name for name, direction, _ in declared
              if direction == "input" and re.fullmatch(r"rst_\w+_n", name)]
    if not resets:
        raise NetlistError(f"{args.level} has no reset input")
    slowest = max(periods[clock] for clock in clocks)
    reset_ns = RESET_CYCLES * slowest
    check_ns = CHECK_FROM_CYCLE * slowest

    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    connections = []
    outputs = []
    for name, direction, width in declared:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        connections.append(f".{name}({name})")
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
            outputs.append((name, width))
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  reg {vector}{name} = {width}'h{idle_value(name, width):x};")
    lines += [
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {args.level} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Run every clock from time 0, so the registered reset tree can act",
    ]
    for clock in clocks:
        lines.append(f"  always #{periods[clock] / 2:.4f} {clock} = ~{clock};")
    resets_released = " ".join(f"{reset} = 1'b1;" for reset in resets)
    lines += [
        "",
        "  // Hold every reset, release them between edges, and sample between edges",
        "  initial begin",
        f"    trace = $fopen(\"{args.out}/trace.txt\", \"w\");",
        f"    $display(\"reset x: resets low for {reset_ns:.1f} ns\");",
        "    #0.1;",
        "    $fdisplay(trace, \"start 0 %b\", {" + ", ".join(name for name, _ in outputs) + "});",
        "    cycle = 0;",
        f"    while ($realtime < {reset_ns}) begin",
        "      @(negedge clk_l2);",
        f"      if ($realtime >= {check_ns})",
        "        $fdisplay(trace, \"reset %0d %b\", cycle, {" + ", ".join(name for name, _ in outputs) + "});",
        "      cycle = cycle + 1;",
        "    end",
        f"    {resets_released}",
        "    $display(\"reset x: resets released at %0.1f ns\", $realtime);",
        f"    for (cycle = 0; cycle < {RUN_CYCLES}; cycle = cycle + 1) begin",
        "      @(negedge clk_l2);",
        "      $fdisplay(trace, \"run %0d %b\", cycle, {" + ", ".join(name for name, _ in outputs) + "});",
        "    end",
        f"    $display(\"reset x: ran {RUN_CYCLES} cycles of clk_l2 after the release\");",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "reset_x_tb.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "outputs.json"), "w") as handle:
        json.dump({"outputs": outputs, "kinds": kinds}, handle)
    print(f"reset x: {len(outputs)} outputs, clocks {', '.join(clocks)}, "
          f"resets {', '.join(resets)} held for {RESET_CYCLES} cycles of the slowest clock")
    return 0


def check(args):
    with open(os.path.join(args.out, "outputs.json")) as handle:
        plan = json.load(handle)
    outputs = plan["outputs"]
    kinds = plan["kinds"]
    total = sum(width for _, width in outputs)
    trace_path = os.path.join(args.out, "trace.txt")
    if not os.path.isfile(trace_path):
        print(f"reset x: FAIL: no trace {trace_path}")
        return 1

    # Split every sample into its outputs, most significant bit first
    samples = []
    with open(trace_path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("start", "reset", "run") or len(fields[2]) != total:
                print(f"reset x: FAIL: {trace_path}:{number}: unparsed line")
                return 1
            values = {}
            position = 0
            for name, width in outputs:
                values[name] = fields[2][position:position + width]
                position += width
            samples.append((fields[0], int(fields[1]), values))
    phases = {phase for phase, _, _ in samples}
    if phases != {"start", "reset", "run"}:
        print("reset x: FAIL: the trace lacks samples before, in or after reset")
        return 1

    # Registers must start unknown, else this proves nothing
    start = samples.pop(0)[2]
    unknown_at_start = [name for name, _ in outputs if re.search(r"[^01]", start[name])]
    print(f"reset x: {len(unknown_at_start)} of {len(outputs)} outputs unknown before the first edge")
    if not unknown_at_start:
        print("reset x: FAIL: no output starts unknown, so the simulation is not four-state")
        return 1

    print(f"{'output':<22} {'bits':>4}  {'rule':<36} result")
    failed = 0
    for name, width in outputs:
        kind, valid = kinds[name]
        if kind == "unchecked":
            print(f"{name:<22} {width:>4}  {'not checked':<36} {UNCHECKED[name]}")
            continue
        first = None
        excused = 0
        for phase, cycle, values in samples:
            value = values[name]
            unknown = [width - 1 - index for index, bit in enumerate(value) if bit not in "01"]
            if kind == "data":
                excused += 1 if unknown else 0
                # Keep only the bits whose port's valid is not known to be low
                qualifier = values[valid]
                share = width // len(qualifier)
                unknown = [bit for bit in unknown
                           if qualifier[len(qualifier) - 1 - bit // share] != "0"]
            if unknown and first is None:
                first = (phase, cycle, unknown)
        rule = "known" if kind == "control" else f"known while {valid} is high"
        if first is None:
            note = f", X in {excused} samples while {valid} was low" if excused else ""
            print(f"{name:<22} {width:>4}  {rule:<36} PASS{note}")
        else:
            phase, cycle, unknown = first
            where = "in reset" if phase == "reset" else "after release"
            bits = ",".join(str(bit) for bit in sorted(unknown)[:8])
            print(f"{name:<22} {width:>4}  {rule:<36} FAIL: X on bit {bits} "
                  f"at cycle {cycle} {where}")
            failed += 1

    checked = [name for name, _ in outputs if kinds[name][0] != "unchecked"]
    reset_samples = sum(1 for phase, _, _ in samples if phase == "reset")
    print(f"reset x: {len(checked)} outputs checked in {reset_samples} samples in reset "
          f"and {len(samples) - reset_samples} after release")
    if failed:
        print(f"reset x: FAIL: {failed} outputs unknown")
        return 1
    print("reset x: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "check"])
    parser.add_argument("--level")
    parser.add_argument("--design")
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--source", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "bench":
        return bench(args)
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError) as error:
        print(f"reset x: FAIL: {error}")
        sys.exit(1)
