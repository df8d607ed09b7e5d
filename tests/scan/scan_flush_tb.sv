// ==========================================================================
// scan_flush_tb.sv
// Scan shift flush through every chain of a netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // Chain lengths and polarities traced from the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  MARKERS   = 128;
  localparam int  REPORTED  = 5;

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
    return longest;
  endfunction

  // The pattern is longer than every chain, and the run shifts it out completely.
  localparam int LONGEST = longest_chain();
  localparam int PATTERN = LONGEST + MARKERS;
  localparam int SHIFTS  = LONGEST + PATTERN;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic              clock     = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  wire        hit_valid;
  wire [63:0] hit_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  hb_top u_dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .pclk        (clock),
    .presetn     (1'b1),
    .edge_valid  (64'd0),
    .edge_data   (1280'd0),
    .frame_sync  (1'b0),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire        sort_valid;
  wire [43:0] sort_data;
  wire [11:0] sort_time;
  wire        sort_lost;
  wire [31:0] cfg_rdata;
  wire        cfg_ready;

  hb_part u_dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .edge_valid (16'd0),
    .edge_data  (320'd0),
    .time_sync  (1'b0),
    .sort_valid (sort_valid),
    .sort_data  (sort_data),
    .sort_ready (1'b0),
    .sort_time  (sort_time),
    .sort_lost  (sort_lost),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (11'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (cfg_rdata),
    .cfg_ready  (cfg_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  // A walking 1, a walking 0, then a pseudo-random sequence of its own on
  // every chain.
  bit pattern [CHAINS][PATTERN];

  function automatic void make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));

      for (int m = 0; m < PATTERN; m++) begin
        if (m < MARKERS / 2) begin
          pattern[c][m] = (m == 8 + c % 32);
        end else if (m < MARKERS) begin
          pattern[c][m] = (m != MARKERS / 2 + 8 + c % 32);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[c][m] = lfsr[0];
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Flush
  // ------------------------------------------------------------------------

  int arrival    [CHAINS];
  int mismatches [CHAINS];

  function automatic void observe(int shifts);
    for (int c = 0; c < CHAINS; c++) begin
      logic seen = scan_out[c];
      logic expected;

      if (arrival[c] < 0 && !$isunknown(seen)) arrival[c] = shifts;
      if (shifts < CHAIN_LENGTH[c]) continue;

      expected = pattern[c][shifts - CHAIN_LENGTH[c]] ^ CHAIN_INVERT[c];
      if (seen !== expected) begin
        if (mismatches[c] < REPORTED)
          $display("chain %0d: after %0d shifts scan_out is %b, expected %b",
                   c, shifts, seen, expected);
        mismatches[c]++;
      end
    end
  endfunction

  initial begin
    automatic int failed = 0;

    make_patterns();
    for (int c = 0; c < CHAINS; c++) begin
      arrival[c]    = -1;
      mismatches[c] = 0;
    end
    $display("scan_flush_tb: %0d chains, %0d shifts", CHAINS, SHIFTS);

    for (int m = 0; m <= SHIFTS; m++) begin
      #(PERIOD_NS / 4);
      observe(m);
      if (m == SHIFTS) break;

      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (m < PATTERN) ? pattern[c][m] : 1'b0;
      #(PERIOD_NS / 4) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end

    // Results
    for (int c = 0; c < CHAINS; c++) begin
      automatic bit pass = (mismatches[c] == 0 && arrival[c] == CHAIN_LENGTH[c]);

      $display("chain %2d  length %5d  arrival %5d  mismatches %5d  %s",
               c, CHAIN_LENGTH[c], arrival[c], mismatches[c], pass ? "PASS" : "FAIL");
      if (!pass) failed++;
    end
    if (failed == 0) begin
      $display("scan_flush_tb: PASS %0d chains", CHAINS);
    end else begin
      $display("scan_flush_tb: FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
