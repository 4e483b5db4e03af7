// Tile testbench

`timescale 1ns/1ps

`define DPC_MESH_PORTS(name, p) \
  .mesh_``name``_word_o_data  (pos_word_o_data[p]), \
  .mesh_``name``_word_o_valid (pos_word_o_valid[p]), \
  .mesh_``name``_word_o_credit(pos_word_o_credit[p]), \
  .mesh_``name``_word_i_data  (pos_word_i_data[p]), \
  .mesh_``name``_word_i_valid (pos_word_i_valid[p]), \
  .mesh_``name``_word_i_credit(pos_word_i_credit[p]), \
  .mesh_``name``_byte_o_data  (pos_byte_o_data[p]), \
  .mesh_``name``_byte_o_valid (pos_byte_o_valid[p]), \
  .mesh_``name``_byte_o_credit(pos_byte_o_credit[p]), \
  .mesh_``name``_byte_i_data  (pos_byte_i_data[p]), \
  .mesh_``name``_byte_i_valid (pos_byte_i_valid[p]), \
  .mesh_``name``_byte_i_credit(pos_byte_i_credit[p])

module dpc_tile_tb;

  localparam int LINKS = 40;
  localparam int DEPTH = dpc_pkg::LINK_DEPTH;
  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int HOLD = 32'hFFFF;
  localparam logic [31:0] TILE_ID = dpc_pkg::TILE_ID;

  // Script operations
  localparam logic [7:0] OP_END            = 8'h00;
  localparam logic [7:0] OP_NOTE           = 8'h01;
  localparam logic [7:0] OP_APB_WRITE      = 8'h02;
  localparam logic [7:0] OP_APB_READ       = 8'h03;
  localparam logic [7:0] OP_APB_ERROR      = 8'h04;
  localparam logic [7:0] OP_APB_POLL       = 8'h05;
  localparam logic [7:0] OP_MEM_WRITE      = 8'h06;
  localparam logic [7:0] OP_MEM_CHECK      = 8'h07;
  localparam logic [7:0] OP_SEND           = 8'h08;
  localparam logic [7:0] OP_EXPECT         = 8'h09;
  localparam logic [7:0] OP_SEND_PATTERN   = 8'h0A;
  localparam logic [7:0] OP_EXPECT_PATTERN = 8'h0B;
  localparam logic [7:0] OP_WAIT_MESH      = 8'h0C;
  localparam logic [7:0] OP_WAIT           = 8'h0D;
  localparam logic [7:0] OP_CREDIT         = 8'h0E;
  localparam logic [7:0] OP_AXI_CONFIG     = 8'h0F;
  localparam logic [7:0] OP_WAIT_RECEIVED  = 8'h10;
  localparam logic [7:0] OP_WINDOW_START   = 8'h11;
  localparam logic [7:0] OP_WINDOW_END     = 8'h12;
  localparam logic [7:0] OP_FIGURE_RATE    = 8'h13;
  localparam logic [7:0] OP_RATE_CHECK     = 8'h14;
  localparam logic [7:0] OP_CORE_RESET     = 8'h15;
  localparam logic [7:0] OP_APB_RESET      = 8'h16;
  localparam logic [7:0] OP_CLEAR_LINKS    = 8'h17;
  localparam logic [7:0] OP_CHECK_IRQ      = 8'h18;
  localparam logic [7:0] OP_CHECK_COUNT    = 8'h19;
  localparam logic [7:0] OP_CHECK_CREDITS  = 8'h1A;
  localparam logic [7:0] OP_SEND_IN_RESET  = 8'h1B;
  localparam logic [7:0] OP_CLOCK_PINS     = 8'h1C;
  localparam logic [7:0] OP_LOADER_SPAN    = 8'h1E;
  localparam logic [7:0] OP_LOADER_FIGURE  = 8'h1F;
  localparam logic [7:0] OP_READ_BEAT      = 8'h20;
  localparam logic [7:0] OP_B_LATENCY      = 8'h21;
  localparam logic [7:0] OP_ORDER          = 8'h22;
  localparam logic [7:0] OP_COUNT_WINDOW   = 8'h23;
  localparam logic [7:0] OP_SPACING        = 8'h24;
  localparam logic [7:0] OP_SWITCH_FIGURE  = 8'h25;

  // Clocks and resets
  real  period_ns = 1.111;
  real  functional_period_ns = 1.111;
  bit   scan_test = $test$plusargs("test=scan_clock");
  logic clk = 0;
  logic tick = 0;
  logic pclk = 0;
  logic ptick = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint unsigned cycle = 0;

  // Clock pins. In the scan_clock run clk and pclk above follow scan_clk, which clocks both domains
  // through the test muxes, while the clk and pclk pins are held low, run at their own rates or are
  // held high.
  localparam logic [1:0] PINS_LOW = 0;
  localparam logic [1:0] PINS_RUNNING = 1;
  localparam logic [1:0] PINS_HIGH = 2;
  logic [1:0] functional_pins = PINS_LOW;
  logic functional_clk = 0;
  logic functional_pclk = 0;
  logic clk_pin;
  logic pclk_pin;
  logic scan_clk_pin;

  assign clk_pin = !scan_test ? clk :
                   functional_pins == PINS_HIGH || (functional_pins == PINS_RUNNING && functional_clk);
  assign pclk_pin = !scan_test ? pclk :
                    functional_pins == PINS_HIGH || (functional_pins == PINS_RUNNING && functional_pclk);
  assign scan_clk_pin = scan_test && clk;

  // Mesh pins by edge position (n0, n1, s0, s1, e0, e1, w0, w1)
  logic [7:0][31:0] pos_word_o_data;
  logic [7:0]       pos_word_o_valid;
  logic [7:0]       pos_word_o_credit;
  logic [7:0][31:0] pos_word_i_data;
  logic [7:0]       pos_word_i_valid;
  logic [7:0]       pos_word_i_credit;
  logic [7:0][31:0] pos_byte_o_data;
  logic [7:0][3:0]  pos_byte_o_valid;
  logic [7:0][3:0]  pos_byte_o_credit;
  logic [7:0][31:0] pos_byte_i_data;
  logic [7:0][3:0]  pos_byte_i_valid;
  logic [7:0][3:0]  pos_byte_i_credit;

  // Links by number (position * 5, plus 1 + j for byte link j)
  logic [LINKS-1:0][31:0] rx_data;
  logic [LINKS-1:0]       rx_valid;
  logic [LINKS-1:0]       rx_credit;
  logic [LINKS-1:0][31:0] tx_data;
  logic [LINKS-1:0]       tx_valid;
  logic [LINKS-1:0]       tx_credit;

  // AXI and APB
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic [3:0]   m_axi_awregion;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic [3:0]   m_axi_arregion;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [3:0]   scan_out;

  dpc_tile dut (
    .clk        (clk_pin),
    .rst_n      (rst_n),
    .pclk       (pclk_pin),
    .presetn    (presetn),
    .scan_clk   (scan_clk_pin),
    .scan_mode  (scan_test),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out),
    `DPC_MESH_PORTS(n0, 0),
    `DPC_MESH_PORTS(n1, 1),
    `DPC_MESH_PORTS(s0, 2),
    `DPC_MESH_PORTS(s1, 3),
    `DPC_MESH_PORTS(e0, 4),
    `DPC_MESH_PORTS(e1, 5),
    `DPC_MESH_PORTS(w0, 6),
    `DPC_MESH_PORTS(w1, 7),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awregion (m_axi_awregion),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arregion (m_axi_arregion),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq)
  );

  // Regroup the mesh pins as numbered links
  for (genvar p = 0; p < 8; p++) begin : g_position
    assign rx_data[5*p] = pos_word_o_data[p];
    assign rx_valid[5*p] = pos_word_o_valid[p];
    assign pos_word_o_credit[p] = rx_credit[5*p];
    assign pos_word_i_data[p] = tx_data[5*p];
    assign pos_word_i_valid[p] = tx_valid[5*p];
    assign tx_credit[5*p] = pos_word_i_credit[p];
    for (genvar j = 0; j < 4; j++) begin : g_byte
      assign rx_data[5*p+1+j] = {24'd0, pos_byte_o_data[p][8*j +: 8]};
      assign rx_valid[5*p+1+j] = pos_byte_o_valid[p][j];
      assign pos_byte_o_credit[p][j] = rx_credit[5*p+1+j];
      assign pos_byte_i_data[p][8*j +: 8] = tx_data[5*p+1+j][7:0];
      assign pos_byte_i_valid[p][j] = tx_valid[5*p+1+j];
      assign tx_credit[5*p+1+j] = pos_byte_i_credit[p][j];
    end
  end

  int unsigned errors = 0;
  logic started = 0;
  string test_name = "";

  // Reset phase counters, in clk edges after rst_n changed
  int unsigned edges_after_fall = 0;
  int unsigned edges_after_rise = 0;
  logic link_reset;
  logic in_reset_window;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_after_rise <= 0;
    else if (edges_after_rise < 1000)
      edges_after_rise <= edges_after_rise + 1;
  end

  // Skip the edge at time 0. The tile's clock nets start from random values in the sign-off
  // simulations, so that edge may not reach its registers.
  always @(posedge clk or posedge rst_n) begin
    if (rst_n)
      edges_after_fall <= 0;
    else if (edges_after_fall < 1000 && $realtime > 0)
      edges_after_fall <= edges_after_fall + 1;
  end

  // Neighbours leave reset with the clusters. Their reset passes two synchronizer stages and two
  // distribution registers, so the first word that counts is driven after the fourth edge.
  assign link_reset = !rst_n || edges_after_rise < 4;
  assign in_reset_window = (!rst_n && edges_after_fall >= 4) || (rst_n && edges_after_rise <= 3 && started);

  // Memory model
  tb_axi_memory u_memory (
    .tick     (tick),
    .reset    (!rst_n),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awlock   (m_axi_awlock),
    .awcache  (m_axi_awcache),
    .awprot   (m_axi_awprot),
    .awqos    (m_axi_awqos),
    .awregion (m_axi_awregion),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arlock   (m_axi_arlock),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arqos    (m_axi_arqos),
    .arregion (m_axi_arregion),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  // Checks and reporting

  function automatic void fail(input string message);
    errors++;
    $display("CHECK FAILED at %0t ns: %s", $realtime, message);
  endfunction

  function automatic string link_name(input int link);
    string positions [8] = '{"n0", "n1", "s0", "s1", "e0", "e1", "w0", "w1"};
    if (link % 5 == 0)
      return $sformatf("%s.word", positions[link / 5]);
    return $sformatf("%s.byte%0d", positions[link / 5], link % 5 - 1);
  endfunction

  function automatic logic [31:0] link_mask(input int link);
    return link % 5 == 0 ? 32'hFFFF_FFFF : 32'h0000_00FF;
  endfunction

  function automatic logic [31:0] pattern(input logic [31:0] seed, input int unsigned index);
    return seed ^ (index * 32'h9E37_79B1);
  endfunction

  // Sample and drive on tick, a tenth of a period after each clk edge, so that no input races the
  // gated clocks inside the tile.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    functional_period_ns = period_ns;

    // Time the scan_clock run on scan_clk at 10 ns, whatever +period_ns gives
    if (scan_test)
      period_ns = 10.0;

    forever begin
      clk = 1;
      #(period_ns * 0.1);
      tick = 1;
      #(period_ns * 0.4);
      clk = 0;
      #(period_ns * 0.1);
      tick = 0;
      #(period_ns * 0.4);
    end
  end

  // Run pclk at 100 MHz with a phase that keeps its edges away from clk's at the start
  initial begin
    if (scan_test) begin
      forever begin
        @(posedge clk);
        pclk = 1;
        #0.5;
        ptick = 1;
        @(negedge clk);
        pclk = 0;
        #0.5;
        ptick = 0;
      end
    end else begin
      #3.3;
      forever begin
        pclk = 1;
        #0.5;
        ptick = 1;
        #4.5;
        pclk = 0;
        #0.5;
        ptick = 0;
        #4.5;
      end
    end
  end

  // Run the functional clocks of the scan_clock run, unrelated to scan_clk
  initial begin
    if (scan_test) begin
      #0.37;
      forever begin
        functional_clk = !functional_clk;
        #(functional_period_ns / 2);
      end
    end
  end

  initial begin
    if (scan_test) begin
      #3.3;
      forever begin
        functional_pclk = !functional_pclk;
        #5.0;
      end
    end
  end

  always @(posedge tick)
    cycle <= cycle + 1;

  // Link state. Ring buffers stand in for queues, because Verilator loses the contents of a queue
  // in an array indexed by a loop variable.
  localparam int RING = 4096;
  localparam int DUE_RING = 64;
  logic [31:0]     tx_value [LINKS][RING];
  logic [15:0]     tx_wait [LINKS][RING];
  int unsigned     tx_head [LINKS];
  int unsigned     tx_tail [LINKS];
  int unsigned     tx_credits [LINKS];
  longint unsigned tx_sent [LINKS];
  logic [31:0]     expect_value [LINKS][RING];
  int unsigned     expect_head [LINKS];
  int unsigned     expect_tail [LINKS];
  longint unsigned rx_received [LINKS];
  int unsigned     rx_owed [LINKS];
  longint unsigned rx_due [LINKS][DUE_RING];
  int unsigned     due_head [LINKS];
  int unsigned     due_tail [LINKS];
  longint unsigned rx_granted [LINKS];
  longint unsigned rx_accepted [LINKS];
  int unsigned     rx_delay [LINKS];
  longint unsigned rx_cycle [LINKS][RING];
  logic            rx_free [LINKS];
  int              trace_link = -1;
  logic            send_in_reset = 0;
  logic [31:0]     send_in_reset_data = 0;

  initial begin
    for (int l = 0; l < LINKS; l++) begin
      tx_head[l] = 0;
      tx_tail[l] = 0;
      expect_head[l] = 0;
      expect_tail[l] = 0;
      due_head[l] = 0;
      due_tail[l] = 0;
      tx_credits[l] = DEPTH;
      tx_sent[l] = 0;
      rx_received[l] = 0;
      rx_owed[l] = 0;
      rx_granted[l] = DEPTH;
      rx_accepted[l] = 0;
      rx_delay[l] = 0;
      rx_free[l] = 0;
    end
    tx_valid = '0;
    tx_data = '0;
    rx_credit = '0;
  end

  function automatic int unsigned tx_count(input int l);
    return tx_tail[l] - tx_head[l];
  endfunction

  function automatic int unsigned expect_count(input int l);
    return expect_tail[l] - expect_head[l];
  endfunction

  function automatic void tx_push(input int l, input logic [31:0] value, input logic [15:0] delay);
    if (tx_count(l) == RING) begin
      fail($sformatf("%s send buffer overflow", link_name(l)));
      return;
    end
    tx_value[l][tx_tail[l] % RING] = value;
    tx_wait[l][tx_tail[l] % RING] = delay;
    tx_tail[l]++;
  endfunction

  function automatic void expect_push(input int l, input logic [31:0] value);
    if (expect_count(l) == RING) begin
      fail($sformatf("%s expected buffer overflow", link_name(l)));
      return;
    end
    expect_value[l][expect_tail[l] % RING] = value;
    expect_tail[l]++;
  endfunction

  function automatic void clear_link(input int l);
    tx_head[l] = tx_tail[l];
    expect_head[l] = expect_tail[l];
  endfunction

  function automatic longint unsigned expected_total(input int l);
    return rx_accepted[l] + expect_count(l);
  endfunction

  // Link neighbours
  always @(posedge tick) begin
    for (int l = 0; l < LINKS; l++) begin
      logic credit_in;
      credit_in = tx_credit[l];

      // Send with credits
      tx_valid[l] = 0;
      if (link_reset) begin
        tx_credits[l] = DEPTH;
        if (send_in_reset && l == 30 && !rst_n) begin
          tx_valid[l] = 1;
          tx_data[l] = send_in_reset_data;
        end
      end else begin
        if (tx_count(l) != 0) begin
          if (tx_wait[l][tx_head[l] % RING] != 0) begin
            tx_wait[l][tx_head[l] % RING] = tx_wait[l][tx_head[l] % RING] - 1;
          end else if (tx_credits[l] > 0) begin
            tx_valid[l] = 1;
            tx_data[l] = tx_value[l][tx_head[l] % RING];
            if (l == trace_link)
              $display("[%0t ns] %s sent %0d = %h", $realtime, link_name(l), tx_sent[l], tx_data[l]);
            tx_head[l]++;
            tx_credits[l]--;
            tx_sent[l]++;
          end
        end
        if (credit_in) begin
          tx_credits[l]++;
          if (tx_credits[l] > DEPTH)
            fail($sformatf("%s returned a credit that it did not owe", link_name(l)));
        end
      end

      // Receive and compare
      rx_credit[l] = 0;
      if (link_reset) begin
        rx_owed[l] = 0;
        due_head[l] = due_tail[l];
        rx_granted[l] = DEPTH;
        rx_accepted[l] = 0;
      end else begin
        if (rx_valid[l]) begin
          if (l == trace_link)
            $display("[%0t ns] %s item %0d = %h", $realtime, link_name(l), rx_received[l], rx_data[l] & link_mask(l));
          rx_cycle[l][rx_received[l] % RING] = cycle;
          rx_received[l]++;
          if (rx_owed[l] >= DEPTH)
            fail($sformatf("%s sent without a credit", link_name(l)));
          rx_owed[l]++;
          rx_due[l][due_tail[l] % DUE_RING] = cycle + 1 + (rx_delay[l] == HOLD ? 0 : rx_delay[l]);
          due_tail[l]++;
          if (expect_count(l) == 0 && rx_free[l]) begin
            // Counted by a window that returns every credit
            rx_accepted[l]++;
          end else if (expect_count(l) == 0) begin
            fail($sformatf("%s unexpected %h (after %0d)", link_name(l), rx_data[l] & link_mask(l), rx_received[l] - 1));
          end else begin
            logic [31:0] expected;
            expected = expect_value[l][expect_head[l] % RING];
            expect_head[l]++;
            rx_accepted[l]++;
            if ((rx_data[l] & link_mask(l)) != expected)
              fail($sformatf("%s item %0d is %h, expected %h", link_name(l), rx_received[l] - 1,
                             rx_data[l] & link_mask(l), expected));
          end
        end
        // Return a credit only while the stream still expects more than the credits granted, so
        // that a link closes exactly at the end of its expected stream.
        if (due_tail[l] != due_head[l] && rx_delay[l] != HOLD && rx_due[l][due_head[l] % DUE_RING] <= cycle &&
            (rx_granted[l] < expected_total(l) || rx_free[l])) begin
          due_head[l]++;
          rx_credit[l] = 1;
          rx_owed[l]--;
          rx_granted[l]++;
        end
      end

      // Check quiet outputs in reset
      if (in_reset_window && (rx_valid[l] || tx_credit[l]))
        fail($sformatf("%s active while the tile is in reset", link_name(l)));
    end
    if (in_reset_window && (m_axi_rready || m_axi_bready || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
      fail("AXI handshake signals active while the tile is in reset");
  end

  // Watchdog
  longint unsigned watchdog_cycles = 200000;

  always @(posedge tick) begin
    if (cycle == watchdog_cycles) begin
      $display("CHECK FAILED at %0t ns: watchdog after %0d cycles", $realtime, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB transfer with the usual setup and access phases
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge ptick);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge ptick);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s at %h never completed", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge ptick);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1, address, data, read_data, error);
    if (error)
      fail($sformatf("APB write %h to %h got an error response", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, 0, data, error);
    if (error)
      fail($sformatf("APB read of %h got an error response", address));
  endtask

  // Script
  logic [31:0] script [SCRIPT_WORDS];
  int unsigned pc = 0;

  function automatic logic [31:0] next_word();
    return script[pc++];
  endfunction

  function automatic string read_text(input int unsigned words);
    string text = "";
    for (int i = 0; i < words; i++) begin
      logic [31:0] word;
      word = next_word();
      for (int k = 0; k < 4; k++)
        if (word[8*k +: 8] != 0)
          text = {text, string'(word[8*k +: 8])};
    end
    return text;
  endfunction

  function automatic void queue_values(input int link, input int unsigned count, input logic [31:0] timing);
    logic [31:0] word;
    for (int unsigned i = 0; i < count; i++) begin
      logic [31:0] value;
      logic [15:0] delay;
      if (link % 5 == 0) begin
        value = next_word();
      end else begin
        if (i % 4 == 0)
          word = next_word();
        value = {24'd0, word[8*(i%4) +: 8]};
      end
      delay = i == 0 ? timing[15:0] : timing[31:16];
      tx_push(link, value, delay);
    end
  endfunction

  function automatic void expect_values(input int link, input int unsigned count);
    logic [31:0] word;
    for (int unsigned i = 0; i < count; i++) begin
      if (link % 5 == 0) begin
        expect_push(link, next_word());
      end else begin
        if (i % 4 == 0)
          word = next_word();
        expect_push(link, {24'd0, word[8*(i%4) +: 8]});
      end
    end
  endfunction

  function automatic logic mesh_settled();
    for (int l = 0; l < LINKS; l++)
      if (tx_count(l) != 0 || expect_count(l) != 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_pending();
    for (int l = 0; l < LINKS; l++) begin
      if (tx_count(l) != 0)
        fail($sformatf("%s still has %0d words to send (credits %0d)", link_name(l), tx_count(l), tx_credits[l]));
      if (expect_count(l) != 0)
        fail($sformatf("%s still expects %0d items, next %h, after %0d", link_name(l), expect_count(l),
                       expect_value[l][expect_head[l] % RING], rx_received[l]));
    end
  endfunction

  task automatic wait_cycles(input longint unsigned count);
    repeat (count) @(posedge tick);
  endtask

  // Rates over a measured window
  longint unsigned window_start_cycle = 0;
  longint unsigned window_cycles = 0;
  longint unsigned window_start_count [LINKS];
  longint unsigned window_count [LINKS];

  function automatic real window_rate(input logic [63:0] mask, output int slowest);
    real rate = 1.0e9;
    slowest = -1;
    for (int l = 0; l < LINKS; l++) begin
      if (mask[l]) begin
        real link_rate;
        link_rate = real'(window_count[l]) / real'(window_cycles);
        if (link_rate < rate) begin
          rate = link_rate;
          slowest = l;
        end
      end
    end
    return rate;
  endfunction

  // Loader spans, each from the last AXI read beat of a broadcast to the write request of the store
  // queued behind it
  longint unsigned loader_span [4];
  int unsigned     loader_mark_bursts [4];

  // Last AXI read beat before a descriptor, the anchor of a timed reset
  longint unsigned read_beat_mark = 0;

  // Core reset in mid-traffic. The APB probe is placed against the pclk edge at which the
  // synchronized reset flag clears. Variant 1 ends its first access cycle on that edge and expects
  // an error response, and variant 2 starts its access phase there and expects a normal one.
  task automatic core_reset(input int variant, input logic [31:0] first_word);
    logic [31:0] data;
    logic error;
    realtime release_time;
    // Change rst_n between ticks, so that the link models never see it change under them
    $display("[%0t ns] core reset asserted", $realtime);
    @(negedge tick);
    rst_n = 0;
    for (int l = 0; l < LINKS; l++)
      clear_link(l);
    if (first_word != 0)
      tx_push(30, first_word, 0);
    repeat (8) @(posedge tick);

    // Send a word that must be dropped
    send_in_reset_data = 32'hD0D0_0000 | variant;
    send_in_reset = 1;
    @(posedge tick);
    send_in_reset = 0;

    // Probe APB while the flag is set
    repeat (3) @(posedge pclk);
    apb_transfer_expect_reset_error(12'h000);
    wait_cycles(24);
    $display("[%0t ns] core reset released, APB probe %s the flag edge", $realtime, variant == 1 ? "before" : "after");

    @(posedge ptick);
    fork
      begin
        repeat (2) @(posedge tick);
        @(negedge tick);
        rst_n = 1;
        release_time = $realtime;
        repeat (2) @(posedge clk);
        $display("[%0t ns] rst_n rose at %0t ns, synchronizer releases at %0t ns", $realtime, release_time, $realtime);
      end
      begin
        if (variant == 1) begin
          apb_psel = 1;
          apb_penable = 0;
          apb_pwrite = 0;
          apb_paddr = 12'h000;
          @(posedge ptick);
          apb_penable = 1;
          $display("[%0t ns] APB access phase from the last pclk edge", $realtime);
          @(negedge pclk);
          if (!apb_pready || !apb_pslverr || apb_prdata != 0)
            fail($sformatf("APB access before the flag edge: pready %0d pslverr %0d prdata %h, expected 1 1 0",
                           apb_pready, apb_pslverr, apb_prdata));
          @(posedge ptick);
          apb_psel = 0;
          apb_penable = 0;
        end else begin
          @(posedge pclk);
          $display("[%0t ns] APB setup phase from this pclk edge, access phase from the next", $realtime);
          apb_transfer(0, 12'h000, 0, data, error);
          if (error || data != TILE_ID)
            fail($sformatf("APB access after the flag edge: pslverr %0d prdata %h, expected 0 %h", error, data, TILE_ID));
        end
      end
    join
    $display("[%0t ns] core reset sequence done", $realtime);
  endtask

  task automatic apb_transfer_expect_reset_error(input logic [11:0] address);
    @(posedge ptick);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(posedge ptick);
    apb_penable = 1;
    @(negedge pclk);
    if (!apb_pready || !apb_pslverr || apb_prdata != 0)
      fail($sformatf("APB access in core reset: pready %0d pslverr %0d prdata %h, expected 1 1 0",
                     apb_pready, apb_pslverr, apb_prdata));
    @(posedge ptick);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // APB reset in mid-traffic, abandoning a write of an unchanged value
  task automatic apb_reset(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    longint unsigned delivered;
    longint unsigned received_before;
    $display("[%0t ns] APB reset during a write of %h to %h", $realtime, value, address);
    @(posedge ptick);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge ptick);
    apb_penable = 1;
    @(posedge ptick);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    received_before = 0;
    for (int l = 0; l < LINKS; l++)
      received_before += rx_received[l];
    repeat (6) begin
      @(negedge pclk);
      if (apb_pready || irq)
        fail($sformatf("APB reset: pready %0d irq %0d, expected 0", apb_pready, irq));
    end
    delivered = 0;
    for (int l = 0; l < LINKS; l++)
      delivered += rx_received[l];
    delivered -= received_before;
    if (delivered == 0)
      fail("no mesh traffic while the APB side was in reset");
    else
      $display("[%0t ns] %0d mesh items delivered during the APB reset", $realtime, delivered);

    // Release and start a transfer at once
    @(posedge ptick);
    presetn = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'h000;
    @(posedge ptick);
    apb_penable = 1;
    data = 0;
    error = 1;
    for (int waits = 0; waits < 400; waits++) begin
      @(negedge pclk);
      if (apb_pready) begin
        data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    @(posedge ptick);
    apb_psel = 0;
    apb_penable = 0;
    if (error || data != TILE_ID)
      fail($sformatf("first APB read after the APB reset: pslverr %0d prdata %h", error, data));
    else
      $display("[%0t ns] first APB read after the APB reset returned the ID", $realtime);
  endtask

  // Script interpreter
  task automatic run_script();
    forever begin
      logic [31:0] word;
      logic [7:0] op;
      logic [23:0] arg;
      word = next_word();
      op = word[31:24];
      arg = word[23:0];
      case (op)
        OP_END: begin
          report_pending();
          return;
        end
        OP_NOTE: begin
          $display("[%0t ns] %s", $realtime, read_text(arg));
        end
        OP_APB_WRITE: begin
          apb_write(arg[11:0], next_word());
        end
        OP_APB_READ: begin
          logic [31:0] expected, mask, data;
          expected = next_word();
          mask = next_word();
          apb_read(arg[11:0], data);
          if ((data & mask) != expected)
            fail($sformatf("APB read of %h gave %h, expected %h under mask %h", arg[11:0], data, expected, mask));
        end
        OP_APB_ERROR: begin
          logic [31:0] data, read_data;
          logic error;
          data = next_word();
          apb_transfer(arg[12], arg[11:0], data, read_data, error);
          if (!error)
            fail($sformatf("APB %s at %h completed without an error response", arg[12] ? "write" : "read", arg[11:0]));
          if (!arg[12] && read_data != 0)
            fail($sformatf("APB read at %h with an error response returned %h", arg[11:0], read_data));
        end
        OP_APB_POLL: begin
          logic [31:0] mask, value, data;
          longint unsigned limit;
          mask = next_word();
          value = next_word();
          limit = cycle + next_word();
          forever begin
            apb_read(arg[11:0], data);
            if ((data & mask) == value)
              break;
            if (cycle > limit) begin
              fail($sformatf("APB poll of %h: %h under mask %h never became %h", arg[11:0], data, mask, value));
              break;
            end
          end
        end
        OP_MEM_WRITE, OP_MEM_CHECK: begin
          logic [39:0] address;
          int unsigned wrong;
          wrong = 0;
          address[31:0] = next_word();
          address[39:32] = next_word();
          for (int unsigned beat = 0; beat < arg; beat++) begin
            logic [127:0] data;
            for (int k = 0; k < 4; k++)
              data[32*k +: 32] = next_word();
            if (op == OP_MEM_WRITE) begin
              u_memory.write_beat_at(address, data);
            end else if (u_memory.read_beat_at(address) != data) begin
              wrong++;
              if (wrong <= 4)
                fail($sformatf("memory at %h is %h, expected %h", address, u_memory.read_beat_at(address), data));
            end
            address += 16;
          end
          if (wrong > 4)
            fail($sformatf("%0d of %0d beats of memory differ", wrong, arg));
          if (op == OP_MEM_CHECK)
            $display("[%0t ns] checked %0d beats of memory", $realtime, arg);
        end
        OP_SEND: begin
          int unsigned count;
          logic [31:0] timing;
          count = next_word();
          timing = next_word();
          queue_values(arg, count, timing);
        end
        OP_EXPECT: begin
          expect_values(arg, next_word());
        end
        OP_SEND_PATTERN: begin
          int unsigned count;
          logic [31:0] timing, seed;
          count = next_word();
          timing = next_word();
          seed = next_word();
          for (int unsigned i = 0; i < count; i++)
            tx_push(arg, pattern(seed, i) & link_mask(arg), i == 0 ? timing[15:0] : timing[31:16]);
        end
        OP_EXPECT_PATTERN: begin
          int unsigned count;
          logic [31:0] seed;
          count = next_word();
          seed = next_word();
          for (int unsigned i = 0; i < count; i++)
            expect_push(arg, pattern(seed, i) & link_mask(arg));
        end
        OP_WAIT_MESH: begin
          longint unsigned limit;
          limit = cycle + next_word();
          while (!mesh_settled() && cycle < limit)
            @(posedge tick);
          if (!mesh_settled())
            report_pending();
          else
            $display("[%0t ns] mesh streams complete", $realtime);
        end
        OP_WAIT: begin
          wait_cycles(next_word());
        end
        OP_CREDIT: begin
          logic [31:0] delay;
          delay = next_word();
          for (int l = 0; l < LINKS; l++)
            if (arg == 24'hFF || arg == l)
              rx_delay[l] = delay;
        end
        OP_AXI_CONFIG: begin
          u_memory.ready_percent = next_word();
          u_memory.read_error_base = {8'd0, next_word()};
          u_memory.read_error_limit = {8'd0, next_word()};
          u_memory.write_error_base = {8'd0, next_word()};
          u_memory.write_error_limit = {8'd0, next_word()};
          word = next_word();
          u_memory.read_error_resp = word[1:0];
          u_memory.write_error_resp = word[3:2];
          word = next_word();
          u_memory.high_base = {word[7:0], 32'd0};
        end
        OP_WAIT_RECEIVED: begin
          longint unsigned count, limit;
          count = next_word();
          limit = cycle + next_word();
          while (rx_received[arg] < count && cycle < limit)
            @(posedge tick);
          if (rx_received[arg] < count)
            fail($sformatf("%s received %0d items, waited for %0d", link_name(arg), rx_received[arg], count));
        end
        OP_WINDOW_START: begin
          window_start_cycle = cycle;
          for (int l = 0; l < LINKS; l++)
            window_start_count[l] = rx_received[l];
          if (arg == 0)
            $display("FIGURE workload_start_ns %0.3f", $realtime);
          else if (arg == 1)
            $display("FIGURE idle_start_ns %0.3f", $realtime);
        end
        OP_WINDOW_END: begin
          window_cycles = cycle - window_start_cycle;
          for (int l = 0; l < LINKS; l++)
            window_count[l] = rx_received[l] - window_start_count[l];
          if (arg == 0)
            $display("FIGURE workload_end_ns %0.3f", $realtime);
          else if (arg == 1)
            $display("FIGURE idle_end_ns %0.3f", $realtime);
          $display("[%0t ns] window of %0d cycles closed", $realtime, window_cycles);
          for (int l = 0; l < LINKS; l++)
            if (window_count[l] != 0 && window_count[l] != window_cycles)
              $display("[%0t ns] %s carried %0d items in the window", $realtime, link_name(l), window_count[l]);
        end
        OP_FIGURE_RATE: begin
          logic [63:0] mask;
          int unsigned multiplier;
          int slowest;
          real rate;
          string names [4] = '{"element_ops_per_cluster_cycle", "byte_adds_per_cluster_cycle",
                               "int16_macs_per_cluster_cycle", "words_per_link_cycle"};
          mask[31:0] = next_word();
          mask[63:32] = next_word();
          multiplier = next_word();
          rate = window_rate(mask, slowest);
          $display("[%0t ns] slowest link %s carried %0d items in %0d cycles", $realtime, link_name(slowest),
                   window_count[slowest], window_cycles);
          $display("FIGURE %s %0.3f", names[arg], rate * multiplier);
        end
        OP_SWITCH_FIGURE: begin
          logic [63:0] mask;
          longint unsigned items;
          int unsigned hops, switches;
          mask[31:0] = next_word();
          mask[63:32] = next_word();
          hops = next_word();
          switches = next_word();
          items = 0;
          for (int l = 0; l < LINKS; l++)
            if (mask[l])
              items += window_count[l];
          $display("[%0t ns] %0d words left the tile in %0d cycles, each through %0d of the %0d word switches",
                   $realtime, items, window_cycles, hops, switches);
          $display("FIGURE idle_words_per_switch_cycle %0.3f",
                   real'(items * hops) / real'(switches) / real'(window_cycles));
        end
        OP_RATE_CHECK: begin
          logic [63:0] mask;
          real minimum, rate;
          int slowest;
          mask[31:0] = next_word();
          mask[63:32] = next_word();
          minimum = real'(next_word()) / 1000.0;
          rate = window_rate(mask, slowest);
          if (rate < minimum)
            fail($sformatf("%s carried %0.3f items a cycle, expected at least %0.3f", link_name(slowest), rate, minimum));
          else
            $display("[%0t ns] slowest link %s carried %0.3f items a cycle (at least %0.3f)", $realtime,
                     link_name(slowest), rate, minimum);
        end
        OP_CORE_RESET: begin
          core_reset(arg, next_word());
        end
        OP_APB_RESET: begin
          logic [31:0] value;
          value = next_word();
          apb_reset(arg[11:0], value);
        end
        OP_CLEAR_LINKS: begin
          for (int l = 0; l < LINKS; l++)
            clear_link(l);
        end
        OP_CHECK_IRQ: begin
          @(negedge pclk);
          if (irq != arg[0])
            fail($sformatf("irq is %0d, expected %0d", irq, arg[0]));
        end
        OP_CHECK_COUNT: begin
          longint unsigned count;
          count = next_word();
          if (rx_received[arg] != count)
            fail($sformatf("%s received %0d items, expected exactly %0d", link_name(arg), rx_received[arg], count));
          else
            $display("[%0t ns] %s received exactly %0d items", $realtime, link_name(arg), count);
        end
        OP_CHECK_CREDITS: begin
          logic [63:0] mask;
          mask[31:0] = next_word();
          mask[63:32] = next_word();
          for (int l = 0; l < LINKS; l++)
            if (mask[l] && tx_credits[l] != DEPTH)
              fail($sformatf("%s holds %0d credits after its stream, expected %0d", link_name(l), tx_credits[l], DEPTH));
        end
        OP_CLOCK_PINS: begin
          string states [3] = '{"held low", "running", "held high"};
          if (!scan_test || arg > PINS_HIGH) begin
            fail($sformatf("clock pin state %0d is not valid in run %s", arg, test_name));
          end else begin
            @(negedge tick);
            functional_pins = arg[1:0];
            $display("[%0t ns] clk and pclk pins %s, scan_mode 1", $realtime, states[arg]);
          end
        end
        OP_LOADER_SPAN: begin
          int slot;
          slot = arg[1:0];
          if (arg[8]) begin
            loader_mark_bursts[slot] = u_memory.write_bursts;
          end else begin
            longint unsigned limit;
            limit = cycle + next_word();
            while (u_memory.write_bursts == loader_mark_bursts[slot] && cycle < limit)
              @(posedge tick);
            if (u_memory.write_bursts != loader_mark_bursts[slot] + 1) begin
              fail($sformatf("loader span %0d: %0d write bursts after the mark, expected 1", slot,
                             u_memory.write_bursts - loader_mark_bursts[slot]));
              loader_span[slot] = 0;
            end else begin
              loader_span[slot] = u_memory.write_request_tick - u_memory.read_tick_before_write;
              $display("[%0t ns] loader span %0d: %0d cycles from the last read beat to the next write request",
                       $realtime, slot, loader_span[slot]);
            end
          end
        end
        OP_LOADER_FIGURE: begin
          int long_slot, short_slot;
          longint unsigned long_words, short_words;
          real minimum, rate;
          string names [2] = '{"loader_words_per_link_cycle_four_clusters", "loader_words_per_link_cycle_one_cluster"};
          long_slot = next_word();
          short_slot = next_word();
          long_words = next_word();
          short_words = next_word();
          minimum = real'(next_word()) / 1000.0;
          rate = 0.0;
          if (loader_span[long_slot] > loader_span[short_slot])
            rate = real'(long_words - short_words) / real'(loader_span[long_slot] - loader_span[short_slot]);
          $display("[%0t ns] %0d more words per link in %0d more cycles", $realtime, long_words - short_words,
                   loader_span[long_slot] - loader_span[short_slot]);
          if (arg[8])
            $display("[%0t ns] loader rate %0.3f words per link cycle", $realtime, rate);
          else
            $display("FIGURE %s %0.3f", names[arg[0]], rate);
          if (rate < minimum)
            fail($sformatf("the loader carried %0.3f words a cycle on each link, expected at least %0.3f", rate, minimum));
        end
        OP_READ_BEAT: begin
          if (arg[8]) begin
            read_beat_mark = u_memory.last_read_tick;
          end else begin
            longint unsigned delay, limit, beat;
            delay = next_word();
            limit = cycle + next_word();

            // Poll between ticks, after the memory model has taken the beat
            while (u_memory.last_read_tick == read_beat_mark && cycle < limit)
              @(negedge tick);
            beat = u_memory.last_read_tick;
            if (beat == read_beat_mark)
              fail("no AXI read beat arrived after the mark");
            while (u_memory.ticks < beat + delay)
              @(negedge tick);
          end
        end
        OP_B_LATENCY: begin
          u_memory.b_latency = arg;
          $display("[%0t ns] write responses %0d cycles after the last W beat", $realtime, arg);
        end
        OP_ORDER: begin
          if (arg[8]) begin
            u_memory.order_mark();
          end else begin
            int unsigned bursts;
            longint unsigned limit, last_b;
            bursts = next_word();
            limit = cycle + next_word();
            while ((u_memory.order_b_count < bursts || !u_memory.order_ar_seen) && cycle < limit)
              @(posedge tick);
            if (u_memory.order_b_count < bursts) begin
              fail($sformatf("%0d write responses after the mark, waited for %0d", u_memory.order_b_count, bursts));
            end else if (!u_memory.order_ar_seen) begin
              fail("no read request after the mark");
            end else begin
              last_b = u_memory.order_b_tick[bursts - 1];
              $display("[%0t ns] last B of the store at cycle %0d, first AR after it at cycle %0d", $realtime, last_b,
                       u_memory.order_ar_tick);
              if (u_memory.order_ar_tick <= last_b)
                fail($sformatf("AR at cycle %0d, %0d cycles before the store's last B at cycle %0d",
                               u_memory.order_ar_tick, last_b - u_memory.order_ar_tick, last_b));
            end
          end
        end
        OP_COUNT_WINDOW: begin
          longint unsigned first, count, expected, cycles;
          cycles = next_word();
          expected = next_word();
          // Leave the credits free after the window too, so that a later count sees every item
          first = rx_received[arg];
          rx_free[arg] = 1;
          wait_cycles(cycles);
          count = rx_received[arg] - first;
          $display("[%0t ns] %s carried %0d items in %0d cycles", $realtime, link_name(arg), count, cycles);
          if (count != expected)
            fail($sformatf("%s carried %0d items in %0d cycles, expected %0d", link_name(arg), count, cycles, expected));
        end
        OP_SPACING: begin
          longint unsigned first, count, spacing, limit, last, repeats;
          string seen;
          logic mismatch;
          first = rx_received[arg] + next_word();
          count = next_word();
          spacing = next_word();
          limit = cycle + next_word();
          while (rx_received[arg] < first + count && cycle < limit)
            @(posedge tick);
          if (rx_received[arg] < first + count) begin
            fail($sformatf("%s received %0d items, waited for %0d", link_name(arg), rx_received[arg], first + count));
          end else begin
            // Print the spacings as runs of equal values
            seen = "";
            mismatch = 0;
            last = 0;
            repeats = 0;
            for (longint unsigned i = first + 1; i < first + count; i++) begin
              longint unsigned gap;
              gap = rx_cycle[arg][i % RING] - rx_cycle[arg][(i - 1) % RING];
              if (gap != spacing)
                mismatch = 1;
              if (repeats != 0 && gap != last) begin
                seen = {seen, $sformatf(" %0d x%0d", last, repeats)};
                repeats = 0;
              end
              last = gap;
              repeats++;
            end
            if (repeats != 0)
              seen = {seen, $sformatf(" %0d x%0d", last, repeats)};
            $display("[%0t ns] %s items %0d to %0d, spacings in cycles:%s", $realtime, link_name(arg), first,
                     first + count - 1, seen);
            if (mismatch)
              fail($sformatf("%s items %0d to %0d left at spacings of%s cycles, expected %0d", link_name(arg), first,
                             first + count - 1, seen, spacing));
          end
        end
        default: begin
          fail($sformatf("unknown script operation %h at word %0d", op, pc - 1));
          return;
        end
      endcase
      if (errors > 20) begin
        $display("too many failures, stopping");
        return;
      end
    end
  endtask

  initial begin
    string path;
    string clock_name;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_link=%d", trace_link));
    void'($urandom(seed));
    path = {"tb/vectors/", test_name, ".hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = 32'hFFFF_FFFF;
    $readmemh(path, script);
    if (script[0] == 32'hFFFF_FFFF) begin
      $display("cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_cycles = script[0];
    $timeformat(-9, 1, "", 0);
    pc = 1;
    clock_name = "clk";
    if (scan_test)
      clock_name = "scan_clk";
    $display("[%0t ns] test %s, %s period %0.3f ns, watchdog %0d cycles", $realtime, test_name, clock_name, period_ns,
             watchdog_cycles);

    // Reset both domains
    rst_n = 0;
    presetn = 0;
    repeat (20) @(posedge tick);
    @(posedge ptick);
    presetn = 1;
    @(posedge tick);
    rst_n = 1;
    started = 1;
    repeat (8) @(posedge tick);

    run_script();

    wait_cycles(20);
    if (u_memory.errors != 0)
      errors += u_memory.errors;
    $display("[%0t ns] %0d cycles, %0d AXI read bursts, %0d AXI write bursts", $realtime, cycle, u_memory.read_bursts,
             u_memory.write_bursts);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

endmodule
