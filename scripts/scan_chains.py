#!/usr/bin/env python3
import argparse
import re
import sys

from eco_patch import read_patch


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.split("//")[0].strip()
                group = re.match(r"(\w+)\s*\(([^{]*)\)\s*\{", text)
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if "{" in text:
                    kind = group.group(1) if group else "other"
                    name = group.group(2).strip().strip('"') if group else ""
                    stack.append(kind)
                    stack.extend(["other"] * (text.count("{") - 1))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "clock_gate": False, "flop": False})
                    elif kind == "pin" and cell is not None:
                        pin = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "ff_bank") and cell is not None:
                        cell["flop"] = True
                elif attribute and cell is not None:
                    key, value = attribute.groups()
                    value = value.strip()
                    in_test = "test_cell" in stack
                    if key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                    elif key == "clocked_on" and stack[-1] == "ff":
                        cell["clock"] = re.sub(r"[\s()]", "", value)
                    elif pin is not None and stack[-1] == "pin":
                        if key == "signal_type" and in_test:
                            pin["signal_type"] = value
                        elif not in_test and key in ("direction", "function", "clock_gate_clock_pin",
                                                     "clock_gate_out_pin"):
                            pin[key] = value
                for _ in range(text.count("}")):
                    kind = stack.pop() if stack else None
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
        scan_in = [pin for pin, data in pins.items() if data.get("signal_type") == "test_scan_in"]
        scan_out = [pin for pin, data in pins.items() if data.get("signal_type") == "test_scan_out"]
        if scan_in and scan_out:
            kinds[name] = ("flop", scan_in[0], scan_out[0], cell.get("clock"))
        elif cell["clock_gate"]:
            clock = [pin for pin, data in pins.items() if data.get("clock_gate_clock_pin") == "true"]
            gated = [pin for pin, data in pins.items() if data.get("clock_gate_out_pin") == "true"]
            if clock and gated:
                kinds[name] = ("gate", clock[0], gated[0], None)
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], outputs[0], None)
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                kinds[name] = ("inverter", inputs[0], outputs[0], None)
        if name not in kinds and cell["flop"]:
            kinds[name] = ("plain_flop", None, None, cell.get("clock"))
    return kinds


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens):
    return "".join(token.lstrip("\\") for token in tokens)


def read_netlist(path, top):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
    source = re.sub(r"//[^\n]*", " ", source)
    tokens = TOKEN.findall(source)

    instances = []
    assigns = []
    ports = {}
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = tokens[index + 1]
            while tokens[index] != ";":
                index += 1
        elif token == "endmodule":
            module = None
        elif module != top:
            pass
        elif token in ("input", "output", "inout"):
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                width = (high, low)
                index += 5
            names = []
            while tokens[index] != ";":
                if tokens[index] != ",":
                    names.append(tokens[index].lstrip("\\"))
                index += 1
            for name in names:
                if width is None:
                    ports[name] = direction
                else:
                    step = 1 if width[0] >= width[1] else -1
                    for bit in range(width[1], width[0] + step, step):
                        ports[f"{name}[{bit}]"] = direction
        elif token in ("wire", "reg", "supply0", "supply1"):
            while tokens[index] != ";":
                index += 1
        elif token == "assign":
            end = tokens.index(";", index)
            statement = tokens[index + 1:end]
            split = statement.index("=")
            assigns.append((net_name(statement[:split]), net_name(statement[split + 1:])))
            index = end
        elif re.match(r"\\?[A-Za-z_]", token) and index + 1 < len(tokens):
            cell = token
            index += 1
            if tokens[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += tokens[index] == "("
                    depth -= tokens[index] == ")"
                    if depth == 0:
                        break
                index += 1
            name = tokens[index].lstrip("\\")
            index += 2
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    depth = 1
                    expression = []
                    while True:
                        depth += tokens[index] == "("
                        depth -= tokens[index] == ")"
                        if depth == 0:
                            break
                        expression.append(tokens[index])
                        index += 1
                    if expression and "{" not in expression:
                        connections[pin] = net_name(expression)
                index += 1
            instances.append((cell, name, connections))
            while tokens[index] != ";":
                index += 1
        index += 1
    if not ports:
        sys.exit(f"scan chains: no module {top} in {path}")
    return instances, assigns, ports


def trace(args):
    kinds = classify(read_liberty(args.liberty))
    instances, assigns, ports = read_netlist(args.netlist, args.top)

    # loads and drivers of every net
    loads = {}
    driver = {}
    flops = {}
    scan_in_pin = {}
    plain_flops = []
    for cell, name, connections in instances:
        if cell not in kinds:
            continue
        role, input_pin, output_pin, clock_pin = kinds[cell]
        if role == "plain_flop":
            plain_flops.append(name)
            continue
        if role == "flop":
            flops[name] = (connections.get(output_pin), connections.get(clock_pin))
            scan_in_pin[name] = input_pin
        if input_pin in connections:
            loads.setdefault(connections[input_pin], []).append((role, name, connections.get(output_pin)))
        if output_pin in connections and role != "flop":
            driver[connections[output_pin]] = connections.get(input_pin)
    for target, source in assigns:
        loads.setdefault(source, []).append(("buffer", "assign " + target, target))
        driver[target] = source

    def clock_root(net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if ports.get(net) == "input":
                return net
            net = driver.get(net)
        return None

    def next_stage(net, scan_out):
        frontier = [(net, False)]
        found = []
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if ports.get(net) == "output" and net.startswith(args.scan_out_port + "["):
                found.append(("port", net, inverted))
            for role, name, output in loads.get(net, []):
                if role == "flop":
                    found.append(("flop", name, inverted))
                elif role in ("buffer", "inverter") and output is not None:
                    frontier.append((output, inverted ^ (role == "inverter")))
        return found

    errors = []
    on_chain = set()
    chains = []
    for chain in range(args.chains):
        net = f"{args.scan_in_port}[{chain}]"
        scan_out = f"{args.scan_out_port}[{chain}]"
        if ports.get(net) != "input" or ports.get(scan_out) != "output":
            errors.append(f"chain {chain}: the netlist has no port {net} or {scan_out}")
            continue
        order = []
        inversions = 0
        clocks = set()
        while True:
            found = next_stage(net, scan_out)
            if len(found) != 1:
                names = ", ".join(step[1] for step in found) or "nothing"
                errors.append(f"chain {chain}: after {len(order)} flops the chain reaches {names}")
                order = None
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "port" and name != scan_out:
                errors.append(f"chain {chain}: after {len(order)} flops the chain reaches the output {name}")
                order = None
                break
            if kind == "port":
                break
            if name in on_chain:
                errors.append(f"chain {chain}: {name} is reached a second time")
                order = None
                break
            on_chain.add(name)
            order.append(name)
            net, clock = flops[name]
            clocks.add(clock_root(clock) or "unknown")
            if net is None:
                errors.append(f"chain {chain}: the scan output of {name} is open")
                order = None
                break
        if order is None:
            continue
        if not order:
            errors.append(f"chain {chain}: {net} reaches {scan_out} through no flop")
        if inversions % 2:
            errors.append(f"chain {chain}: the chain inverts its data")
        if len(clocks) > 1:
            errors.append(f"chain {chain}: flops on several clocks ({', '.join(sorted(clocks))})")
        chains.append((chain, order, clocks))

    spares = {name for name in flops if args.spare_prefix and name.startswith(args.spare_prefix)}
    used = set()
    if args.patch:
        try:
            patched = read_patch(args.patch)[1]
        except (OSError, ValueError) as error:
            sys.exit(f"scan chains: {error}")
        names = {name for _, name, _ in instances}
        absent = sorted({cell for cell, _ in patched if cell not in names})
        if absent:
            errors.append(f"{len(absent)} cells that the patch names are not in the netlist, such as {absent[0]}")
        used = {name for name in spares if any(cell == name for cell, _ in patched)}
        stitched = {name for name in used if (name, scan_in_pin[name]) in patched}
        place = {name: (chain, position) for chain, order, _ in chains for position, name in enumerate(order, 1)}
        length = {chain: len(order) for chain, order, _ in chains}
        print(f"{len(used)} spare scan flops connected by the patch, {len(stitched)} of them stitched into a chain by it")
        for name in sorted(used):
            if name in place:
                chain, position = place[name]
                print(f"  {name}: chain {chain}, flop {position} of {length[chain]} from scan_in[{chain}]")
            else:
                print(f"  {name}: on no chain")
        lost = sorted(stitched - on_chain)
        if lost:
            errors.append(f"{len(lost)} spare flops that the patch stitches are on no chain, such as {lost[0]}")
    unused_on_chain = sorted((spares - used) & on_chain)
    if unused_on_chain and args.patch:
        errors.append(f"{len(unused_on_chain)} spare flops that the patch leaves unused on a chain, such as {unused_on_chain[0]}")
    elif unused_on_chain:
        errors.append(f"{len(unused_on_chain)} spare flops on a chain, such as {unused_on_chain[0]}")
    if args.spare_prefix and args.patch:
        print(f"{len(spares - used)} unused spare scan flops ({args.spare_prefix}*) on no chain, as planned")
    elif args.spare_prefix:
        print(f"{len(spares)} spare scan flops ({args.spare_prefix}*) on no chain, as planned")
    off_chain = sorted(set(flops) - on_chain - spares)
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    return chains, errors


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist and prints their lengths.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--plusargs", help="file for the lengths as plusargs of the shift testbench")
    parser.add_argument("--spare-prefix", help="name prefix of the spare flops, which stay out of the chains")
    parser.add_argument("--patch", help="metal-only patch whose spare flops may, and where it stitches them must, be on a chain")
    args = parser.parse_args()
    if args.patch and not args.spare_prefix:
        parser.error("--patch needs --spare-prefix")
    chains, errors = trace(args)

    for chain, order, clocks in chains:
        if order:
            print(f"chain {chain}: {len(order)} flops on {', '.join(sorted(clocks))}, from {order[0]} to {order[-1]}")
    for error in errors:
        print(f"scan chains: {error}", file=sys.stderr)
    if errors or not chains:
        sys.exit(1)
    print(f"{sum(len(order) for _, order, _ in chains)} scan flops on {len(chains)} chains")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for chain, order, _ in chains:
                handle.write(f"+chain_length_{chain}={len(order)}\n")


if __name__ == "__main__":
    main()
