#!/usr/bin/env python3
import argparse
import sys

TEMPLATE = """`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT SET-UP
  // The tester's one 20 MHz waveform drives both clocks. Every chain is shifted twice, first with ring_clk as
  // late as the tester's skew allows and then as early, so a chain that passes between the two clocks
  // without a lockup latch takes a bit twice or loses one there.
  localparam real PERIOD = 50.0;
  localparam real SKEW = {skew};
  localparam int PASSES = 2;
  localparam int CHAINS = {chains};
  localparam int MARGIN = 64;                 // cycles shifted beyond each chain's length
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit OUT_INVERTED [CHAINS] = '{{{out_inverted}}};
  localparam int CYCLES = {cycles};
  localparam int REGISTERS = {registers};
  localparam int FIRST [CHAINS] = '{{{first}}};  // index of each chain's first register in state

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int errors [PASSES][CHAINS];
  int compared [PASSES][CHAINS];
  int snapshots [PASSES][CHAINS];
  int misplaced [PASSES][REGISTERS];
  string pass_name [PASSES] = '{{"ring_clk late", "ring_clk early"}};

  // DESIGN
  // Every other input is left open: with scan_en high no register reads it.
  {top} dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER STATE
  // Each scan register's output, chain after chain from scan input to scan output, and whether the data that
  // reaches it was inverted on the way. After N shifts, the register at position K of a chain holds the bit
  // that scan_in took for cycle N - 1 - K.
  wire [REGISTERS-1:0] state;
  bit  [REGISTERS-1:0] inverted;
  string register_name [REGISTERS];

{state}
  // PATTERNS
  // A 16-bit LFSR with its own seed for each chain, so that crossed chains differ.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h3A5B);
      for (int step = 0; step < CYCLES; step++) begin
        pattern[chain][step] = lfsr[0];
        lfsr = {{lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}};
      end
    end
  end

  // With both clocks low before cycle N, scan_out shows what entered LENGTH cycles earlier, every register
  // holds a bit of the last LENGTH, and scan_in takes the bit for cycle N.
  task automatic check_and_shift_in(input int pass, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain] + MARGIN) continue;
      if (cycle >= LENGTH[chain]) begin
        snapshots[pass][chain]++;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          int index;
          index = FIRST[chain] + position;
          if (state[index] !== (pattern[chain][cycle - 1 - position] ^ inverted[index]))
            misplaced[pass][index]++;
        end
        compared[pass][chain]++;
        if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ OUT_INVERTED[chain])) begin
          if (errors[pass][chain] < 4)
            $display("FAIL: scan chain %0d at shift %0d gave %b, expected %b, %s", chain, cycle, scan_out[chain],
                     pattern[chain][cycle - LENGTH[chain]] ^ OUT_INVERTED[chain], pass_name[pass]);
          errors[pass][chain]++;
        end
      end
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  // CLOCKS AND VERDICT
  initial begin
    int failed;
    #(PERIOD);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        check_and_shift_in(pass, cycle);
        #(PERIOD / 2 - SKEW);
        if (pass == 0) begin
          clk = 1'b1;
          #(SKEW) ring_clk = 1'b1;
          #(PERIOD / 2 - SKEW) clk = 1'b0;
          #(SKEW) ring_clk = 1'b0;
        end else begin
          ring_clk = 1'b1;
          #(SKEW) clk = 1'b1;
          #(PERIOD / 2 - SKEW) ring_clk = 1'b0;
          #(SKEW) clk = 1'b0;
        end
      end
    end

    failed = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int wrong;
        if (errors[pass][chain] != 0 || compared[pass][chain] != MARGIN) begin
          $display("FAIL: scan chain %0d (%0d registers): %0d of %0d shifted bits wrong, %s", chain, LENGTH[chain],
                   errors[pass][chain], compared[pass][chain], pass_name[pass]);
          failed++;
        end else begin
          $display("scan chain %0d: %0d registers, %0d bits through, %s", chain, LENGTH[chain],
                   compared[pass][chain], pass_name[pass]);
        end

        wrong = 0;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          int index;
          index = FIRST[chain] + position;
          if (misplaced[pass][index] == 0) continue;
          if (wrong < 8)
            $display("FAIL: scan chain %0d position %0d (%s) held the wrong bit in %0d of %0d snapshots, %s", chain,
                     position, register_name[index], misplaced[pass][index], snapshots[pass][chain], pass_name[pass]);
          wrong++;
        end
        if (wrong != 0 || snapshots[pass][chain] != MARGIN) begin
          $display("FAIL: scan chain %0d order: %0d of %0d registers out of place in %0d snapshots, %s", chain, wrong,
                   LENGTH[chain], snapshots[pass][chain], pass_name[pass]);
          failed++;
        end else begin
          $display("scan chain %0d order: %0d registers in place in %0d snapshots, %s", chain, LENGTH[chain],
                   snapshots[pass][chain], pass_name[pass]);
        end
      end
    end
    if (failed != 0) begin
      $error("FAIL: scan shift of {top}: %0d of %0d shift and order checks failed", failed, 2 * PASSES * CHAINS);
    end else begin
      $display("PASS: scan shift of {top}: %0d chains, shift and order, ring_clk %0.1f ns late and early", CHAINS, SKEW);
    end
    $finish;
  end

endmodule
"""


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_counts(path):
    """Scan registers and lockup latches of each module and clock, as the timer counts them."""
    counts = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                fail(f"{path}: cannot read the row '{line.strip()}'")
            module, clock, registers, latches = words
            counts[module, clock] = (int(registers), int(latches))
    return counts


def read_order(path):
    """Elements of each chain from scan input to scan output, as the stitched database holds them."""
    chains = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[1] not in ("register", "latch", "partition", "output") \
                    or words[4] not in ("0", "1"):
                fail(f"{path}: cannot read the order row '{line.strip()}'")
            chain, kind, name, clock, inverted = words
            chains.setdefault(int(chain), []).append((kind, name.replace("\\", ""), clock, inverted == "1"))
    for chain, elements in chains.items():
        if elements[-1][0] != "output":
            fail(f"{path}: chain {chain} does not reach its scan output")
    return chains


def expand(elements, scope, partition, chain, what):
    """Registers and latches of one chain, partitions' chains taken in, with the inversion up to each."""
    flat = []
    inverted = False
    for kind, name, clock, link_inverted in elements:
        inverted ^= link_inverted
        if kind in ("register", "latch"):
            flat.append((kind, (scope, name), clock, inverted))
        elif kind == "partition":
            if partition is None:
                fail(f"chain {chain} of {what} enters {name}, and no partition order is given")
            inner = partition.get(int(clock))
            if inner is None:
                fail(f"chain {chain} of {what} enters chain {clock} of {name}, which the partition does not have")
            inner_flat, inner_inverted = expand(inner, f"{scope}.{name}", None, int(clock), name)
            flat += [(kind_, name_, clock_, inverted ^ bit) for kind_, name_, clock_, bit in inner_flat]
            inverted ^= inner_inverted
    return flat, inverted


def check_structure(chain, flat, what):
    """A lockup latch on the launching register's clock wherever the chain passes to the other clock, and
    nowhere else."""
    previous = None
    latch = None
    for kind, (scope, leaf), clock, _ in flat:
        name = f"{scope}.{leaf}"
        if kind == "latch":
            if previous is None or latch is not None:
                fail(f"chain {chain} of {what}: lockup latch {name} does not follow a register")
            if clock != previous[1]:
                fail(f"chain {chain} of {what}: lockup latch {name} is clocked by {clock}, "
                     f"and {previous[0]} before it by {previous[1]}")
            latch = name
            continue
        if previous is not None:
            if clock != previous[1] and latch is None:
                fail(f"chain {chain} of {what} passes from {previous[1]} to {clock} between {previous[0]} and {name} "
                     f"without a lockup latch")
            if clock == previous[1] and latch is not None:
                fail(f"chain {chain} of {what}: lockup latch {latch} stands between two registers on {clock}")
        previous = (name, clock)
        latch = None
    if latch is not None:
        fail(f"chain {chain} of {what} ends on lockup latch {latch}")


def count_by_clock(order, module, counts):
    """The stitched order holds exactly the scan registers and latches that the timer counts."""
    found = {}
    for elements in order.values():
        for kind, _, clock, _ in elements:
            if kind in ("register", "latch"):
                registers, latches = found.get(clock, (0, 0))
                found[clock] = (registers + (kind == "register"), latches + (kind == "latch"))
    expected = {clock: value for (name, clock), value in counts.items() if name == module}
    if not expected:
        fail(f"the chain table has no row of {module}")
    for clock in sorted(set(found) | set(expected)):
        if found.get(clock, (0, 0)) != expected.get(clock, (0, 0)):
            fail(f"the chains of {module} hold {found.get(clock, (0, 0))} scan registers and lockup latches on {clock}, "
                 f"the timer counts {expected.get(clock, (0, 0))}")


def state_lines(registers):
    lines = []
    for index, ((scope, leaf), _) in enumerate(registers):
        lines.append(f"  assign state[{index}] = {scope}.\\{leaf} .Q;")
    lines.append("")
    lines.append("  initial begin")
    for index, ((scope, leaf), inverted) in enumerate(registers):
        if inverted:
            lines.append(f"    inverted[{index}] = 1'b1;")
        lines.append(f'    register_name[{index}] = "{scope}.{leaf}";')
    lines.append("  end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes a scan shift testbench for one level from its stitched chains.")
    parser.add_argument("--chains", required=True, help="scan registers and latches of each module and clock")
    parser.add_argument("--order", required=True, help="stitched order of this level's chains")
    parser.add_argument("--partition-order", help="stitched order of the partition's chains")
    parser.add_argument("--partition", default="tsp_quadrant", help="module of the partition")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--skew", type=float, default=2.0, help="ns between the clocks' rising edges, each way")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    counts = read_counts(arguments.chains)
    order = read_order(arguments.order)
    count_by_clock(order, arguments.top, counts)
    partition = None
    if arguments.partition_order:
        partition = read_order(arguments.partition_order)
        count_by_clock(partition, arguments.partition, counts)
    if sorted(order) != list(range(len(order))):
        fail(f"{arguments.order}: chains are not numbered 0 to N-1")

    registers = []
    first = []
    lengths = []
    out_inverted = []
    for chain in range(len(order)):
        flat, inverted = expand(order[chain], "dut", partition, chain, arguments.top)
        check_structure(chain, flat, arguments.top)
        chain_registers = [(name, bit) for kind, name, _, bit in flat if kind == "register"]
        first.append(len(registers))
        lengths.append(len(chain_registers))
        out_inverted.append(inverted)
        registers += chain_registers
        latches = sum(kind == "latch" for kind, *_ in flat)
        print(f"scan chain {chain}: {len(chain_registers)} registers, {latches} lockup latches")

    text = TEMPLATE.format(
        skew=arguments.skew,
        chains=len(lengths),
        lengths=", ".join(str(length) for length in lengths),
        out_inverted=", ".join("1" if bit else "0" for bit in out_inverted),
        cycles=max(lengths) + 64,
        registers=len(registers),
        first=", ".join(str(index) for index in first),
        state=state_lines(registers),
        top=arguments.top,
    )
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
