// ============================================================================
// scan_check_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_check_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 512;
  localparam int  LENGTH_MAX   = 4096;
  localparam int  REPORT_LIMIT = 20;

  // ==========================================================================
  // Ports and the unit
  // ==========================================================================

  logic         clk  = 1'b1;
  logic         rst_n;
  logic         hclk = 1'b1;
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
  // Chain table
  // ==========================================================================

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest  = 0;

  initial begin
    string path;
    int    file;
    int    index;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan check: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan check: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d", index, length[chain], inverted[chain]) != 3 || index != chain)
        $fatal(1, "scan check: bad line %0d in %s", chain, path);
      if (length[chain] < 1 || length[chain] > LENGTH_MAX)
        $fatal(1, "scan check: chain %0d length %0d out of range", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
  end

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  // Both resets stay high: in test mode the synchronizers pass the pins
  // straight through, so a low pin would reset the functional paths.
  initial begin
    rst_n      = 1'b1;
    hresetn    = 1'b1;
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    scan_in    = '0;
    rx_valid   = 1'b0;
    rx_data    = '0;
    rx_ctrl    = '0;
    tx_ready   = 1'b0;
    time_count = '0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = '0;
    hprot      = '0;
    hwdata     = '0;
    hready     = 1'b1;
  end

  always #(PERIOD_NS / 2.0) clk  = ~clk;
  always #(PERIOD_NS / 2.0) hclk = ~hclk;

  // ==========================================================================
  // Patterns in, samples out
  // ==========================================================================

  // The clocks start high, so the first falling edge puts bit 1 in place.
  // Bit k of a chain's pattern is at scan_in before rising edge k;
  // after edge k, scan_out carries bit k - length + 1, inverted where the
  // chain inverts, and is unknown until then because every flop starts so.
  logic pattern [CHAINS][LENGTH_MAX + PATTERN_BITS + 1];
  logic sample  [CHAINS][LENGTH_MAX + PATTERN_BITS + 1];
  int   edges   = 0;

  initial begin
    process::self().srandom(32'h5ca7);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < LENGTH_MAX + PATTERN_BITS + 1; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sample[chain][edges] = scan_out[chain];
      scan_in[chain]       = pattern[chain][edges + 1];
    end
  end

  always @(posedge clk)
    edges <= edges + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    automatic int errors = 0;
    automatic int passed = 0;

    wait (longest > 0);
    wait (edges == longest + PATTERN_BITS);
    @(negedge clk);
    #1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_known = -1;
      automatic int mismatches  = 0;
      automatic int polarity    = 0;

      for (int edge_index = 0; edge_index <= longest + PATTERN_BITS; edge_index++)
        if (first_known < 0 && !$isunknown(sample[chain][edge_index]))
          first_known = edge_index;

      for (int edge_index = 0; edge_index < length[chain]; edge_index++)
        if (!$isunknown(sample[chain][edge_index]))
          mismatches++;
      for (int edge_index = length[chain]; edge_index < length[chain] + PATTERN_BITS; edge_index++)
        if (sample[chain][edge_index] !== (pattern[chain][edge_index - length[chain] + 1] ^ inverted[chain][0]))
          mismatches++;

      // the polarity seen, counted over the pattern window
      for (int edge_index = length[chain]; edge_index < length[chain] + PATTERN_BITS; edge_index++)
        if (sample[chain][edge_index] === ~pattern[chain][edge_index - length[chain] + 1])
          polarity++;

      $display("scan check: chain %0d length %0d (out known from edge %0d), %s, %0d of %0d pattern bits inverted, %0d mismatches",
               chain, length[chain], first_known, inverted[chain] ? "inverting" : "not inverting",
               polarity, PATTERN_BITS, mismatches);
      if (mismatches == 0 && first_known == length[chain])
        passed++;
      else begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("scan check: chain %0d FAILED", chain);
      end
    end

    $display("%0d passed, %0d failed", passed, errors);
    if (errors > 0)
      $fatal(1, "scan check: %0d of %0d chains failed", errors, CHAINS);
    $finish;
  end

endmodule
