#!/usr/bin/env python3
"""Watch on every flip-flop of the flattened RTL for the reset_domains test, bound into the bench."""
import json
import re
import sys

TOP = "sukhothai"
DUT = "sukhothai_tb.dut"
DOMAINS = {"clk_core": 0, "clk_link": 1}
RESETS = ["rst_core_n", "rst_link_n"]

# cells that are known and hold no flip-flop: the clock mux, the clock-gate latch and the SRAMs
PASSIVE = {
    "sg13g2_mux2_2",
    "sg13g2_slgcp_1",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
COMPONENT = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])*$")
UNPACKED = re.compile(r"^\s*(?:logic|bit|reg)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*\[[^]]+\]\s*;")


def fail(message):
    print(f"reset_domains: FAIL, {message}")
    sys.exit(1)


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    module = design.get("modules", {}).get(TOP)
    if module is None:
        fail(f"{path} has no module {TOP}")
    if any(name != TOP and not number(data.get("attributes", {}).get("blackbox", "0"))
           for name, data in design["modules"].items()):
        fail(f"{path} is not flattened")
    return module


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))
    return names


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driven[bit] = (name, cell, port)
    return driven


def trace_clock(bit, module, driven, names):
    ports = {}
    for port, data in module["ports"].items():
        for index, port_bit in enumerate(data["bits"]):
            ports[port_bit] = port
    seen = set()
    while bit not in ports:
        if bit in seen or bit not in driven:
            fail(f"clock net {names.get(bit, bit)} leads to no port")
        seen.add(bit)
        name, cell, port = driven[bit]

        # functional input of a clock mux, clock input of a clock gate
        if cell["type"] == "sg13g2_mux2_2" and port == "X":
            bit = cell["connections"]["A0"][0]
        elif cell["type"] == "sg13g2_slgcp_1" and port == "GCLK":
            bit = cell["connections"]["CLK"][0]
        else:
            fail(f"clock net {names.get(bit, bit)} is driven by {cell['type']} {name}")
    if ports[bit] not in DOMAINS:
        fail(f"a clock comes from port {ports[bit]}")
    return ports[bit]


def choose_wire(bits, names, module):
    """The public wire that holds these bits in order, preferring one of exactly their width."""
    best = None
    for name, first in names.get(bits[0], []):
        places = [dict(names.get(bit, [])).get(name) for bit in bits]
        if None in places or places != list(range(first, first + len(bits))):
            continue
        width = len(module["netnames"][name]["bits"])
        key = (width != len(bits), name.count("."), len(name))
        if best is None or key < best[0]:
            best = (key, name, first)
    if best is None:
        fail(f"no wire holds the bits {bits[:4]} of a flip-flop in order")
    return best[1], best[2]


def unpacked_arrays(files):
    """Element width of every unpacked array that the RTL declares, by name."""
    widths = {}
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in text.splitlines():
            match = UNPACKED.match(line)
            if not match:
                continue
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(1) else 1
            name = match.group(4)
            if widths.get(name, width) != width:
                fail(f"unpacked arrays named {name} have elements of {widths[name]} and {width} bits")
            widths[name] = width
    return widths


def reference(name):
    for component in name.split("."):
        if not COMPONENT.match(component):
            fail(f"cannot name {name} in SystemVerilog")
    return f"{DUT}.{name}"


def collect(module):
    names = public_names(module)
    driven = drivers(module)
    flops = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in PASSIVE or kind in LATCHES or kind.startswith("$_DLATCH"):
            continue
        if kind.startswith("$mem"):
            if kind.startswith("$memwr") or (kind.startswith("$memrd") and number(cell["parameters"]["CLK_ENABLE"])):
                fail(f"memory {cell_name} ({kind}) has clocked ports; map it to flip-flops first")
            continue
        if "dff" not in kind.lower():
            if not kind.startswith("$"):
                fail(f"unknown cell {kind} ({cell_name})")
            continue
        connections = cell["connections"]
        clock = connections.get("CLK", connections.get("C"))
        if clock is None or "Q" not in connections:
            fail(f"flip-flop {cell_name} ({kind}) has no CLK or Q")
        if number(cell["parameters"].get("CLK_POLARITY", "1")) != 1 or kind.startswith("$_DFF_N"):
            fail(f"flip-flop {cell_name} is clocked on the falling edge")
        if not isinstance(clock[0], int):
            fail(f"flip-flop {cell_name} has a constant clock")
        wire, first = choose_wire(connections["Q"], names, module)
        domain = trace_clock(clock[0], module, driven, names)
        clock_name, clock_index = names.get(clock[0], [(None, 0)])[0]
        if clock_name is None:
            fail(f"the clock of {cell_name} has no name")
        flops.append({
            "wire": wire,
            "low": first,
            "high": first + len(connections["Q"]) - 1,
            "clock": (clock_name, clock_index),
            "domain": DOMAINS[domain],
        })
    if not flops:
        fail("no flip-flop found")
    return flops


def merge(flops):
    """One watch per run of bits of one wire under one clock."""
    flops.sort(key=lambda flop: (flop["wire"], flop["low"]))
    watches = []
    for flop in flops:
        last = watches[-1] if watches else None
        if (last and last["wire"] == flop["wire"] and last["clock"] == flop["clock"]
                and last["high"] + 1 == flop["low"]):
            last["high"] = flop["high"]
        else:
            watches.append(dict(flop))
    return watches


def expression(wire, width, arrays):
    """The wire's bits in the netlist's order: element 0 of an unpacked array at the top."""
    leaf = wire.split(".")[-1]
    if leaf not in arrays:
        return reference(wire)
    element = arrays[leaf]
    if width % element:
        fail(f"{wire} has {width} bits, not a whole number of {element}-bit elements")
    return "{" + ", ".join(f"{reference(wire)}[{index}]" for index in range(width // element)) + "}"


def write(path, module, watches, arrays):
    wires = sorted({watch["wire"] for watch in watches})
    wire_index = {wire: index for index, wire in enumerate(wires)}
    clocks = sorted({watch["clock"] for watch in watches})
    clock_index = {clock: index for index, clock in enumerate(clocks)}
    clock_wires = sorted({name for name, _ in clocks})
    bits = sum(watch["high"] - watch["low"] + 1 for watch in watches)
    lines = []
    out = lines.append

    out("// Generated by scripts/reset_domains.py from the flattened RTL; not kept in git.")
    out("module reset_domain_check;")
    out("")
    out(f"  localparam int WATCHES = {len(watches)};")
    out(f"  localparam int CLOCKS = {len(clocks)};")
    out(f"  localparam int BITS = {bits};")
    out("  localparam int REPORTS = 20;")
    out("")
    out("  bit      armed = 1'b0;")
    out("  realtime rise [CLOCKS];")
    out("  string   names [WATCHES];")
    out("  bit      reported [WATCHES];")
    out("  longint  edge_changes [2] = '{0, 0};")
    out("  longint  off_edge = 0;")
    out("  int      registers_off = 0;")
    out("  int      domain_off [2] = '{0, 0};")
    out("  realtime first_off [2] = '{0, 0};")
    out("  int      resets_alone [2] = '{0, 0};")
    out("")

    # Verilator 5.046 stops on a streaming concatenation of most unpacked arrays, so those are
    # joined element by element.
    out("  // wires, in the bit order of the netlist")
    for wire in wires:
        width = len(module["netnames"][wire]["bits"])
        out(f"  logic [{width - 1}:0] value_{wire_index[wire]};")
        out(f"  assign value_{wire_index[wire]} = {expression(wire, width, arrays)};")
    for wire in clock_wires:
        width = len(module["netnames"][wire]["bits"])
        out(f"  logic [{width - 1}:0] clock_{clock_wires.index(wire)};")
        out(f"  assign clock_{clock_wires.index(wire)} = {expression(wire, width, arrays)};")
    out("")

    out("  // widths against the netlist")
    out("  initial begin")
    for wire in wires:
        width = len(module["netnames"][wire]["bits"])
        out(f"    if ($bits({expression(wire, width, arrays)}) != {width}) begin")
        out(f"      $fatal(1, \"reset_domains: {wire} is %0d bits, the netlist has {width}\", $bits({reference(wire)}));")
        out("    end")
    for index, watch in enumerate(watches):
        out(f"    names[{index}] = \"{watch['wire']}[{watch['high']}:{watch['low']}]\";")
    out("  end")
    out("")

    out("  // armed at the release of the first core reset")
    out("  always @(posedge sukhothai_tb.rst_core_n) begin")
    out("    armed = 1'b1;")
    out("  end")
    out("")
    out("  always @(negedge sukhothai_tb.rst_core_n) begin")
    out("    if (armed && sukhothai_tb.rst_link_n) begin")
    out("      resets_alone[0]++;")
    out("    end")
    out("  end")
    out("")
    out("  always @(negedge sukhothai_tb.rst_link_n) begin")
    out("    if (armed && sukhothai_tb.rst_core_n) begin")
    out("      resets_alone[1]++;")
    out("    end")
    out("  end")
    out("")

    out("  // rising edges of every register clock")
    for (name, bit), index in clock_index.items():
        out(f"  always @(posedge clock_{clock_wires.index(name)}[{bit}]) begin")
        out(f"    rise[{index}] = $realtime;")
        out("  end")
    out("")

    out("  // A change is allowed on a rising edge of the register's clock, or while its own reset is low.")
    out("  function automatic bit off_clock(int clock, int domain);")
    out("    if (!armed) begin")
    out("      return 1'b0;")
    out("    end")
    out("    if (rise[clock] == $realtime) begin")
    out("      edge_changes[domain]++;")
    out("      return 1'b0;")
    out("    end")
    out("    return domain == 0 ? sukhothai_tb.rst_core_n : sukhothai_tb.rst_link_n;")
    out("  endfunction")
    out("")
    out("  function automatic void report(int watch, int domain, string values);")
    out("    off_edge++;")
    out("    if (reported[watch]) begin")
    out("      return;")
    out("    end")
    out("    reported[watch] = 1'b1;")
    out("    registers_off++;")
    out("    domain_off[domain]++;")
    out("    if (domain_off[domain] == 1) begin")
    out("      first_off[domain] = $realtime;")
    out("    end")
    out("    sukhothai_tb.errors++;")
    out("    if (domain_off[domain] <= REPORTS) begin")
    out("      $display(\"BENCH ERROR %0.3f ns reset_domains: %s (%s) changed %s off its clock edges, rst_core_n %b rst_link_n %b\",")
    out("               $realtime / 1ns, names[watch], domain == 0 ? \"clk_core\" : \"clk_link\", values,")
    out("               sukhothai_tb.rst_core_n, sukhothai_tb.rst_link_n);")
    out("    end")
    out("  endfunction")
    out("")

    # Verilator takes an always block with a plain sensitivity list and no side effect as
    # combinational logic, so each watch waits on its own event control.
    out("  // registers")
    for index, watch in enumerate(watches):
        value = f"value_{wire_index[watch['wire']]}[{watch['high']}:{watch['low']}]"
        width = watch["high"] - watch["low"] + 1
        clock = clock_index[watch["clock"]]
        out(f"  logic [{width - 1}:0] last_{index};")
        out("  initial begin")
        out("    forever begin")
        out(f"      @({value});")
        out(f"      if (off_clock({clock}, {watch['domain']})) begin")
        out(f"        report({index}, {watch['domain']}, $sformatf(\"from %h to %h\", last_{index}, {value}));")
        out("      end")
        out(f"      last_{index} = {value};")
        out("    end")
        out("  end")
        out("")

    out("  final begin")
    out("    if (!armed || edge_changes[0] == 0 || edge_changes[1] == 0) begin")
    out("      $display(\"reset_domains: FAIL, the watch saw no register change on its clock (%0d core, %0d link)\",")
    out("               edge_changes[0], edge_changes[1]);")
    out("    end else if (resets_alone[0] == 0 || resets_alone[1] == 0) begin")
    out("      $display(\"reset_domains: FAIL, the run asserted %0d core and %0d link resets alone\", resets_alone[0],")
    out("               resets_alone[1]);")
    out("    end else if (registers_off > 0) begin")
    out("      $display(\"reset_domains: FAIL, %0d of %0d registers changed off their clock edges (%0d changes)\",")
    out("               registers_off, WATCHES, off_edge);")
    out("      $display(\"reset_domains: %0d on clk_core, first at %0.3f ns, and %0d on clk_link, first at %0.3f ns\",")
    out("               domain_off[0], first_off[0] / 1ns, domain_off[1], first_off[1] / 1ns);")
    out("    end else begin")
    out("      $display(\"reset_domains: pass, %0d registers of %0d flip-flops on %0d clocks, %0d core and %0d link resets alone, %0d and %0d changes on clock edges\",")
    out("               WATCHES, BITS, CLOCKS, resets_alone[0], resets_alone[1], edge_changes[0], edge_changes[1]);")
    out("    end")
    out("  end")
    out("")
    out("endmodule")
    out("")
    out("bind sukhothai_tb reset_domain_check u_reset_domain_check ();")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bits


def main():
    if len(sys.argv) < 4:
        fail("usage: reset_domains.py NETLIST_JSON CHECKER_SV RTL_FILE...")
    module = load(sys.argv[1])
    watches = merge(collect(module))
    bits = write(sys.argv[2], module, watches, unpacked_arrays(sys.argv[3:]))
    core = sum(1 for watch in watches if watch["domain"] == 0)
    print(f"reset_domains: {len(watches)} registers ({bits} flip-flops), {core} on clk_core, "
          f"{len(watches) - core} on clk_link")


if __name__ == "__main__":
    main()
