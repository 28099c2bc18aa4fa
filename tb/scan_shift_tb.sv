`timescale 1ns/1ps

// a derivative level is named after its lane count (nushagak_sld_l4)
`ifdef NUSHAGAK_LANES
`define NUSHAGAK_LEVEL(count) nushagak_sld_l``count
`define NUSHAGAK_DUT `NUSHAGAK_LEVEL(`NUSHAGAK_LANES)
`else
`define NUSHAGAK_DUT nushagak_sld
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int RUN_LENGTH = 48;

  logic        clk_core;
  logic        rst_core_n;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         det_valid;
  wire         det_line_start;
  wire  [15:0] det_pixel;
  wire  [1:0]  det_hit;
  wire  [5:0]  det_drift;
  wire  [23:0] det_score;
  wire         ring_out;

  `NUSHAGAK_DUT dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .pix_valid      (1'b0),
    .pix_line_start (1'b0),
    .pix_data       (16'd0),
    .det_valid      (det_valid),
    .det_line_start (det_line_start),
    .det_pixel      (det_pixel),
    .det_hit        (det_hit),
    .det_drift      (det_drift),
    .det_score      (det_score),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (1'b0),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .ring_out       (ring_out),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int rises [CHAINS];
  int falls [CHAINS];
  int failures;

  // chain lengths and polarities come from tracing the netlist
  task automatic read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "no polarity for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // Random bits with a long run of ones and one of zeros in the middle, so
  // that every flop holds and passes both values. Two chain lengths of bits
  // are shifted after the first has filled the longest chain.
  task automatic make_patterns();
    cycles = 2 * longest + 4 * RUN_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int k = 0; k < cycles; k++)
        pattern[chain][k] = 1'($urandom);
      for (int k = 0; k < RUN_LENGTH; k++) begin
        pattern[chain][longest + k] = 1'b1;
        pattern[chain][longest + RUN_LENGTH + k] = 1'b0;
      end
    end
  endtask

  task automatic compare(int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent = shifted - length[chain];
      logic expected;
      if (sent < 0)
        continue;
      expected = pattern[chain][sent] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatched[chain]++;
        if (mismatched[chain] <= 3)
          $display("chain %0d: scan_out %b after %0d shifts, bit %0d sent %b", chain,
                   scan_out[chain], shifted, sent, expected);
      end
      if (sent > 0 && pattern[chain][sent] != pattern[chain][sent - 1]) begin
        if (expected)
          rises[chain]++;
        else
          falls[chain]++;
      end
    end
  endtask

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b0;
    clk_ring = 1'b0;
    void'($urandom(11));
    read_chains();
    make_patterns();

    // scan_out is read half a period after each shift edge, before the next bit goes in
    for (int shifted = 0; shifted <= cycles; shifted++) begin
      @(negedge clk_core);
      compare(shifted);
      if (shifted < cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][shifted];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d rises, %0d falls", chain,
               length[chain], compared[chain], mismatched[chain], rises[chain], falls[chain]);
      if (mismatched[chain] > 0 || compared[chain] < length[chain] || rises[chain] == 0 || falls[chain] == 0) begin
        failures++;
        $error("chain %0d does not reproduce scan_in[%0d] delayed by %0d shifts", chain, chain, length[chain]);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
