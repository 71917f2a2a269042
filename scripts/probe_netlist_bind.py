#!/usr/bin/env python3
import argparse
import re
import sys

PROBE_PORTS = ["root_clk", "match_clk", "lane_clk", "timestamp", "deskew_group", "write_en", "write_addr",
               "read_en", "read_addr", "read_data", "trig_out", "trig_time"]
LANES = 8


def fail(message):
    print(f"probe_netlist_bind: {message}", file=sys.stderr)
    sys.exit(1)


def split_bits(expression):
    """Nets of a pin connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression[:80]}")
        expression = expression[1:-1]
    bits = [bit.strip() for bit in expression.split(",")]
    if any(bit == "" or bit.startswith("{") for bit in bits):
        fail(f"unparsed connection {expression[:80]}")
    return bits


def net(bit):
    # An escaped name ends at white space.
    return bit + " " if bit.startswith("\\") else bit


def read_instances(netlist, module):
    text = open(netlist).read()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
            pins[pin.group(1)] = pin.group(2)
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def pin(instances, name, pin_name, width=1):
    if name not in instances:
        fail(f"no instance {name} in the netlist")
    cell, pins = instances[name]
    if pin_name not in pins or pins[pin_name].strip() == "":
        fail(f"{name} ({cell}) has no connection on {pin_name}")
    bits = split_bits(pins[pin_name])
    if len(bits) != width:
        fail(f"{name}.{pin_name} has {len(bits)} bits, expected {width}")
    return bits


def register_bits(instances, register, width):
    """Inverted outputs of a register's flops, most significant first."""
    bits = []
    for index in reversed(range(width)):
        prefix = f"{register}[{index}]$"
        found = [name for name in instances if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} flops named {prefix}*, expected one")
        cell, pins = instances[found[0]]
        if "QN" not in pins:
            fail(f"{found[0]} ({cell}) has no QN pin; only QN flops are handled")
        bits += split_bits(pins["QN"])
    return bits


def probe_module(probe_file):
    text = open(probe_file).read()
    header = re.search(r"^module\s+pte_latency_probe\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module pte_latency_probe in {probe_file}")
    ports = re.findall(r"(\w+)\s*(?:\[\d+\])?\s*(?:,|$)", re.sub(r"//[^\n]*", "", header.group(1)))
    if ports != PROBE_PORTS:
        fail(f"the probe's ports are {', '.join(ports)}; the adapter connects {', '.join(PROBE_PORTS)}")
    binds = re.findall(r"^bind\b.*?;", text, re.M | re.S)
    if len(binds) != 1:
        fail(f"{len(binds)} bind statements in {probe_file}, expected one")
    return text.replace(binds[0], "")


# The probe's own bind names RTL signals, which the netlist no longer has. The probe is copied
# without it, and an adapter takes the same signals from cells that keep their RTL instance names.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--module-out", required=True)
    parser.add_argument("--bind-out", required=True)
    args = parser.parse_args()

    with open(args.module_out, "w") as out:
        out.write(probe_module(args.probe))

    instances = read_instances(args.netlist, "pte_top")
    match_gate = "u_match_gate.u_icg"
    lane_clk = [pin(instances, f"u_lane_gate{lane}.u_icg", "GCLK")[0] for lane in reversed(range(LANES))]
    timestamp_n = register_bits(instances, "u_timestamp.timestamp", 64)
    group_n = register_bits(instances, "u_regs.deskew_group", 24)
    macro = [f"g_band[{lane}].u_deskew_rf.u_macro" for lane in reversed(range(LANES))]
    write_en = [pin(instances, name, "wen_in")[0] for name in macro]
    read_en = [pin(instances, name, "ren_in")[0] for name in macro]
    write_addr = sum((pin(instances, name, "waddr_in", 6) for name in macro), [])
    read_addr = sum((pin(instances, name, "raddr_in", 6) for name in macro), [])
    read_data = sum((pin(instances, name, "rdata_out", 64) for name in macro), [])

    def bus(bits):
        return "{" + ", ".join(net(bit) for bit in bits) + "}"

    connections = [
        ("root_clk", net(pin(instances, match_gate, "CLK")[0])),
        ("match_clk", net(pin(instances, match_gate, "GCLK")[0])),
        ("lane_clk", bus(lane_clk)),
        ("timestamp_n", bus(timestamp_n)),
        ("deskew_group_n", bus(group_n)),
        ("write_en", bus(write_en)),
        ("write_addr", bus(write_addr)),
        ("read_en", bus(read_en)),
        ("read_addr", bus(read_addr)),
        ("read_data", bus(read_data)),
        ("trig_out", "trig_out"),
        ("trig_time", "trig_time"),
        ("core_rst_n", "core_rst_n"),
    ]
    with open(args.bind_out, "w") as out:
        out.write(ADAPTER)
        out.write("\nbind pte_top pte_latency_probe_netlist u_latency_probe (\n")
        out.write(",\n".join(f"  .{port} ({value})" for port, value in connections))
        out.write("\n);\n")
    print(f"probe_netlist_bind: {len(write_addr) + len(read_addr) + len(read_data) + 16} register file pins, "
          f"{len(timestamp_n) + len(group_n)} register outputs and {LANES + 2} clock gate pins bound")


ADAPTER = """\
// Written by scripts/probe_netlist_bind.py from the routed netlist.
module pte_latency_probe_netlist (
  input logic         root_clk,
  input logic         match_clk,
  input logic [7:0]   lane_clk,
  input logic [63:0]  timestamp_n,
  input logic [23:0]  deskew_group_n,
  input logic [7:0]   write_en,
  input logic [47:0]  write_addr,
  input logic [7:0]   read_en,
  input logic [47:0]  read_addr,
  input logic [511:0] read_data,
  input logic         trig_out,
  input logic [63:0]  trig_time,
  input logic         core_rst_n
);

  // SAMPLING
  // At zero delay the netlist's clock nets switch in different delta cycles, so a probe on
  // them races the registers. The probe gets its clocks 50 ps late and its data 100 ps late,
  // which gives it the values from before each edge, as in RTL. A net that never changes
  // is copied once at the start.
  // The registers start from random values, which the RTL run does not have, so the probe's
  // clocks are held until the first core reset has been released.
  logic root_late = 1'b0;
  logic match_late = 1'b0;
  logic [7:0] lane_late = '0;
  logic [63:0] timestamp_late;
  logic [23:0] group_late;
  logic [7:0] write_en_late;
  logic [47:0] write_addr_late;
  logic [7:0] read_en_late;
  logic [47:0] read_addr_late;
  logic [511:0] read_data_late;
  logic trig_out_late;
  logic [63:0] trig_time_late;

  initial begin
    #0.01;
    timestamp_late <= ~timestamp_n;
    group_late <= ~deskew_group_n;
    write_en_late <= write_en;
    write_addr_late <= write_addr;
    read_en_late <= read_en;
    read_addr_late <= read_addr;
    read_data_late <= read_data;
    trig_out_late <= trig_out;
    trig_time_late <= trig_time;
  end

  logic started = 1'b0;

  always @(posedge core_rst_n) started <= 1'b1;

  always @(root_clk) if (started) root_late <= #0.05 root_clk;
  always @(match_clk) if (started) match_late <= #0.05 match_clk;
  always @(lane_clk) if (started) lane_late <= #0.05 lane_clk;
  always @(timestamp_n) timestamp_late <= #0.1 ~timestamp_n;
  always @(deskew_group_n) group_late <= #0.1 ~deskew_group_n;
  always @(write_en) write_en_late <= #0.1 write_en;
  always @(write_addr) write_addr_late <= #0.1 write_addr;
  always @(read_en) read_en_late <= #0.1 read_en;
  always @(read_addr) read_addr_late <= #0.1 read_addr;
  always @(read_data) read_data_late <= #0.1 read_data;
  always @(trig_out) trig_out_late <= #0.1 trig_out;
  always @(trig_time) trig_time_late <= #0.1 trig_time;

  logic [5:0] write_addr_lane [8];
  logic [5:0] read_addr_lane [8];
  logic [63:0] read_data_lane [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign write_addr_lane[lane] = write_addr_late[6*lane +: 6];
    assign read_addr_lane[lane] = read_addr_late[6*lane +: 6];
    assign read_data_lane[lane] = read_data_late[64*lane +: 64];
  end

  pte_latency_probe u_probe (
    .root_clk     (root_late),
    .match_clk    (match_late),
    .lane_clk     (lane_late),
    .timestamp    (timestamp_late),
    .deskew_group (group_late),
    .write_en     (write_en_late),
    .write_addr   (write_addr_lane),
    .read_en      (read_en_late),
    .read_addr    (read_addr_lane),
    .read_data    (read_data_lane),
    .trig_out     (trig_out_late),
    .trig_time    (trig_time_late)
  );

  // POLARITY CHECK
  // The flops have only an inverted output, and a timestamp taken with the wrong polarity
  // would count down.
  logic [63:0] last_time = '0;
  longint unsigned steps = 0;
  longint unsigned cycles = 0;

  always @(posedge root_late) begin
    if (timestamp_late == last_time + 64'd1) steps <= steps + 1;
    cycles <= cycles + 1;
    last_time <= timestamp_late;
  end

  final $display("FIGURE netlist_timestamp_steps %0d of %0d cycles", steps, cycles);

endmodule
"""

if __name__ == "__main__":
    main()
