#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : port slacks of the timing model against the netlist
# ============================================================================

# Run as: handoff_compare.py NETLIST_TSV MODEL_TSV [TOLERANCE_PS]
# Each file holds 'port<TAB>setup<TAB>hold' in ps from scripts/handoff_timing.tcl.
# A model that reads a port's slack lower than the netlist (pessimistic) is
# safe for the chip's timing; one that reads it higher hides a miss. The
# check passes when every data port has a setup path in both, and the model
# is nowhere more than TOLERANCE_PS (default 5) optimistic in setup or hold.

import sys


def read(path):
    table = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected 3 fields, got {len(fields)}")
            table[fields[0]] = [None if value.strip() == "-" else float(value) for value in fields[1:]]
    return table


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: handoff_compare.py NETLIST_TSV MODEL_TSV [TOLERANCE_PS]")
    netlist = read(sys.argv[1])
    model = read(sys.argv[2])
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
    failures = []
    if not netlist:
        failures.append("the netlist session timed no port")
    for port in sorted(set(netlist) ^ set(model)):
        failures.append(f"port {port} is timed in one session only")

    print(f"handoff_compare: {len(netlist)} data ports, tolerance {tolerance:.1f} ps of optimism")
    print(f"{'check':6} {'ports':>6} {'model - netlist ps':>22} {'optimistic':>11}  worst port")
    for column, check in ((0, "setup"), (1, "hold")):
        differences = []
        for port in sorted(set(netlist) & set(model)):
            a, b = netlist[port][column], model[port][column]
            if a is None and b is None:
                if check == "setup":
                    failures.append(f"port {port} has no setup path")
                continue
            if a is None or b is None:
                failures.append(f"port {port} has a {check} path in one session only")
                continue
            differences.append((b - a, port, a, b))
        if not differences:
            failures.append(f"no port has a {check} path in both sessions")
            continue
        differences.sort()
        over = [entry for entry in differences if entry[0] > tolerance]
        low, high = differences[0][0], differences[-1][0]
        worst = differences[-1]
        print(f"{check:6} {len(differences):6d} {low:+10.2f} to {high:+9.2f} {len(over):11d}  "
              f"{worst[1]} (netlist {worst[2]:.2f}, model {worst[3]:.2f})")
        for difference, port, a, b in over[-10:][::-1]:
            failures.append(f"{check} at {port}: model {b:.2f} ps, netlist {a:.2f} ps ({difference:+.2f})")
        if len(over) > 10:
            failures.append(f"{check}: {len(over) - 10} more ports over the tolerance")
        pessimistic = [entry for entry in differences if entry[0] < -tolerance]
        for difference, port, a, b in pessimistic[:5]:
            print(f"note: {check} at {port}: the model is {-difference:.2f} ps pessimistic "
                  f"(model {b:.2f}, netlist {a:.2f})")

    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if not failures:
        print("handoff_compare: PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
