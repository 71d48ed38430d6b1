# Scan flush bench and check

import argparse
import json
import os
import random
import re
import sys

from netlist import NetlistError, instances, plain_name, ports, read_modules

CHAIN_HEADER = ["chain", "position", "instance", "clock"]
SHORTEST_WINDOW = 128
FEWEST_CHANGES = 8
SNAPSHOTS = 4


def read_chains(path):
    """Return {chain: [(instance, clock), ...]} in shift order."""
    if not os.path.isfile(path):
        raise NetlistError(f"chain file {path} is missing")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        raise NetlistError(f"{path}: header is not '{' '.join(CHAIN_HEADER)}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line '{line}'")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise NetlistError(f"{path}:{number}: chain {chain} position {position} "
                               f"follows position {len(entries) - 1}")
        entries.append((plain_name(instance), clock))
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def scan_flops(body):
    return {name for cell, name in instances(body) if cell.startswith("SDFH")}


def compare_flops(label, chains, body, problems):
    """Every scan flop of a module must sit on exactly one chain."""
    on_chains = {}
    for chain, entries in chains.items():
        for instance, _ in entries:
            if instance in on_chains:
                problems.append(f"{label}: {instance} is on chains {on_chains[instance]} and {chain}")
            on_chains[instance] = chain
    flops = scan_flops(body)
    unknown = sorted(set(on_chains) - flops)
    unchained = sorted(flops - set(on_chains))
    for instance in unknown[:10]:
        problems.append(f"{label}: chain {on_chains[instance]} names {instance}, "
                        "which is no scan flop of the netlist")
    for instance in unchained[:10]:
        problems.append(f"{label}: scan flop {instance} is on no chain")
    if len(unknown) > 10 or len(unchained) > 10:
        problems.append(f"{label}: {len(unknown)} unknown and {len(unchained)} unchained flops in all")
    print(f"scan flush: {label}: {len(flops)} scan flops in the netlist, "
          f"{len(on_chains)} on {len(chains)} chains")


def expected_lengths(width, chains, tile_chains, problems):
    expected = {}
    clocks = {}
    for chain in sorted(chains):
        if chain >= width:
            problems.append(f"chain {chain} has no port (scan_in is {width} bits wide)")
    if tile_chains is None:
        for port in range(width):
            if port not in chains:
                problems.append(f"scan_out[{port}] has no chain in the chain file")
                continue
            expected[port] = len(chains[port])
            clocks[port] = sorted({clock for _, clock in chains[port]})
        return expected, clocks

    # Add the tile's chain to any spine flops on the same port
    banks = (width - 4) // 4
    if width != 4 * banks + 4:
        problems.append(f"scan_in is {width} bits wide, not 4 * BANKS + 4")
    for chain in sorted(tile_chains):
        if chain >= 4:
            problems.append(f"tile chain {chain} has no tile port")
    for port in range(width):
        tile = tile_chains.get(port % 4) if port < 4 * banks else None
        if port < 4 * banks and tile is None:
            problems.append(f"scan_out[{port}] runs through tile chain {port % 4}, "
                            "which the tile's chain file lacks")
            continue
        if port >= 4 * banks and port not in chains:
            problems.append(f"scan_out[{port}] has no chain in the chain file")
            continue
        own = chains.get(port, [])
        expected[port] = len(own) + (len(tile) if tile else 0)
        clocks[port] = sorted({clock for _, clock in own + (tile or [])})
    return expected, clocks


def segments(width, chains, tile_chains, tiles):
    """Return {port: [segment, ...]}, each a list of QN paths in shift order."""
    found = {}
    for port in range(width):
        parts = []
        if chains.get(port):
            parts.append([f"dut.\\{name} .QN" for name, _ in chains[port]])
        if tile_chains is not None and port // 4 in tiles:
            tile = tiles[port // 4]
            parts.append([f"dut.\\{tile} .\\{name} .QN" for name, _ in tile_chains[port % 4]])
        found[port] = parts
    return found


def bench(args):
    problems = []
    modules = read_modules(args.netlist)
    if args.level not in modules:
        raise NetlistError(f"no module {args.level} in {' '.join(args.netlist)}")
    top = modules[args.level][1]
    declared = ports(top)
    widths = {name: width for name, _, width in declared}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in widths:
            problems.append(f"{args.level} has no port {name}")
    if problems:
        raise NetlistError("; ".join(problems))
    width = widths["scan_in"]
    if widths["scan_out"] != width:
        problems.append(f"scan_in is {width} bits but scan_out is {widths['scan_out']}")

    # Read the chain files and check them against the netlists
    chains = read_chains(args.chains)
    tile_chains = None
    compare_flops(args.level, chains, top, problems)
    if args.tile_chains:
        tile_chains = read_chains(args.tile_chains)
        if "l2c_tile" not in modules:
            raise NetlistError("no module l2c_tile among the netlists")
        compare_flops("l2c_tile", tile_chains, modules["l2c_tile"][1], problems)
    expected, clocks = expected_lengths(width, chains, tile_chains, problems)
    tiles = {}
    if tile_chains is not None:
        for cell, name in instances(top):
            bank = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", name)
            if cell == "l2c_tile" and bank:
                tiles[int(bank.group(1))] = name
        if sorted(tiles) != list(range((width - 4) // 4)):
            problems.append(f"tile instances g_tile[0..{(width - 4) // 4 - 1}].u_tile not found, "
                            f"only {sorted(tiles)}")
    if problems:
        for problem in problems:
            print(f"scan flush: FAIL: {problem}")
        return 1

    # Write a random pattern for every chain. Flip each input seldom, which cuts
    # the simulation's events and still leaves every delay unambiguous.
    cycles = max(expected.values()) + args.margin
    generator = random.Random(args.seed)
    state = [generator.getrandbits(1) for _ in range(width)]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for _ in range(cycles):
            for port in range(width):
                if generator.random() < args.toggle:
                    state[port] ^= 1
            handle.write("".join(str(state[port]) for port in reversed(range(width))) + "\n")
    order = segments(width, chains, tile_chains, tiles)
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump({"width": width, "cycles": cycles, "expected": expected,
                   "clocks": clocks, "segments": order}, handle)

    # Hold every other input at 0 and the resets inactive. With test_mode high
    # the reset tree takes the pins straight, and scan_en selects SI anyway.
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append("  reg clock = 1'b0;")
    connections = []
    for name, direction, size in declared:
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
        elif re.fullmatch(r"clk_\w+", name):
            connections.append(f".{name}(clock)")
        else:
            value = 1 if name in ("scan_en", "test_mode") or re.fullmatch(r"rst_\w*_n", name) else 0
            lines.append(f"  reg {vector}{name} = {size}'d{value};")
            connections.append(f".{name}({name})")
    # Read every chain flop in its chain's order
    paths = [path for port in range(width) for part in order[port] for path in part]
    dump = ["  task dump_flops;", "    begin", "      $fwrite(peek, \"%0d \", cycle);"]
    for first in range(0, len(paths), 256):
        dump.append("      $fwrite(peek, \"%b\", {" + ", ".join(paths[first:first + 256]) + "});")
    dump += ["      $fwrite(peek, \"\\n\");", "    end", "  endtask", ""]

    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "  integer peek;",
        "",
        f"  {args.level} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Shift at 100 MHz with both clocks in phase",
        "  always #5 clock = ~clock;",
        "",
    ] + dump + [
        "  // Sample the outputs and apply the next bits between edges",
        "  initial begin",
        f"    $readmemb(\"{args.out}/pattern.mem\", pattern);",
        f"    trace = $fopen(\"{args.out}/trace.txt\", \"w\");",
        f"    peek = $fopen(\"{args.out}/flops.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      $fdisplay(trace, \"%b\", scan_out);",
        f"      if (cycle >= {cycles - SNAPSHOTS})",
        "        dump_flops;",
        "      scan_in = pattern[cycle];",
        "      if (cycle % 500 == 0) begin",
        f"        $display(\"scan flush: cycle %0d of {cycles}\", cycle);",
        "        $fflush;",
        "      end",
        "    end",
        "    $fclose(trace);",
        "    $fclose(peek);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(args.out, "scan_flush_tb.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan flush: {len(expected)} chains, longest {max(expected.values())} flops, "
          f"{cycles} shift cycles")
    return 0


def bits(rows, index, width):
    """Return the known-value and known-mask integers of one column, bit t for cycle t."""
    value = 0
    known = 0
    for cycle, row in enumerate(rows):
        character = row[width - 1 - index]
        if character == "1":
            value |= 1 << cycle
        if character in "01":
            known |= 1 << cycle
    return value, known


def follows(source, value, known, delay, inverted, cycles):
    """Count mismatches of the output against the input delayed and maybe inverted."""
    window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    shifted = source << delay
    if inverted:
        shifted = ~shifted
    unknown = window & ~known
    wrong = (shifted ^ value) & window & known
    return bin(wrong).count("1") + bin(unknown).count("1")


def measure(source, value, known, cycles):
    """Return the shortest (delay, inverted) at which the output copies the input."""
    changes = source ^ (source >> 1)
    for delay in range(cycles - SHORTEST_WINDOW + 1):
        # Skip windows in which the input hardly moves, since a stuck output matches them
        if bin(changes & ((1 << (cycles - delay - 1)) - 1)).count("1") < FEWEST_CHANGES:
            break
        for inverted in (False, True):
            if follows(source, value, known, delay, inverted, cycles) == 0:
                return delay, inverted
    return None


def misplaced(paths, rows, pattern_bits):
    """List the flops that don't hold the bit of their chain position."""
    wrong = {}
    for cycle, values in rows:
        for position, path in enumerate(paths):
            source = cycle - 1 - position
            expected = str(((pattern_bits >> source) & 1) ^ ((position + 1) & 1))
            if values[position] != expected:
                wrong.setdefault(path, position)
    return sorted(wrong, key=wrong.get)


def check_order(plan, inputs):
    """Return {port: misplaced flop paths}, trying both orders of spine and tile segments."""
    rows = []
    with open(os.path.join(plan["out"], "flops.txt")) as handle:
        for line in handle:
            cycle, values = line.split()
            rows.append((int(cycle), values))
    total = sum(len(part) for parts in plan["segments"].values() for part in parts)
    if len(rows) != SNAPSHOTS or any(len(values) != total for _, values in rows):
        raise NetlistError(f"flops.txt has {len(rows)} rows, not {SNAPSHOTS} of {total} bits")

    result = {}
    column = 0
    for port in range(plan["width"]):
        parts = plan["segments"][str(port)]
        size = sum(len(part) for part in parts)
        best = None
        for permutation in ([parts] if len(parts) < 2 else [parts, parts[::-1]]):
            paths = [path for part in permutation for path in part]
            reordered = []
            for cycle, values in rows:
                # Reorder the dumped bits to follow this order of the segments
                pieces = {}
                offset = column
                for part in parts:
                    pieces[id(part)] = values[offset:offset + len(part)]
                    offset += len(part)
                reordered.append((cycle, "".join(pieces[id(part)] for part in permutation)))
            wrong = misplaced(paths, reordered, inputs[port])
            if best is None or len(wrong) < len(best):
                best = wrong
        result[port] = best or []
        column += size
    return result


def check(args):
    with open(os.path.join(args.out, "expected.json")) as handle:
        plan = json.load(handle)
    width = plan["width"]
    cycles = plan["cycles"]
    expected = {int(port): length for port, length in plan["expected"].items()}
    with open(os.path.join(args.out, "pattern.mem")) as handle:
        pattern = handle.read().split()
    trace_path = os.path.join(args.out, "trace.txt")
    if not os.path.isfile(trace_path):
        print(f"scan flush: FAIL: no trace {trace_path}")
        return 1
    with open(trace_path) as handle:
        trace = handle.read().split()
    if len(trace) != cycles or any(len(row) != width for row in trace):
        print(f"scan flush: FAIL: the trace has {len(trace)} rows, not {cycles} of {width} bits")
        return 1

    inputs = [bits(pattern, port, width)[0] for port in range(width)]
    plan["out"] = args.out
    order = check_order(plan, inputs)
    failed = 0
    print(f"{'chain':>5}  {'clock':<16}  {'expected':>8}  {'observed':>8}  "
          f"{'X or Z':>6}  {'errors':>6}  {'misplaced':>9}  result")
    for port in range(width):
        length = expected[port]
        value, known = bits(trace, port, width)
        window = ((1 << cycles) - 1) ^ ((1 << length) - 1)
        unknown = bin(window & ~known).count("1")
        errors = follows(inputs[port], value, known, length, length % 2 == 1, cycles)
        changes = inputs[port] ^ (inputs[port] >> 1)
        if bin(changes & ((1 << (cycles - length - 1)) - 1)).count("1") < FEWEST_CHANGES:
            print(f"scan flush: FAIL: the pattern of chain {port} changes too seldom to judge it")
            errors += 1
        found = measure(inputs[port], value, known, cycles)
        observed = "none"
        if found is not None:
            delay, inverted = found
            observed = str(delay) if inverted == (delay % 2 == 1) else f"{delay} inverse"
        result = "PASS" if errors == 0 and not order[port] else "FAIL"
        if result == "FAIL":
            failed += 1

        # Name the input that a broken chain follows instead
        note = ""
        if found is None and errors:
            for other in range(width):
                elsewhere = measure(inputs[other], value, known, cycles) if other != port else None
                if elsewhere is not None:
                    note = f"  (follows scan_in[{other}] after {elsewhere[0]} cycles)"
                    break
        clock = ",".join(plan["clocks"][str(port)])
        print(f"{port:>5}  {clock:<16}  {length:>8}  {observed:>8}  {unknown:>6}  "
              f"{errors:>6}  {len(order[port]):>9}  {result}{note}")
        for path in order[port][:4]:
            name = path[len("dut."):-len(" .QN")].replace(" .", "/").replace("\\", "")
            print(f"{'':>7}not the bit of its position: {name}")

    if failed:
        print(f"scan flush: FAIL: {failed} of {width} chains")
        return 1
    print(f"scan flush: PASS: {width} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["bench", "check"])
    parser.add_argument("--level")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--tile-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--toggle", type=float, default=0.0625)
    args = parser.parse_args()
    if args.step == "bench":
        return bench(args)
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan flush: FAIL: {error}")
        sys.exit(1)
