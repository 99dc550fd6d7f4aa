# Broken copy of a netlist, for the shared-reset check's fail case
#
# The reset pin of one flip-flop is moved to the net of another flip-flop's
# live asynchronous reset, so that a flop that the check must pass becomes
# one that it must find.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Give one flip-flop of a netlist another flop's asynchronous reset.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--flop", required=True, help="instance whose reset pin is moved")
parser.add_argument("--reset-from", required=True, help="instance whose reset net it takes")
parser.add_argument("--pin", default="RESET_B")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()


# Find the first instance whose escaped name begins with the given text
def instance_span(name):
    match = re.search(r"\s" + re.escape("\\" + name) + r"(\S*)\s*\((.*?)\);", text, flags=re.S)
    if match is None:
        sys.exit(f"break_netlist: no instance {name}")
    return match


def reset_net(match):
    pin = re.search(r"\." + arguments.pin + r"\(([^)]*)\)", match.group(2))
    if pin is None:
        sys.exit(f"break_netlist: instance has no pin {arguments.pin}")
    return pin


donor = instance_span(arguments.reset_from)
net = reset_net(donor).group(1).strip()
victim = instance_span(arguments.flop)
old = reset_net(victim)

# Rewrite the victim's reset pin
start = victim.start(2) + old.start(1)
end = victim.start(2) + old.end(1)
print(f"break_netlist: {arguments.flop}{victim.group(1)} {arguments.pin} from {old.group(1).strip()} to {net}, "
      f"the reset of {arguments.reset_from}{donor.group(1)}")
with open(arguments.out, "w") as handle:
    handle.write(text[:start] + net + text[end:])
