#!/usr/bin/env python3
# ============================================================================
# wrap_netlist.py : bad netlists for the label latency check
# ============================================================================

# Run as: tests/cases/label_latency/wrap_netlist.py extra_stages|bypass NETLIST OUTPUT

import re
import sys

MODULES = {
    "extra_stages": "dmap_tile",
    "bypass": "dmap_top",
}
EXTRA_STAGES = 3
FLOP = "DFFHQNx1_ASAP7_75t_R"
XOR = "XOR2xp5_ASAP7_75t_R"


def ports_of(text, module):
    match = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"wrap_netlist: no module {module}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(2), re.M):
        declared[name] = (direction, (int(msb), int(lsb)) if msb else None)
    return [(name, *declared[name]) for name in order]


def declaration(kind, width, name):
    return f"  {kind} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};"


# The module is renamed to MODULE_core and a wrapper of the same ports takes
# its place, with label_data passing through the added cells.
def wrap(text, case):
    module = MODULES[case]
    ports = ports_of(text, module)
    widths = {name: width for name, _, width in ports}
    msb, lsb = widths["label_data"]

    lines = [f"module {module} ({', '.join(name for name, _, _ in ports)});"]
    lines += [declaration(direction, width, name) for name, direction, width in ports]
    lines.append(declaration("wire", widths["label_data"], "core_label_data"))
    connections = ", ".join(f".{name}(core_label_data)" if name == "label_data" else f".{name}({name})"
                            for name, _, _ in ports)
    lines.append(f"  {module}_core core ({connections});")

    # Three more flops behind every label bit
    if case == "extra_stages":
        for bit in range(lsb, msb + 1):
            source = f"core_label_data[{bit}]"
            for stage in range(1, EXTRA_STAGES + 1):
                target = f"label_data[{bit}]" if stage == EXTRA_STAGES else f"stage_{stage}_{bit}"
                if stage < EXTRA_STAGES:
                    lines.append(f"  wire {target};")
                lines.append(f"  {FLOP} extra_{stage}_{bit} (.CLK(clk), .D({source}), .QN({target}));")
                source = target

    # sym_data[0] into label_data[0] through logic alone
    else:
        lines.append(f"  {XOR} bypass (.A(core_label_data[0]), .B(sym_data[0]), .Y(label_data[0]));")
        lines.append(f"  assign label_data[{msb}:1] = core_label_data[{msb}:1];")
    lines.append("endmodule")

    renamed = re.sub(rf"^module {module}\s*\(", f"module {module}_core (", text, count=1, flags=re.M)
    return renamed + "\n" + "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MODULES:
        sys.exit(f"usage: wrap_netlist.py {'|'.join(MODULES)} NETLIST OUTPUT")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(wrap(text, case))


if __name__ == "__main__":
    main()
