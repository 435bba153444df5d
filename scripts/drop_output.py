#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a flat netlist with one output port turned into a wire.")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop output: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
if args.port not in ports:
    sys.exit(f"drop output: {args.port} is not a port of {args.top}")
ports.remove(args.port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + args.port + ";", text, count=1)
if count != 1:
    sys.exit(f"drop output: no declaration of the output {args.port}")

with open(args.output, "w") as handle:
    handle.write(text)
