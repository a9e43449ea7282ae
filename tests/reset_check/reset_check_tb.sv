// ============================================================================
// reset_check_tb.sv : control outputs known after reset from power-up
// ============================================================================

`timescale 1ns/1ps

module reset_check_tb;

  localparam real CLK_NS       = 0.709;
  localparam real HCLK_NS      = 2.0;
  localparam real HCLK_PHASE   = 0.273;
  localparam int  CORE_CYCLES  = 10;
  localparam int  CORE_HCYCLES = 3;
  localparam int  BUS_HCYCLES  = 4;
  localparam int  ACTED_CYCLE  = 3;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  GRANT_CYCLES = 300;
  localparam int  REPORT_LIMIT = 20;

  // ==========================================================================
  // Ports and the unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         rx_valid;
  wire          rx_ready;
  logic [511:0] rx_data;
  logic [7:0]   rx_ctrl;
  wire          tx_valid;
  logic         tx_ready;
  wire  [511:0] tx_data;
  wire  [7:0]   tx_ctrl;
  logic [63:0]  time_count;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  tsu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_data    (rx_data),
    .rx_ctrl    (rx_ctrl),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_ctrl    (tx_ctrl),
    .time_count (time_count),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_NS / 2.0) hclk = 1'b1;
      #(HCLK_NS / 2.0) hclk = 1'b0;
    end
  end

  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    tx_ready   = 1'b0;
    rx_valid   = 1'b0;
    rx_data    = '0;
    rx_ctrl    = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = '0;
    hprot      = '0;
    hwdata     = '0;
    hready     = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    time_count = '0;
  end

  // ==========================================================================
  // Cycle counts
  // ==========================================================================

  // Cycle n of a clock is the interval after its n-th rising edge; outputs
  // are sampled on the falling edge inside it.
  int clk_cycle  = 0;
  int hclk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    time_count <= time_count + 64'd46465;
  end

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  int core_release = -1;
  int bus_release  = -1;
  int grant_cycle  = -1;

  // Both resets are low from power-up and each is released, between
  // edges, as soon as its minimum low time has run.
  initial begin
    wait (hclk_cycle >= BUS_HCYCLES);
    @(negedge hclk);
    hresetn = 1'b1;
    bus_release = hclk_cycle;
  end

  initial begin
    wait (clk_cycle >= CORE_CYCLES && hclk_cycle >= CORE_HCYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = clk_cycle;

    repeat (IDLE_CYCLES) @(negedge clk);
    tx_ready = 1'b1;
    grant_cycle = clk_cycle;

    repeat (GRANT_CYCLES) @(negedge clk);
    finish_check();
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Both pins are low from power-up, so each domain's reset has reached
  // every register by its third edge: two synchronizer edges and one with
  // every clock gate open. Checks start there, well inside the minimum
  // reset lengths, and run to the end.
  int errors       = 0;
  int core_samples = 0;
  int bus_samples  = 0;
  int last_unknown [string];

  function automatic void note_unknown(string name, int cycle, int check_from);
    last_unknown[name] = cycle;
    if (cycle >= check_from) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("reset check: %s unknown in cycle %0d (checked from cycle %0d)",
                 name, cycle, check_from);
    end
  endfunction

  initial begin
    last_unknown["rx_ready"]  = -1;
    last_unknown["tx_valid"]  = -1;
    last_unknown["tx_ctrl"]   = -1;
    last_unknown["hreadyout"] = -1;
    last_unknown["hresp"]     = -1;
  end

  always @(negedge clk) begin
    if ($isunknown(rx_ready))
      note_unknown("rx_ready", clk_cycle, ACTED_CYCLE);
    if ($isunknown(tx_valid))
      note_unknown("tx_valid", clk_cycle, ACTED_CYCLE);
    if ($isunknown(tx_ctrl))
      note_unknown("tx_ctrl", clk_cycle, ACTED_CYCLE);
    if (clk_cycle >= ACTED_CYCLE)
      core_samples++;
  end

  always @(negedge hclk) begin
    if ($isunknown(hreadyout))
      note_unknown("hreadyout", hclk_cycle, ACTED_CYCLE);
    if ($isunknown(hresp))
      note_unknown("hresp", hclk_cycle, ACTED_CYCLE);
    if (hclk_cycle >= ACTED_CYCLE)
      bus_samples++;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic finish_check();
    $display("reset check: rst_n released in clk cycle %0d, hresetn in hclk cycle %0d, tx_ready raised in clk cycle %0d",
             core_release, bus_release, grant_cycle);
    foreach (last_unknown[name]) begin
      string domain = (name == "hreadyout" || name == "hresp") ? "hclk" : "clk";
      int    final_cycle = (domain == "hclk") ? hclk_cycle : clk_cycle;
      if (last_unknown[name] >= final_cycle - 1)
        $display("reset check: %s still unknown at the end", name);
      else
        $display("reset check: %s known from %s cycle %0d", name, domain,
                 last_unknown[name] + 1);
    end
    $display("reset check: %0d clk and %0d hclk samples checked from cycle %0d",
             core_samples, bus_samples, ACTED_CYCLE);

    // outputs known from the start would mean a two-state run
    if ((last_unknown["rx_ready"] < 0 && last_unknown["tx_valid"] < 0 && last_unknown["tx_ctrl"] < 0) ||
        (last_unknown["hreadyout"] < 0 && last_unknown["hresp"] < 0)) begin
      $display("0 passed, 1 failed");
      $fatal(1, "reset check: outputs known in cycle 0, so registers did not start unknown");
    end

    if (errors > 0 || core_samples == 0 || bus_samples == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "reset check: %0d unknown output samples", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  endtask

  initial begin
    #(10000.0);
    $fatal(1, "reset check: no verdict by 10 us");
  end

endmodule
