#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_path", help="the DEF to damage in place")
mode = parser.add_mutually_exclusive_group(required=True)
mode.add_argument("--remove", action="store_true", help="delete one spare cell and its pins from the nets")
mode.add_argument("--float", action="store_true", help="take one spare input off its tie net")
parser.add_argument("--instance", help="spare_apb_north_nand2_0 to remove, spare_fft_middle_xor2_1 to float")
parser.add_argument("--pin", default="A", help="the input to float")
args = parser.parse_args()

instance = args.instance or ("spare_apb_north_nand2_0" if args.remove else "spare_fft_middle_xor2_1")
text = open(args.def_path).read()
nets = text.find("\nNETS ")
if nets < 0:
    sys.exit(f"spare_fault: no NETS in {args.def_path}")


# Connections are taken out of the NETS section alone, and a line that holds nothing else goes too.
def drop_pins(text, pattern):
    head, tail = text[:nets], text[nets:]
    tail, count = re.subn(r" ?\( " + pattern + r" \)", "", tail)
    tail = re.sub(r"\n[ \t]+(?=\n)", "", tail)
    return head + tail, count


if args.remove:
    # COMPONENT
    component = re.compile(r"^[ \t]*- " + re.escape(instance) + r" [^;]*;\n", re.M)
    found = component.findall(text[:nets])
    if len(found) != 1:
        sys.exit(f"spare_fault: component {instance} found {len(found)} times in {args.def_path}")
    master = found[0].split()[2]
    text = component.sub("", text, count=1)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    nets = text.find("\nNETS ")

    # CONNECTIONS
    text, pins = drop_pins(text, re.escape(instance) + r" \S+")
    open(args.def_path, "w").write(text)
    print(f"spare_fault: {instance} ({master}) removed with its {pins} pins on nets, in {args.def_path}")
else:
    pin = f"( {instance} {args.pin} )"
    start = text.find(pin, nets)
    if start < 0 or text.find(pin, start + 1) >= 0:
        sys.exit(f"spare_fault: expected one connection {pin} in {args.def_path}")
    head = start
    while True:
        head = text.rfind("\n", nets, head)
        if head < 0:
            sys.exit(f"spare_fault: no net holds {pin} in {args.def_path}")
        words = text[head:start].split()
        if words[:1] == ["-"]:
            break
    net = words[1]
    text, _ = drop_pins(text, re.escape(f"{instance} {args.pin}"))
    open(args.def_path, "w").write(text)
    print(f"spare_fault: {instance} pin {args.pin} taken off net {net}, in {args.def_path}")
