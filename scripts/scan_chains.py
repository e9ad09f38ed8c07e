#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402

SHIFT_ENABLE = "scan_en"

# FILE HEADER
# The chains file is a hand-off view, so its own header says what each line means.
HEADER = """\
# Scan chains of gme_top, written by scripts/scan_chains.py from {netlist}.
# Generated file: do not edit. Lines starting with # are comments.
#
# design gme_top
# shift_enable PORT VALUE        the port and the value that select shift
# chains N                       number of chain records that follow
# chain I scan_in PORT scan_out PORT clock PORT edge rise|fall length N scan_out_inverted 0|1
#   POSITION INSTANCE CELL INVERTED
#
# Each chain line is followed by its flops, position 0 nearest scan_in. A flop captures SI on
# the given edge of the clock port while shift is selected. INVERTED is 1 where the value that
# the flop holds (its D sense, the register value of the RTL) is the complement of the bit that
# was applied at scan_in. scan_out_inverted is 1 where scan_out shows the complement of the
# value held by the last flop. Instance names are those of the netlist, without Verilog escapes.
"""


class ChainError(Exception):
    pass


# POLARITY
# Each hop is traced back from a pin to the flop or port that drives it, through buffers and
# inverters, with the trace of the shift check. A hop that starts at a flop adds the inversion of
# its QN output.
def hop(netlist, net, expected):
    source, inversions = scan_flush.trace_to_port(netlist, net, False)
    if source is None:
        raise ChainError(f"the trace back from {net} ends without a driver")
    if expected.startswith("scan_in["):
        if source != expected:
            raise ChainError(f"the trace back from {net} reaches {source}, not {expected}")
        return inversions % 2
    driver = source.split(" ", 1)[-1]
    if driver != expected:
        raise ChainError(f"the trace back from {net} reaches {source}, not {expected}")
    return (inversions + 1) % 2


def describe(netlist, chain):
    index = chain["index"]
    flops = chain["flops"]
    if not flops:
        raise ChainError(f"chain {index} holds no flop")
    rows = []
    inverted = 0
    previous = f"scan_in[{index}]"
    for position, flop in enumerate(flops):
        inverted ^= hop(netlist, netlist.pin_net(flop, "SI"), previous)
        rows.append((position, flop, netlist.cells[flop], inverted))
        previous = flop
    out_inverted = hop(netlist, netlist.net(f"scan_out[{index}]"), previous)

    # The hops must add up to the inversion of the whole chain, which the shift simulation checks.
    whole = (len(flops) + chain["inverters"]) % 2
    if rows[-1][3] ^ out_inverted != whole:
        raise ChainError(f"chain {index}: the hops give an inversion of {rows[-1][3] ^ out_inverted} "
                         f"from scan_in to scan_out, the whole chain {whole}")

    cells = {netlist.cells[flop][:4] for flop in flops}
    if cells == {"SDFH"}:
        edge = "rise"
    elif cells == {"SDFL"}:
        edge = "fall"
    else:
        raise ChainError(f"chain {index} mixes flop types {sorted(cells)}")
    if chain["domain"].startswith("inverted") or "/" in chain["domain"]:
        raise ChainError(f"chain {index} is clocked from {chain['domain']}")
    return edge, out_inverted, rows


def write_chains(path, netlist_path, chains, described):
    with open(path, "w") as handle:
        handle.write(HEADER.format(netlist=os.path.basename(netlist_path)))
        handle.write("design gme_top\n")
        handle.write(f"shift_enable {SHIFT_ENABLE} 1\n")
        handle.write(f"chains {len(chains)}\n")
        for chain, (edge, out_inverted, rows) in zip(chains, described):
            index = chain["index"]
            handle.write(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] "
                         f"clock {chain['domain']} edge {edge} length {len(rows)} "
                         f"scan_out_inverted {out_inverted}\n")
            for position, flop, cell, inverted in rows:
                handle.write(f"  {position} {flop} {cell} {inverted}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="the stitch step's chain report")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise ChainError(f"netlist {args.netlist} is missing")
        models = scan_flush.model_files(args.kit_models, args.models)
        netlist = scan_flush.Netlist(args.netlist, scan_flush.output_pins(models))
        chains, _, _, problems = scan_flush.check_structure(netlist)
        problems += scan_flush.compare(chains, scan_flush.read_stitch_record(args.record))
        if problems:
            shown = "; ".join(problems[:5])
            more = f" and {len(problems) - 5} more" if len(problems) > 5 else ""
            raise ChainError(f"{len(problems)} problems: {shown}{more}")
        described = [describe(netlist, chain) for chain in chains]
    except (ChainError, scan_flush.CheckError) as error:
        print(f"Scan chains: FAIL, {error}")
        return 1

    write_chains(args.out, args.netlist, chains, described)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"Scan chains: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
