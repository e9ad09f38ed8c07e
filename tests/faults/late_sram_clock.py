#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
sram = sys.argv[2] if len(sys.argv) > 2 else "u_spectrum.u_s3.u_ram"
stages = 3
text = open(path).read()

# CHAIN CELLS
place = re.search(r"^\s*- %s_clock_buffer \S+ \+ PLACED \( (\d+) (\d+) \) (\S+) ;" % re.escape(sram), text, re.M)
if not place:
    sys.exit("no clock buffer of %s in %s" % (sram, path))
x, y, orient = place.groups()
cells = ["    - fault_delay_%d BUFx2_ASAP7_75t_R + PLACED ( %s %s ) %s ;" % (k, x, y, orient) for k in range(stages)]
components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text.replace(components.group(0), "COMPONENTS %d ;" % (int(components.group(1)) + stages), 1)
end = text.index("END COMPONENTS")
text = text[:end] + "\n".join(cells) + "\n" + text[end:]

# CHAIN NETS
pin = "( %s clk )" % sram
if text.count(pin) != 1:
    sys.exit("expected one connection of %s clk" % sram)
text = text.replace(pin, "( fault_delay_0 A )", 1)
nets = []
for k in range(stages):
    load = "( fault_delay_%d A )" % (k + 1) if k + 1 < stages else pin
    nets.append("    - fault_delay_net_%d ( fault_delay_%d Y ) %s + USE CLOCK ;" % (k, k, load))
count = re.search(r"^NETS (\d+) ;", text, re.M)
text = text.replace(count.group(0), "NETS %d ;" % (int(count.group(1)) + stages), 1)
end = text.index("END NETS")
text = text[:end] + "\n".join(nets) + "\n" + text[end:]

open(path, "w").write(text)
print("%s clock delayed by %d buffers in %s" % (sram, stages, path))
