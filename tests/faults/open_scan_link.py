# deliberate test bug: the scan input of one flop in the middle of chain 7 is left open in a
# copy of the routed netlist, so that chain no longer shifts
import os
import re
import sys
from pathlib import Path

CHAIN = 7

netlist = Path(sys.argv[1])
chain_file = Path(sys.argv[2])

# middle flop of the chain
flops = [line.split()[3] for line in chain_file.read_text().splitlines() if line.split()[0] == str(CHAIN)]
if not flops:
    sys.exit(f"no chain {CHAIN} in {chain_file}")
flop = flops[len(flops) // 2]

# open its SI pin
text = netlist.read_text()
pattern = re.compile(r"(\s\\" + re.escape(flop) + r"\s+\([^;]*?\.SI\()([^)]*)(\))")
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"{len(matches)} scan inputs found for {flop} in {netlist}")
text = pattern.sub(r"\1\3", text)

# a new file, so that a hard link to the signed-off netlist is left alone
temporary = netlist.with_name(netlist.name + ".fault")
temporary.write_text(text)
os.replace(temporary, netlist)
print(f"chain {CHAIN} position {len(flops) // 2}: SI of {flop} opened (was {matches[0][1]})")
