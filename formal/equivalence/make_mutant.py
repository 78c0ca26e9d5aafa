#!/usr/bin/env python3
# ============================================================================
# make_mutant.py  Response queue with one found-chain term inverted
# ============================================================================

import argparse
import re
import sys

MODULE = "module cidr_host_rsp_queue\n"
CHAIN  = "found[index + 1] = found[index] || eligible[index];"
DEPTH  = r"parameter int DEPTH = (\d+)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/host/cidr_host_rsp_queue.sv")
    parser.add_argument("output", help="mutated copy to write")
    parser.add_argument("--entry", type=int, default=7, help="entry whose eligible term is inverted")
    parser.add_argument("--module", default="cidr_host_rsp_queue_mutant", help="name of the mutated module")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Both edits must match exactly once, or the copy would not be the mutant
    for pattern in (MODULE, CHAIN):
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"make_mutant: '{pattern.strip()}' found {count} times in {args.source}, expected once")

    # An entry outside the queue would leave the copy unchanged
    depths = re.findall(DEPTH, text)
    if len(depths) != 1:
        sys.exit(f"make_mutant: the DEPTH parameter found {len(depths)} times in {args.source}, expected once")
    if not 0 <= args.entry < int(depths[0]):
        sys.exit(f"make_mutant: entry {args.entry} is outside the queue of {depths[0]}")

    mutated = (f"found[index + 1] = found[index] || "
               f"(index == {args.entry} ? !eligible[index] : eligible[index]);")
    text = text.replace(MODULE, f"module {args.module}\n").replace(CHAIN, mutated)

    with open(args.output, "w") as handle:
        handle.write(f"// Generated from {args.source}: eligible[{args.entry}] inverted in the found chain\n")
        handle.write(text)


if __name__ == "__main__":
    main()
