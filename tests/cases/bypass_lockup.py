#!/usr/bin/env python3
"""Copy a placed DEF with the lockup latch of a chain bypassed: the loads of
the latch output move onto the latch input net, so the chain passes from one
clock to the other without the latch."""
import re
import sys

source, target, latch = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
nets = re.split(r"(?=\n\s*- )", text[start:end])

output_pin = f"( {latch} Q )"
input_pin = f"( {latch} D )"
output_index = next(i for i, net in enumerate(nets) if output_pin in net)
input_index = next(i for i, net in enumerate(nets) if input_pin in net)
connections = re.split(r" \+ |;", nets[output_index])[0]
loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", connections) if pin != output_pin]
if not loads:
    sys.exit(f"bypass_lockup: {latch} drives nothing")
for pin in loads:
    nets[output_index] = nets[output_index].replace(" " + pin, "", 1)
nets[input_index] = nets[input_index].replace(input_pin, input_pin + " " + " ".join(loads), 1)
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
print(f"bypass_lockup: {len(loads)} loads of {latch} moved ahead of it")
