#!/usr/bin/env python3
import argparse
import sys

TEMPLATE = """`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT SET-UP
  // The two domains shift at different rates, so a chain that strays into the other domain fails.
  localparam real CORE_PERIOD = 50.0;
  localparam real RING_PERIOD = 80.0;
  localparam int CHAINS = {chains};
  localparam int MARGIN = 64;                 // cycles shifted beyond each chain's length
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit ON_RING [CHAINS] = '{{{on_ring}}};
  localparam int CYCLES = {cycles};
  localparam int REGISTERS = {registers};
  localparam int FIRST [CHAINS] = '{{{first}}};  // index of each chain's first register in state

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  int snapshots [CHAINS];
  int misplaced [REGISTERS];
  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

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
  // Each scan register's output, in the order in which the chains were stitched, and whether the data that
  // reaches it was inverted on the way. After N shifts, the register at position K of a chain holds the bit
  // that scan_in took for cycle N - 1 - K.
  wire [REGISTERS-1:0] state;
  bit  [REGISTERS-1:0] inverted;
  string register_name [REGISTERS];

{state}
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // PATTERNS
  // A 16-bit LFSR with its own seed for each chain, so that crossed chains differ.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'(chain) * 16'h3A5B);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {{state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]}};
      end
    end
  end

  // Before the rising edge that is cycle N, scan_out shows what entered LENGTH cycles earlier, every register
  // holds a bit of the last LENGTH, and scan_in takes the bit for cycle N.
  task automatic shift_step(input bit ring, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_RING[chain] != ring || cycle >= LENGTH[chain] + MARGIN) continue;
      if (cycle >= LENGTH[chain]) begin
        snapshots[chain]++;
        for (int position = 0; position < LENGTH[chain]; position++) begin
          int index;
          index = FIRST[chain] + position;
          if (state[index] !== (pattern[chain][cycle - 1 - position] ^ inverted[index]))
            misplaced[index]++;
        end
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin
          if (errors[chain] < 4)
            $display("FAIL: scan chain %0d at shift %0d gave %b, expected %b", chain, cycle,
                     scan_out[chain], pattern[chain][cycle - LENGTH[chain]]);
          errors[chain]++;
        end
      end
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  always @(negedge clk) begin
    if (!core_done) begin
      shift_step(1'b0, core_cycle);
      core_cycle++;
      core_done = core_cycle >= CYCLES;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_done) begin
      shift_step(1'b1, ring_cycle);
      ring_cycle++;
      ring_done = ring_cycle >= CYCLES;
    end
  end

  // VERDICT
  initial begin
    int failed;
    wait (core_done && ring_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      if (errors[chain] != 0 || compared[chain] != MARGIN) begin
        $display("FAIL: scan chain %0d (%0d registers): %0d of %0d shifted bits wrong", chain, LENGTH[chain],
                 errors[chain], compared[chain]);
        failed++;
      end else begin
        $display("scan chain %0d: %0d registers, %0d bits through", chain, LENGTH[chain], compared[chain]);
      end

      wrong = 0;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int index;
        index = FIRST[chain] + position;
        if (misplaced[index] == 0) continue;
        if (wrong < 8)
          $display("FAIL: scan chain %0d position %0d (%s) held the wrong bit in %0d of %0d snapshots", chain,
                   position, register_name[index], misplaced[index], snapshots[chain]);
        wrong++;
      end
      if (wrong != 0 || snapshots[chain] != MARGIN) begin
        $display("FAIL: scan chain %0d order: %0d of %0d registers out of place in %0d snapshots", chain, wrong,
                 LENGTH[chain], snapshots[chain]);
        failed++;
      end else begin
        $display("scan chain %0d order: %0d registers in place in %0d snapshots", chain, LENGTH[chain],
                 snapshots[chain]);
      end
    end
    if (failed != 0) begin
      $error("FAIL: scan shift of {top}: %0d of %0d shift and order checks failed", failed, 2 * CHAINS);
    end else begin
      $display("PASS: scan shift of {top}: %0d chains, shift and order", CHAINS);
    end
    $finish;
  end

endmodule
"""


def read_table(path):
    rows = []
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"FAIL: {path}: cannot read the chain row '{line.strip()}'")
            chain, clock, length, owner, owner_chain = words
            if clock not in ("clk", "ring_clk"):
                sys.exit(f"FAIL: {path}: chain {chain} is on {clock}, which the shift test does not clock")
            rows.append((int(chain), clock, int(length), owner, int(owner_chain)))
    rows.sort()
    if not rows or [row[0] for row in rows] != list(range(len(rows))):
        sys.exit(f"FAIL: {path}: chains are not numbered 0 to N-1")
    return rows


def read_order(path):
    """Registers of each chain from scan input to scan output, with the inversion of each link."""
    chains = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[3] not in ("0", "1"):
                sys.exit(f"FAIL: {path}: cannot read the order row '{line.strip()}'")
            chain, position, name, inverted = words
            registers = chains.setdefault(int(chain), [])
            if int(position) != len(registers):
                sys.exit(f"FAIL: {path}: chain {chain} skips to position {position}")
            registers.append((name.replace("\\", ""), inverted == "1"))
    return chains


def chain_registers(rows, top, orders):
    """Hierarchical name and expected inversion of every register, chain after chain."""
    registers = []
    first = []
    for chain, _, length, owner, owner_chain in rows:
        order = orders.get(owner)
        if order is None:
            sys.exit(f"FAIL: no stitched order is given for {owner}")
        if len(order.get(owner_chain, [])) != length:
            sys.exit(f"FAIL: chain {chain} has {len(order.get(owner_chain, []))} registers in its stitched order "
                     f"and {length} on its clock")
        scope = "dut" if owner == top else f"dut.{owner}"
        first.append(len(registers))
        inverted = False
        for name, link_inverted in order[owner_chain]:
            inverted ^= link_inverted
            registers.append((f"{scope}.{name}", f"{scope}.\\{name} .Q", inverted))
    return registers, first


def state_lines(registers):
    lines = []
    for index, (_, reference, _) in enumerate(registers):
        lines.append(f"  assign state[{index}] = {reference};")
    lines.append("")
    lines.append("  initial begin")
    for index, (name, _, inverted) in enumerate(registers):
        if inverted:
            lines.append(f"    inverted[{index}] = 1'b1;")
        lines.append(f'    register_name[{index}] = "{name}";')
    lines.append("  end")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes a scan shift testbench for one level from its chain table.")
    parser.add_argument("--chains", required=True, help="chain table: index, clock, length, owner, owner's index")
    parser.add_argument("--order", required=True, help="stitched order of this level's own chains")
    parser.add_argument("--partition-order", help="stitched order of the partition's chains")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = read_table(arguments.chains)
    orders = {arguments.top: read_order(arguments.order)}
    if arguments.partition_order:
        partition = read_order(arguments.partition_order)
        for owner in {row[3] for row in rows if row[3] != arguments.top}:
            orders[owner] = partition
    registers, first = chain_registers(rows, arguments.top, orders)

    lengths = [row[2] for row in rows]
    text = TEMPLATE.format(
        chains=len(rows),
        lengths=", ".join(str(length) for length in lengths),
        on_ring=", ".join("1" if row[1] == "ring_clk" else "0" for row in rows),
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
