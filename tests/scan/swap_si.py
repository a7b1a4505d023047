import re
import sys

netlist, chain_order, chain, first, second, output = sys.argv[1:]

names = {}
with open(chain_order) as order:
    for line in order:
        number, position, name = line.split(maxsplit=2)
        if number == chain and position in (first, second):
            names[position] = re.sub(r"\\(.)", r"\1", name.strip())
if len(names) != 2:
    sys.exit(f"chain {chain} has no flops at positions {first} and {second}")

text = open(netlist).read()
connections = {}
for position, name in names.items():
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    end = text.find(");", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if start < 0 or not match:
        sys.exit(f"no SI pin on {name}")
    connections[position] = (start + match.start(1), start + match.end(1), match.group(1))

# The later connection in the file is replaced first so that the earlier offsets stay valid.
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(connections.values())
text = text[:second_start] + first_net + text[second_end:]
text = text[:first_start] + second_net + text[first_end:]
with open(output, "w") as copy:
    copy.write(text)
print(f"chain {chain}: SI of {names[first]} and {names[second]} swapped")
