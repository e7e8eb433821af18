#!/usr/bin/env python3
# ==============================================================================
#  scale_spef.py
#  SPEF of another extraction corner by scaled capacitance
# ==============================================================================
"""Writes a copy of a SPEF file with every capacitance (each net's total and
each entry of its *CAP section) multiplied by a factor, and resistances as
extracted. The platform's extraction rules hold one nominal corner, and the
maximum and minimum RC corners are that capacitance times 1.12 and 0.88.
"""

import argparse
import sys


def fail(message):
    print(f"scale spef: FAIL, {message}")
    sys.exit(1)


def scaled(value, factor, line_number):
    try:
        return f"{float(value) * factor:.6g}"
    except ValueError:
        fail(f"line {line_number}: {value!r} is not a capacitance")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        fail(f"factor {args.factor} is outside 0.5 to 2.0")

    nets = 0
    caps = 0
    section = None
    try:
        source = open(args.spef)
    except OSError as error:
        fail(str(error))
    with source, open(args.out, "w") as out:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if number == 1 and not line.startswith("*SPEF"):
                fail(f"{args.spef} does not begin with *SPEF")
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"line {number}: a *D_NET line of {len(words)} fields")
                out.write(f"*D_NET {words[1]} {scaled(words[2], args.factor, number)}\n")
                nets += 1
                section = None
                continue
            if words and words[0].startswith("*"):
                section = words[0]
                out.write(line)
                continue
            if section == "*CAP" and words:
                if len(words) not in (3, 4):
                    fail(f"line {number}: a capacitance of {len(words)} fields")
                words[-1] = scaled(words[-1], args.factor, number)
                out.write(" ".join(words) + "\n")
                caps += 1
                continue
            out.write(line)
    if nets == 0 or caps == 0:
        fail(f"{args.spef} holds {nets} nets and {caps} capacitances")
    print(f"scale spef: {args.out}, {nets} nets, {caps} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
