#!/usr/bin/env python3
"""Estimated against extracted parasitics"""

import argparse
import sys

BINS = [(0.0, 1.0), (1.0, 3.0), (3.0, 10.0), (10.0, float("inf"))]
SCALE = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    in_map = in_res = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                cap_scale = float(line.split()[1]) * SCALE[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_scale = float(line.split()[1]) * SCALE[line.split()[2]]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = in_res = False
                _, key, cap = line.split()
                net = names.get(key, key.replace("\\", ""))
                nets[net] = [float(cap) * cap_scale, 0.0]
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res:
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        sys.exit(f"{path}: no units or no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("extracted")
    parser.add_argument("estimates", nargs="+", help="LABEL=FILE")
    args = parser.parse_args()

    print(f"Reading {args.extracted}")
    extracted = read_spef(args.extracted)
    print("| estimate | extracted net | nets | capacitance | resistance |")
    print("|---|---|---|---|---|")
    for item in args.estimates:
        label, path = item.split("=", 1)
        print(f"Reading {path}", file=sys.stderr)
        estimate = read_spef(path)
        shared = [name for name in estimate if name in extracted and estimate[name][0] > 0]
        if len(shared) < len(extracted) // 2:
            sys.exit(f"{path}: only {len(shared)} of {len(extracted)} nets match the extraction")
        for low, high in BINS:
            chosen = [name for name in shared if low <= extracted[name][0] < high]
            cap = sum(extracted[name][0] for name in chosen) / sum(estimate[name][0] for name in chosen)
            res = sum(extracted[name][1] for name in chosen) / sum(estimate[name][1] for name in chosen)
            span = f"{low:g} to {high:g} fF" if high != float("inf") else f"over {low:g} fF"
            print(f"| {label} | {span} | {len(chosen)} | {cap:.2f} | {res:.2f} |")


if __name__ == "__main__":
    main()
