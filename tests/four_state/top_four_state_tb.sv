// ==========================================================================
// top_four_state_tb.sv
// Unknown values on block outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module top_four_state_tb;

  localparam real CORE_PERIOD_NS = 9.6;
  localparam real APB_PERIOD_NS  = 40.0;
  localparam int  RESET_CYCLES   = 10;
  localparam int  APB_TIMEOUT    = 100;
  localparam int  REPORTED       = 5;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS         = 16'h0008;
  localparam logic [15:0] ADDR_CHIP_ID        = 16'h0040;
  localparam logic [15:0] ADDR_CLUSTER_WINDOW = 16'h0044;
  localparam logic [15:0] ADDR_FRAMES_SENT    = 16'h005C;
  localparam logic [15:0] ADDR_UNMAPPED       = 16'h00F0;
  localparam logic [15:0] ADDR_PART1_GAP      = 16'h2004;
  localparam logic [15:0] ADDR_PART2_CAL      = 16'hA010;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic          core_clk    = 1'b0;
  logic          pclk        = 1'b0;
  logic          core_rst_n  = 1'b0;
  logic          presetn     = 1'b0;
  logic [63:0]   edge_valid  = '0;
  logic [1279:0] edge_data   = '0;
  logic          frame_sync  = 1'b0;
  logic          hit_ready   = 1'b1;
  logic          apb_psel    = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite  = 1'b0;
  logic [15:0]   apb_paddr   = '0;
  logic [31:0]   apb_pwdata  = '0;
  wire           hit_valid;
  wire  [63:0]   hit_data;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [19:0]   scan_out;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  // The pclk edges are kept away from core_clk edges.
  initial begin
    #3.1;
    forever #(APB_PERIOD_NS / 2) pclk = ~pclk;
  end

  hb_top u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .edge_valid  (edge_valid),
    .edge_data   (edge_data),
    .frame_sync  (frame_sync),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------------

  bit core_checking = 1'b0;
  bit apb_checking  = 1'b0;
  int core_cycles   = 0;
  int apb_cycles    = 0;
  int unknown       = 0;
  int words         = 0;
  int responses     = 0;

  function automatic void expect_known(string name, logic [63:0] value);
    if (!$isunknown(value)) return;
    if (unknown < REPORTED)
      $display("%t: %s is unknown (%h)", $realtime, name, value);
    unknown++;
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      expect_known("hit_valid", hit_valid);
      expect_known("scan_out", scan_out);
      if (hit_valid === 1'b1) expect_known("hit_data", hit_data);
      if (hit_valid === 1'b1 && hit_ready) words++;
    end
  end

  // Read data is checked on completed reads only, as APB defines it.
  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_cycles++;
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        responses++;
        if (!apb_pwrite) expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Port time follows the block's time base: 0 in the cycle after the sync.
  logic [11:0] port_time = '0;

  always @(posedge core_clk) begin
    if (frame_sync) port_time <= 12'd0;
    else            port_time <= port_time + 12'd1;
  end

  task automatic core_cycles_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic [31:0] rdata);
    int waited = 0;

    @(posedge pclk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1) $display("%t: no apb_pready at %h", $realtime, address);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status = '0;

    for (int tries = 0; tries < 20 && status[0] !== 1'b1; tries++)
      apb_access(1'b0, ADDR_STATUS, '0, status);
    if (status[0] !== 1'b1) $display("%t: STATUS.core_ready never set", $realtime);
  endtask

  task automatic present(int channel, bit rising);
    edge_valid[channel]         = 1'b1;
    edge_data[20*channel +: 20] = {rising, port_time, 7'($urandom_range(127))};
  endtask

  task automatic pulses(int first, int count, int step, int width);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      edge_valid = '0;
      present(first + i * step, 1'b1);
    end
    @(negedge core_clk);
    edge_valid = '0;
    core_cycles_wait(width);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      edge_valid = '0;
      present(first + i * step, 1'b0);
    end
    @(negedge core_clk);
    edge_valid = '0;
  endtask

  // Core traffic: sync, pulses, a stalling link and a core reset
  task automatic core_traffic();
    core_cycles_wait(200);
    @(negedge core_clk);
    frame_sync = 1'b1;
    @(negedge core_clk);
    frame_sync = 1'b0;
    core_cycles_wait(20);
    pulses(0, 8, 9, 12);
    core_cycles_wait(40);
    pulses(14, 4, 1, 30);
    repeat (600) begin
      @(negedge core_clk);
      hit_ready = $urandom_range(3) != 0;
    end
    hit_ready = 1'b1;
    core_cycles_wait(2000);

    // A core reset while pclk runs, released between clock edges
    pulses(30, 4, 1, 10);
    #1.3 core_rst_n = 1'b0;
    core_cycles_wait(RESET_CYCLES);
    #1.3 core_rst_n = 1'b1;
    core_cycles_wait(300);
  endtask

  // APB traffic on both sides of the crossing
  task automatic apb_traffic();
    logic [31:0] rdata;

    apb_access(1'b0, ADDR_ID, '0, rdata);
    apb_access(1'b1, ADDR_SCRATCH, 32'h5A5A_0001, rdata);
    apb_access(1'b0, ADDR_SCRATCH, '0, rdata);
    wait_core_ready();
    apb_access(1'b1, ADDR_CHIP_ID, 32'h0000_0033, rdata);
    apb_access(1'b0, ADDR_CLUSTER_WINDOW, '0, rdata);
    apb_access(1'b1, ADDR_PART1_GAP, 32'd5, rdata);
    apb_access(1'b0, ADDR_PART1_GAP, '0, rdata);
    apb_access(1'b1, ADDR_PART2_CAL, 32'h0456_0123, rdata);
    apb_access(1'b0, ADDR_PART2_CAL, '0, rdata);
    apb_access(1'b0, ADDR_UNMAPPED, '0, rdata);
    repeat (20) @(posedge pclk);
    apb_access(1'b0, ADDR_FRAMES_SENT, '0, rdata);
  endtask

  initial begin
    logic [31:0] rdata;

    // Both resets asserted with the clocks running, released between edges
    #(RESET_CYCLES * APB_PERIOD_NS + 1.3);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    fork
      @(posedge core_clk) core_checking = 1'b1;
      @(posedge pclk) apb_checking = 1'b1;
    join

    fork
      core_traffic();
      apb_traffic();
    join

    // An access to a core register after the second core reset
    apb_access(1'b0, ADDR_CHIP_ID, '0, rdata);
    repeat (10) @(posedge pclk);

    $display("top_four_state_tb: %0d core and %0d pclk cycles checked, %0d link words, %0d APB responses",
             core_cycles, apb_cycles, words, responses);
    if (unknown == 0) begin
      $display("top_four_state_tb: PASS no unknown outputs");
    end else begin
      $display("top_four_state_tb: FAIL %0d unknown outputs", unknown);
      $error("unknown outputs after reset");
    end
    $finish;
  end

`ifdef INJECT_X
  // Self-test of the check: an unknown valid on the way to the hit link
  initial begin
    wait (core_checking);
    core_cycles_wait(300);
    force u_dut.link_valid = 1'bx;
    core_cycles_wait(2);
    release u_dut.link_valid;
  end
`endif

endmodule
