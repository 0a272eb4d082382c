#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_bench.py : shift testbench and cell models for the scan chains
# ----------------------------------------------------------------------------
"""Writes a testbench that shifts a pattern through every scan chain of the
final netlist, and the cell models that it runs with.

Usage: scan_bench.py CHAIN_MAP KIT_MODEL_DIR OUT_DIR
"""

import pathlib
import re
import sys

SUFFIXES = ("L", "SL")
SHIFT_PERIOD_NS = 10

# Sequential cells get small models of their own. The kit's use UDP flops,
# which update in the same region as the clock buffers and would race a
# zero-delay clock tree. These update on a nonblocking assignment after the
# whole tree has settled.
SEQUENTIAL = {
    "SDFH": """module SDFHx{size}_ASAP7_75t_{vt} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module DFFHQNx{size}_ASAP7_75t_{vt} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "ICG": """module ICGx{size}_ASAP7_75t_{vt} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        length = int(fields[4])
        if len(fields) > 5 and len(fields) - 5 != length:
            sys.exit(f"FAIL chain {fields[0]}: {len(fields) - 5} flops listed for a length of {length}")
        chains.append({
            "index": int(fields[0]),
            "clock": fields[1],
            "scan_in": fields[2],
            "scan_out": fields[3],
            "length": length,
        })
    return chains


def combinational_models(model_dir):
    """The kit's RVT models of every combinational cell, timing left out."""
    text = ""
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        if "_SEQ_" in path.name:
            continue
        source = path.read_text()
        source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.S | re.M)
        source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
        source = re.sub(r"^`(celldefine|endcelldefine|timescale.*)$", "", source, flags=re.M)
        text += source
    return text


def cell_models(model_dir, sequential_sizes):
    combinational = combinational_models(model_dir)
    out = ["`timescale 1ns/1ps\n"]
    for vt in SUFFIXES:
        out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", combinational))
        for kind, sizes in sequential_sizes.items():
            for size in sizes:
                out.append(SEQUENTIAL[kind].format(size=size, vt=vt))
    return "".join(out)


def testbench(chains):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 64
    lines = [
        "`timescale 1ns/1ps",
        "module rxdf_scan_tb;",
        "  logic clock = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire  [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] sent [0:{cycles}];",
        f"  int   errors [0:{count - 1}];",
        f"  int   checked [0:{count - 1}];",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;",
        "",
        "  rxdf u_rxdf (",
        "    .clk_dsp (clock), .clk_otn (clock), .clk_cfg (clock),",
        "    .rst_dsp_n (1'b1), .rst_otn_n (1'b1), .rst_cfg_n (1'b1),",
        "    .scan_en (1'b1), .test_mode (1'b1),",
        "    .scan_in (scan_in), .scan_out (scan_out)",
        "  );",
        "",
        "  // Chain lengths and their inversion: every SDFH flop inverts",
    ]
    lines.append(f"  int length [0:{count - 1}] = '{{" +
                 ", ".join(str(chain["length"]) for chain in chains) + "};")
    lines += [
        "",
        "  initial begin",
        "    int seed;",
        "    seed = 7;",
        f"    for (int edge_index = 1; edge_index <= {cycles}; edge_index++) begin",
        "      sent[edge_index] = $random(seed);",
        "      scan_in = sent[edge_index];",
        "      @(posedge clock);",
        "      #1;",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        if (edge_index >= length[chain]) begin",
        "          logic expected;",
        "          expected = sent[edge_index - length[chain] + 1][chain] ^ length[chain][0];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) errors[chain]++;",
        "        end",
        "      end",
        "      @(negedge clock);",
        "    end",
        f"    for (int chain = 0; chain < {count}; chain++) begin",
        "      if (errors[chain] == 0 && checked[chain] > 0)",
        '        $display("PASS chain %0d: %0d flops, %0d bits shifted out as sent", chain, length[chain], checked[chain]);',
        "      else",
        '        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], checked[chain]);',
        "    end",
        f"    for (int chain = 0; chain < {count}; chain++) begin",
        "      if (errors[chain] != 0 || checked[chain] == 0) $fatal(1, \"scan shift: chains failed\");",
        "    end",
        '    $display("scan shift: all chains passed");',
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    for (int chain = 0; chain < {count}; chain++) begin",
        "      errors[chain] = 0;",
        "      checked[chain] = 0;",
        "    end",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    chain_map, model_dir, out_dir = sys.argv[1:]
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(chain_map)
    if not chains:
        sys.exit(f"FAIL no chains in {chain_map}")
    for chain in chains:
        print(f"chain {chain['index']:2d}: {chain['clock']:8s} {chain['length']:4d} flops, "
              f"{chain['scan_in']} to {chain['scan_out']}")

    sizes = {"SDFH": (1, 2, 3, 4), "DFFHQN": (1, 2, 3), "ICG": ("1", "2", "2p67DC", "3", "4DC", "4", "5", "5p33DC", "6p67DC", "8DC")}
    (out / "cells.v").write_text(cell_models(model_dir, sizes))
    (out / "rxdf_scan_tb.sv").write_text(testbench(chains))


if __name__ == "__main__":
    main()
