// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WALK_LENGTH = 24;
  localparam int RANDOM_LENGTH = 64;
  localparam int ALTERNATING_MARGIN = 16;
  localparam int MAX_STREAM = 16384;
  localparam int REPORTED_ERRORS = 5;

  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic             rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int               length [CHAINS];
  int               inversions [CHAINS];
  int               stream_length [CHAINS];
  logic             stream [CHAINS][MAX_STREAM];
  logic             observed [CHAINS][MAX_STREAM];
  int               cycles;
  int               failed_chains;

  // The netlist keeps the RTL's bus ports. Functional inputs wider than one
  // bit stay open, because in shift mode every scan flip-flop takes its scan
  // input and their value cannot reach a chain.
  regent_sova dut (
    .ch0_clk       (1'b0),
    .ch0_cw_start  (1'b0),
    .ch0_lock      (1'b0),
    .ch1_clk       (1'b0),
    .ch1_cw_start  (1'b0),
    .ch1_lock      (1'b0),
    .core_clk      (1'b0),
    .rst_n         (rst_n),
    .hd_ready      (1'b0),
    .rpt_valid     (1'b0),
    .rw_ready      (1'b0),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #20 scan_clk = ~scan_clk;

  // Build a walking one, an alternating run longer than the chain and a
  // pseudo-random tail.
  task automatic build_stream(input int chain);
    logic [15:0] lfsr;
    int position;
    position = 0;
    for (int index = 0; index < WALK_LENGTH; index++) begin
      stream[chain][position++] = (index == 0);
    end
    for (int index = 0; index < length[chain] + ALTERNATING_MARGIN; index++) begin
      stream[chain][position++] = index[0];
    end
    lfsr = 16'hace1 ^ 16'(chain);
    for (int index = 0; index < RANDOM_LENGTH; index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stream[chain][position++] = lfsr[0];
    end
    stream_length[chain] = position;
  endtask

  // Compare a chain's output with its input delayed by the chain length.
  task automatic check_chain(input int chain);
    int errors;
    int arrival;
    string arrival_text;
    logic expected;
    errors = 0;
    for (int cycle = length[chain]; cycle < length[chain] + stream_length[chain]; cycle++) begin
      expected = stream[chain][cycle - length[chain]] ^ inversions[chain][0];
      if (observed[chain][cycle] !== expected) begin
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $display("  chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle], expected);
        end
      end
    end
    arrival = -1;
    for (int cycle = 0; cycle < cycles && arrival < 0; cycle++) begin
      if (observed[chain][cycle] === ~inversions[chain][0]) arrival = cycle;
    end
    if (errors == 0) begin
      $display("chain %0d: %0d flip-flops, %0d bits shifted through, walking one out after %0d shifts, ok",
               chain, length[chain], stream_length[chain], arrival);
    end else begin
      arrival_text = "never out";
      if (arrival >= 0) arrival_text = $sformatf("out after %0d shifts", arrival);
      $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong, walking one %s, FAILED",
               chain, length[chain], errors, stream_length[chain], arrival_text);
      failed_chains++;
    end
  endtask

  initial begin
    $display("scan shift simulation of regent_sova");

    // chain lengths from the database
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no +length%0d given", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("no +inversions%0d given", chain);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] < 1 || 2 * length[chain] + WALK_LENGTH + ALTERNATING_MARGIN + RANDOM_LENGTH > MAX_STREAM) begin
        $display("chain %0d length %0d is outside what this testbench holds", chain, length[chain]);
        $display("SCAN-SHIFT FAIL");
        $finish;
      end
      build_stream(chain);
      cycles = (length[chain] + stream_length[chain] > cycles) ? length[chain] + stream_length[chain] : cycles;
    end

    // Hold rst_n low across the change to test mode, because the clock
    // muxes are plain muxes.
    repeat (4) @(negedge scan_clk);
    rst_n = 1'b1;
    $display("shift mode set, shifting %0d cycles of scan_clk", cycles);

    // Sample each output, then drive the next bit, at every falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < stream_length[chain]) ? stream[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 499) begin
        $display("  %0d shifts done", cycle + 1);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failed_chains == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
