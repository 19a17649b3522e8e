#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: swap_inputs.py NETLIST OUTPUT CELL PIN PIN")
source, output, cell, first_pin, second_pin = sys.argv[1:]
text = open(source).read()

instance = re.search(r"^\s*" + re.escape(cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if not instance:
    sys.exit(f"swap_inputs: no instance of {cell} in {source}")

# escaped names end in a space, so a net runs up to the closing parenthesis of its pin
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
nets = {match.group(1): match.group(2) for match in pin_pattern.finditer(instance.group(2))}
if first_pin not in nets or second_pin not in nets:
    sys.exit(f"swap_inputs: {instance.group(1)} lacks pin {first_pin} or {second_pin}")
nets[first_pin], nets[second_pin] = nets[second_pin], nets[first_pin]

def rewire(match):
    if match.group(1) in (first_pin, second_pin):
        return f".{match.group(1)}({nets[match.group(1)]} )"
    return match.group(0)


pins = pin_pattern.sub(rewire, instance.group(2))
start, end = instance.span(2)
open(output, "w").write(text[:start] + pins + text[end:])
print(f"swap_inputs: {cell} {instance.group(1)} has {first_pin} on {nets[first_pin]} and {second_pin} on {nets[second_pin]}")
