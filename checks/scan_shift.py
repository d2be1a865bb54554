import argparse
import pathlib
import re
import sys

from check_support import cell_models, module_ports, simulate

PATTERN_BITS = 64
RING_ORDER = [0, 1, 2, 3, 7, 6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12]
STEADY_INPUTS = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}


# CHAIN REPORTS
# Flops per chain, from the reports that the stitching writes: "chain clock position instance" in
# the tile and "chain clock part position instance" at the top. Positions run from 0 in each chain.
# A lockup latch has the word latch for its position and stands between two flops of its chain. It
# holds the bit for half a cycle and does not invert, so it adds nothing to the count.
def chain_counts(path, fields):
    counts = {}
    latch_after = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == fields and words[0].isdigit() and words[-2] == "latch":
            if not counts.get(int(words[0])) or latch_after is not None:
                raise ValueError(f"{path}:{number}: lockup latch after no flop: {line[:80]}")
            latch_after = int(words[0])
            continue
        if len(words) != fields or not words[0].isdigit() or not words[-2].isdigit():
            raise ValueError(f"{path}:{number}: unread line: {line[:80]}")
        chain = int(words[0])
        if latch_after is not None and latch_after != chain:
            raise ValueError(f"{path}:{number}: lockup latch of chain {latch_after} before a flop of chain {chain}")
        latch_after = None
        if int(words[-2]) != counts.get(chain, 0):
            raise ValueError(f"{path}:{number}: position {words[-2]} out of order")
        counts[chain] = counts.get(chain, 0) + 1
    if latch_after is not None:
        raise ValueError(f"{path}: lockup latch of chain {latch_after} at the end of the report")
    if not counts:
        raise ValueError(f"{path}: no chain")
    return counts


# EXPECTED LENGTHS
# Top chain j (clk, j < 12) runs through segments 4j to 4j + 3, where segment 3q + i is chain i of
# the tile at ring position q, and top chain 12 + m (ring_clk) through chain 3 of the tiles at ring
# positions 4m to 4m + 3. The top's own flops of each chain come on top of its tile segments.
def top_lengths(tile_counts, top_counts):
    lengths = []
    for chain in range(16):
        if chain < 12:
            segments = [segment % 3 for segment in range(4 * chain, 4 * chain + 4)]
        else:
            segments = [3] * 4
        lengths.append(top_counts.get(chain, 0) + sum(tile_counts[index] for index in segments))
    return lengths


def bench(module, ports, lengths):
    chains = len(lengths)
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("clk", "ring_clk"):
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in STEADY_INPUTS:
            value = STEADY_INPUTS[name]
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    longest = max(lengths)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int PATTERN = {PATTERN_BITS};
  localparam int CYCLES = {longest + PATTERN_BITS};
  localparam int LENGTHS [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [31:0] state = 32'h2545f491;

  always #5 clk = ~clk;

  {module} dut (
{(","  + chr(10)).join(connections)}
  );

  // Each flop takes SI and drives QN, so a chain of L flops gives back the pattern L cycles later,
  // inverted when L is odd.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[cycle][chain] = state[0];
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTHS[chain] && cycle < LENGTHS[chain] + PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream[cycle - LENGTHS[chain]][chain] ^ LENGTHS[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      scan_in = stream[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d flops %0d checked %0d mismatches %0d", chain, LENGTHS[chain],
               checked[chain], mismatches[chain]);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", choices=["rxbf_tile", "rxbf_top"], required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's, then the tile's")
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--platform-verilog", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    try:
        work = pathlib.Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlists = [pathlib.Path(path).resolve() for path in arguments.netlist]
        for path in netlists:
            if not path.is_file():
                raise FileNotFoundError(f"no netlist {path}")

        tile_counts = chain_counts(arguments.tile_chains, 4)
        if sorted(tile_counts) != [0, 1, 2, 3]:
            raise ValueError(f"the tile report has chains {sorted(tile_counts)}, not 0 to 3")
        if arguments.level == "rxbf_tile":
            lengths = [tile_counts[chain] for chain in range(4)]
        else:
            if not arguments.top_chains or len(netlists) != 2:
                raise ValueError("the top needs its chain report and both netlists")
            top_counts = chain_counts(arguments.top_chains, 5)
            if max(top_counts) > 15:
                raise ValueError("the top report has a chain above 15")
            lengths = top_lengths(tile_counts, top_counts)

        ports = module_ports(netlists[0], arguments.level)
        for name in ("clk", "ring_clk", "scan_in", "scan_out", "scan_en"):
            if name not in ports:
                raise ValueError(f"{arguments.level} has no port {name}")
        if ports["scan_in"][1] != len(lengths):
            raise ValueError(f"scan_in has {ports['scan_in'][1]} bits for {len(lengths)} chains")

        bench_file = work / "scan_shift_tb.sv"
        bench_file.write_text(bench(arguments.level, ports, lengths))
        sources = cell_models(arguments.platform_verilog, work) + netlists + [bench_file]
        status, output = simulate(arguments.simulator, sources, "scan_shift_tb", work, "simulation")
    except (OSError, ValueError) as error:
        print(f"CHECK {arguments.name} FAIL {error}")
        return 1

    # JUDGEMENT
    results = {}
    for chain, flops, checked, mismatches in re.findall(
            r"^SHIFT chain (\d+) flops (\d+) checked (\d+) mismatches (\d+)$", output, re.M):
        results[int(chain)] = (int(flops), int(checked), int(mismatches))
    if status != 0 or sorted(results) != list(range(len(lengths))):
        print(f"CHECK {arguments.name} FAIL the simulation ended with {status} and reported "
              f"{len(results)} of {len(lengths)} chains, see {work / 'simulation.log'}")
        return 1
    failing = [chain for chain, (flops, checked, mismatches) in results.items()
               if mismatches or checked != PATTERN_BITS]
    summary = ", ".join(f"{chain}:{results[chain][0]}" + ("" if chain not in failing else
                        f" ({results[chain][2]} of {results[chain][1]} bits wrong)") for chain in results)
    print(f"CHECK {arguments.name} {'FAIL' if failing else 'PASS'} {len(results) - len(failing)} of "
          f"{len(results)} chains give back {PATTERN_BITS} bits as their flop count predicts "
          f"(chain:flops {summary})")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
