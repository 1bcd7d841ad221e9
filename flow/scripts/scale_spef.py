#!/usr/bin/env python3
# Scale the wire capacitance of a SPEF file

import argparse
import sys


def scale_spef(source, target, factor):
    section = None
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    nets += 1
                    section = None
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            writer.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no nets in {source}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Write a SPEF with its capacitance scaled.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    nets = scale_spef(args.source, args.target, args.factor)
    print(f"scale_spef: {nets} nets at {args.factor} times their capacitance in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
