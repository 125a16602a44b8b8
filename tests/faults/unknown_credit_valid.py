# deliberate test bug: the output buffer of the credit valid bit of port 5 is fed an unknown in
# a copy of the routed netlist, so that control output stays unknown after reset
import os
import re
import sys
from pathlib import Path

PORT = "cluster05_tx_credit[4]"

netlist = Path(sys.argv[1])

text = netlist.read_text()
pattern = re.compile(r"(\.A\()([^)]*)(\),\s*\.Y\(" + re.escape(PORT) + r"\)\))")
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"{len(matches)} output buffers found for {PORT} in {netlist}")
text = pattern.sub(r"\g<1>1'bx\3", text)

# a new file, so that a hard link to the signed-off netlist is left alone
temporary = netlist.with_name(netlist.name + ".fault")
temporary.write_text(text)
os.replace(temporary, netlist)
print(f"{PORT}: buffer input {matches[0][1]} replaced by 1'bx")
