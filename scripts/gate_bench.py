#!/usr/bin/env python3
import argparse
import fnmatch
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import layout_data  # noqa: E402

# control outputs that must be known once reset has been applied
CONTROL_OUTPUTS = {
    "ldq_top": ["fl_valid", "dsp_ready", "dsp_wait_valid", "apb_pready", "apb_pslverr"],
    "ldq_bank": ["vio_valid"],
    "ldq_pred": ["dsp_ready", "dsp_wait_valid", "al?_valid", "ev_*", "st_clearing"],
}
PCLK_OUTPUTS = ["apb_*"]

# inputs that a core holds at known values from power-up, the rest carry X as payload
DEFINED_INPUTS = {
    "*valid*": 0, "dsp_load": 0, "dsp_store": 0, "*_head": 0, "ret_rob_head": 0, "ret_lq_head": 0,
    "rob_head": 0, "apb_psel": 0, "apb_penable": 0, "cfg_pred_en": 1, "cfg_train_en": 1,
    "cfg_clear_interval": 0x10000,
}

CLK_HALF_NS = 0.45
PCLK_HALF_NS = 5.0
CORE_RESET_CYCLES = 16
APB_RESET_CYCLES = 8


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def declaration(name, width):
    return f"[{width - 1}:0] " if width else ""


def instance(design, ports, values):
    lines = [f"  {design} dut ("]
    connections = []
    for name in sorted(ports):
        direction, width = ports[name]
        if name in values:
            connections.append(f"    .{name}({values[name]})")
        elif direction == "OUTPUT":
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}('x)")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def wires(ports, names):
    return "\n".join(f"  wire {declaration(name, ports[name][1])}{name};" for name in sorted(names))


def scan_bench(layout, chains, margin):
    ports = layout_data.buses(layout)
    count = len(chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    invert = "".join("1" if chain["invert"] else "0" for chain in reversed(chains))
    cycles = max(chain["flops"] for chain in chains) + margin
    values = {name: "'0" for name, (direction, width) in ports.items() if direction == "INPUT"}
    values.update({"clk": "clk", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"})
    if "pclk" in ports:
        values["pclk"] = "clk"
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit [CHAINS-1:0] INVERT = {count}'b{invert};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int total_compared = 0;
  int total_errors = 0;

{instance(layout.design, ports, values)}

  always #5 clk = ~clk;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'({{$urandom, $urandom}});
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            if (errors[chain] < 3) $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
              scan_out[chain], pattern[cycle - LENGTH[chain]][chain] ^ INVERT[chain]);
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
        compared[chain], errors[chain]);
      total_compared += compared[chain];
      total_errors += errors[chain] + (compared[chain] == 0);
    end
    if (total_errors == 0)
      $display("PASS scan shift {layout.design}: %0d chains, %0d bits compared, 0 mismatches", CHAINS, total_compared);
    else
      $error("FAIL scan shift {layout.design}: %0d chains, %0d bits compared, %0d mismatches", CHAINS,
        total_compared, total_errors);
    $finish;
  end
endmodule
"""


def reset_bench(layout, after_cycles):
    ports = layout_data.buses(layout)
    design = layout.design
    watched = [name for name, (direction, width) in ports.items()
               if direction == "OUTPUT" and matches(name, CONTROL_OUTPUTS[design])]
    missing = [pattern for pattern in CONTROL_OUTPUTS[design]
               if not any(fnmatch.fnmatchcase(name, pattern) for name in watched)]
    if missing:
        raise layout_data.LayoutError(f"{design} has no output {', '.join(missing)}")
    values = {}
    for name, (direction, width) in ports.items():
        if direction != "INPUT":
            continue
        for pattern, value in DEFINED_INPUTS.items():
            if fnmatch.fnmatchcase(name, pattern):
                values[name] = f"{max(width, 1)}'d{value}"
    values.update({"clk": "clk", "rst_n": "rst_n", "scan_en": "1'b0"})
    has_apb = "pclk" in ports
    if has_apb:
        values.update({"pclk": "pclk", "presetn": "presetn"})
    for name in watched:
        values[name] = name

    checks = []
    for name in sorted(watched):
        clock = "pclk" if has_apb and matches(name, PCLK_OUTPUTS) else "clk"
        start = "apb_checking" if clock == "pclk" else "core_checking"
        checks.append(f"""  always @(negedge {clock}) if ({start} && running) begin
    samples["{name}"]++;
    if ($isunknown({name})) begin
      if (unknown["{name}"] == 0) $display("{name} is %b in clk cycle %0d", {name}, cycle);
      unknown["{name}"]++;
    end
  end""")
    ready_sample = ready_report = ""
    if "dsp_ready" in watched:
        ready_sample = "if (ready_cycle < 0 && dsp_ready === 1'b1) ready_cycle = cycle;"
        ready_report = (f'$display("dsp_ready first high in cycle %0d, counted as the Interface counts the core reset", '
                        f'ready_cycle - {CORE_RESET_CYCLES});')
    apb_cycles = f" and {APB_RESET_CYCLES} pclk" if has_apb else ""
    apb = ""
    if has_apb:
        apb = f"""
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_checking = 1'b0;
  always #{PCLK_HALF_NS} pclk = ~pclk;
  initial begin
    repeat ({APB_RESET_CYCLES}) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    apb_checking = 1'b1;
  end
"""
    return f"""`timescale 1ns/1ps
module reset_bench;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_checking = 1'b0;
  logic running = 1'b1;
  int cycle = 0;
  int ready_cycle = -1;
  int samples [string];
  int unknown [string];
{wires(ports, watched)}
{apb}
{instance(design, ports, values)}

  always #{CLK_HALF_NS} clk = ~clk;
  always @(posedge clk) cycle++;

  initial begin
{chr(10).join(f'    samples["{name}"] = 0;{chr(10)}    unknown["{name}"] = 0;' for name in sorted(watched))}
  end

{chr(10).join(checks)}

  initial begin
    repeat ({CORE_RESET_CYCLES}) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    core_checking = 1'b1;
    repeat ({after_cycles}) begin
      @(negedge clk);
      {ready_sample}
    end
    running = 1'b0;
    begin
      automatic int bad = 0;
      automatic int seen = 0;
      foreach (samples[name]) begin
        seen += samples[name];
        if (unknown[name] > 0) begin
          $display("%s: %0d of %0d samples unknown", name, unknown[name], samples[name]);
          bad++;
        end
      end
      {ready_report}
      if (bad == 0 && samples.num() == {len(watched)})
        $display("PASS reset {design}: {len(watched)} control outputs known in %0d samples after reset of {CORE_RESET_CYCLES} clk{apb_cycles} cycles", seen);
      else
        $error("FAIL reset {design}: %0d of {len(watched)} control outputs unknown after reset", bad + {len(watched)} - samples.num());
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan", "reset"))
    parser.add_argument("def_file")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path)
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--after", type=int, default=400)
    args = parser.parse_args()

    try:
        layout = layout_data.Layout(args.def_file)
        if args.kind == "scan":
            if args.chains is None or not args.chains.exists():
                raise layout_data.LayoutError("no chain list")
            chains = json.loads(args.chains.read_text())["chains"]
            text = scan_bench(layout, chains, args.margin)
        else:
            if layout.design not in CONTROL_OUTPUTS:
                raise layout_data.LayoutError(f"no control outputs listed for {layout.design}")
            text = reset_bench(layout, args.after)
    except (layout_data.LayoutError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.kind} bench: {error}")
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
