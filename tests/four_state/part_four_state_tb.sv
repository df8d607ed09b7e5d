// ==========================================================================
// part_four_state_tb.sv
// Unknown values on partition outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module part_four_state_tb;

  localparam real PERIOD_NS     = 9.6;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CFG_TIMEOUT   = 16;
  localparam int  REPORTED      = 5;

  localparam logic [10:0] REG_PILEUP_GAP = 11'h001;
  localparam logic [10:0] REG_HITS       = 11'h007;
  localparam logic [10:0] REG_LATE       = 11'h008;
  localparam logic [10:0] REG_WALK       = 11'h040;
  localparam logic [10:0] REG_UNMAPPED   = 11'h3FF;
  localparam logic [10:0] CAL_TABLE      = 11'h400;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [15:0]  edge_valid = '0;
  logic [319:0] edge_data  = '0;
  logic         time_sync  = 1'b0;
  logic         sort_ready = 1'b1;
  logic         cfg_valid  = 1'b0;
  logic         cfg_write  = 1'b0;
  logic [10:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  wire          sort_valid;
  wire  [43:0]  sort_data;
  wire  [11:0]  sort_time;
  wire          sort_lost;
  wire  [31:0]  cfg_rdata;
  wire          cfg_ready;
  wire  [3:0]   scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  hb_part u_dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .edge_valid (edge_valid),
    .edge_data  (edge_data),
    .time_sync  (time_sync),
    .sort_valid (sort_valid),
    .sort_data  (sort_data),
    .sort_ready (sort_ready),
    .sort_time  (sort_time),
    .sort_lost  (sort_lost),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ready  (cfg_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------------

  // Read data is checked on reads only, because a table write answers with
  // the old word, which is unknown until it has been written.
  bit reading  = 1'b0;
  bit checking = 1'b0;
  int cycles   = 0;
  int unknown  = 0;
  int sorted   = 0;

  function automatic void expect_known(string name, logic [63:0] value);
    if (!$isunknown(value)) return;
    if (unknown < REPORTED)
      $display("%t: %s is unknown (%h) in cycle %0d after reset", $realtime, name, value, cycles);
    unknown++;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      cycles++;
      expect_known("sort_valid", sort_valid);
      expect_known("sort_lost", sort_lost);
      expect_known("cfg_ready", cfg_ready);
      expect_known("sort_time", sort_time);
      expect_known("scan_out", scan_out);
      if (sort_valid === 1'b1) expect_known("sort_data", sort_data);
      if (cfg_ready === 1'b1 && reading) expect_known("cfg_rdata", cfg_rdata);
      if (sort_valid === 1'b1 && sort_ready) sorted++;
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Port time as the partition counts it, for the coarse field of edges
  logic [11:0] port_time = '0;

  always @(posedge core_clk) begin
    if (time_sync) port_time <= 12'd2;
    else           port_time <= port_time + 12'd1;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic cfg_access(bit write, logic [10:0] address, logic [31:0] data);
    int waited = 0;

    @(negedge core_clk);
    reading   = !write;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_ready !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ready !== 1'b1) $display("%t: no cfg_ready for word %h", $realtime, address);
    @(negedge core_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic present(int channel, bit rising, int delay);
    logic [11:0] coarse = port_time - 12'(delay);

    edge_valid[channel]              = 1'b1;
    edge_data[20*channel +: 20]      = {rising, coarse, 7'($urandom_range(127))};
  endtask

  task automatic pulses(int count, int width);
    for (int c = 0; c < count; c++) begin
      @(negedge core_clk);
      edge_valid = '0;
      present(c, 1'b1, 0);
    end
    @(negedge core_clk);
    edge_valid = '0;
    wait_cycles(width);
    for (int c = 0; c < count; c++) begin
      @(negedge core_clk);
      edge_valid = '0;
      present(c, 1'b0, 0);
    end
    @(negedge core_clk);
    edge_valid = '0;
  endtask

  task automatic reset_partition(int count);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(count);
    core_rst_n = 1'b1;
  endtask

  initial begin
    // Reset with the clock running, released between clock edges
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    checking   = 1'b1;

    // Idle, then configuration before the time base is loaded
    wait_cycles(100);
    cfg_access(1'b1, REG_PILEUP_GAP, 32'd6);
    cfg_access(1'b0, REG_PILEUP_GAP, '0);
    cfg_access(1'b1, CAL_TABLE | 11'd5, 32'h0123_0456);
    cfg_access(1'b0, CAL_TABLE | 11'd5, '0);
    cfg_access(1'b1, REG_WALK, 32'd3);
    cfg_access(1'b0, REG_UNMAPPED, '0);

    // Time base, then pulses on several channels
    @(negedge core_clk);
    time_sync = 1'b1;
    @(negedge core_clk);
    time_sync = 1'b0;
    wait_cycles(20);
    pulses(6, 10);
    wait_cycles(30);
    pulses(16, 40);
    @(negedge core_clk);
    present(9, 1'b0, 0);
    @(negedge core_clk);
    edge_valid = '0;

    // Let the calendar release with a stalling consumer
    fork
      repeat (300) begin
        @(negedge core_clk);
        sort_ready = $urandom_range(3) != 0;
      end
      begin
        wait_cycles(150);
        cfg_access(1'b0, REG_HITS, '0);
        cfg_access(1'b0, REG_LATE, '0);
      end
    join
    sort_ready = 1'b1;
    wait_cycles(200);

    // A second reset in the middle of traffic
    pulses(4, 20);
    reset_partition(5);
    wait_cycles(200);
    cfg_access(1'b0, REG_HITS, '0);
    wait_cycles(20);

    $display("part_four_state_tb: %0d cycles checked, %0d hits sorted", cycles, sorted);
    if (unknown == 0) begin
      $display("part_four_state_tb: PASS no unknown outputs");
    end else begin
      $display("part_four_state_tb: FAIL %0d unknown outputs", unknown);
      $error("unknown outputs after reset");
    end
    $finish;
  end

`ifdef INJECT_X
  // Self-test of the check: an unknown request on the configuration path
  initial begin
    wait (checking);
    wait_cycles(50);
    force u_dut.u_cfg.register_access = 1'bx;
    wait_cycles(2);
    release u_dut.u_cfg.register_access;
  end
`endif

endmodule
