// AXI4 memory model

`timescale 1ns/1ps

module tb_axi_memory #(
  parameter int BEATS = 8192
) (
  input  logic         tick,
  input  logic         reset,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic [3:0]   awregion,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic [3:0]   arregion,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam int INDEX_BITS = $clog2(BEATS);

  logic [127:0] mem [BEATS];

  // Settings from the testbench
  int unsigned ready_percent = 100;
  logic [39:0] high_base = '0;
  logic [39:0] read_error_base = '0;
  logic [39:0] read_error_limit = '0;
  logic [1:0]  read_error_resp = 2'b10;
  logic [39:0] write_error_base = '0;
  logic [39:0] write_error_limit = '0;
  logic [1:0]  write_error_resp = 2'b10;

  // Fixed write response latency in cycles after the last W beat, 0 for the random default. With a
  // fixed latency the burst's data becomes visible to reads only when its B is issued, the latest
  // point that AXI4 allows, so a read that overtakes the write sees the old data.
  int unsigned b_latency = 0;

  int unsigned errors = 0;
  int unsigned read_bursts = 0;
  int unsigned write_bursts = 0;
  int unsigned read_error_beats = 0;
  int unsigned write_error_bursts = 0;

  // Handshake times in ticks, for the loader's rate figures
  longint unsigned ticks = 0;
  longint unsigned last_read_tick = 0;
  longint unsigned write_request_tick = 0;
  longint unsigned read_tick_before_write = 0;

  // Read and write order after a mark: B handshakes and the first AR request
  localparam int ORDER_SLOTS = 16;
  int unsigned     order_b_count = 0;
  longint unsigned order_b_tick [ORDER_SLOTS];
  longint unsigned order_ar_tick = 0;
  logic            order_ar_seen = 0;

  // Request state
  logic [47:0] read_queue [$];
  logic [47:0] write_queue [$];
  logic [128:0] write_data_queue [$];
  int unsigned read_beat = 0;
  int unsigned write_beat = 0;
  logic write_open = 0;
  logic write_error = 0;
  logic [1:0] write_resp = 0;
  int unsigned b_delay = 0;
  logic b_pending = 0;
  logic [167:0] held_writes [$];

  // Previous cycle, for stability checks
  logic        last_arvalid = 0;
  logic        last_arready = 0;
  logic [39:0] last_araddr;
  logic [7:0]  last_arlen;
  logic        last_awvalid = 0;
  logic        last_awready = 0;
  logic [39:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic        last_wvalid = 0;
  logic        last_wready = 0;
  logic [127:0] last_wdata;
  logic        last_wlast;

  function automatic void fail(input string message);
    errors++;
    $display("CHECK FAILED at %0t ns: AXI %s", $realtime, message);
  endfunction

  function automatic logic mapped(input logic [39:0] address);
    return address[39:INDEX_BITS+4] == '0 || address[39:INDEX_BITS+4] == high_base[39:INDEX_BITS+4];
  endfunction

  function automatic logic [INDEX_BITS-1:0] index(input logic [39:0] address);
    return address[INDEX_BITS+3:4];
  endfunction

  function automatic logic in_range(input logic [39:0] address, input logic [39:0] base, input logic [39:0] limit);
    return address >= base && address < limit;
  endfunction

  function automatic void write_beat_at(input logic [39:0] address, input logic [127:0] data);
    mem[index(address)] = data;
  endfunction

  function automatic logic [127:0] read_beat_at(input logic [39:0] address);
    return mem[index(address)];
  endfunction

  function automatic void order_mark();
    order_b_count = 0;
    order_ar_seen = 0;
  endfunction

  function automatic void clear();
    for (int i = 0; i < BEATS; i++)
      mem[i] = '0;
  endfunction

  function automatic logic random_ready();
    return ($urandom % 100) < ready_percent;
  endfunction

  // Check the fixed request fields of one address channel
  function automatic void check_request(input string channel, input logic [3:0] id, input logic [39:0] address,
                                        input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst,
                                        input logic lock, input logic [3:0] cache, input logic [2:0] prot,
                                        input logic [3:0] qos, input logic [3:0] region);
    if (id != 0 || size != 3'd4 || burst != 2'd1 || lock || cache != 0 || prot != 0 || qos != 0 || region != 0)
      fail($sformatf("%s fields id %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d region %0d",
                     channel, id, size, burst, lock, cache, prot, qos, region));
    if (length > 15)
      fail($sformatf("%s length %0d beats", channel, length + 1));
    if (address[3:0] != 0)
      fail($sformatf("%s address %h not beat aligned", channel, address));
    if (address[39:12] != (address + {28'd0, length, 4'd0}) >> 12)
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
  endfunction

  always @(posedge tick) begin
    ticks++;
    if (reset) begin
      read_queue.delete();
      write_queue.delete();
      write_data_queue.delete();
      read_beat = 0;
      write_beat = 0;
      write_open = 0;
      b_pending = 0;
      held_writes.delete();
      arready = 0;
      awready = 0;
      wready = 0;
      rvalid = 0;
      rlast = 0;
      bvalid = 0;
      last_arvalid = 0;
      last_awvalid = 0;
      last_wvalid = 0;
    end else begin
      // Check held requests
      if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr || arlen != last_arlen))
        fail("AR request changed before it was accepted");
      if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr || awlen != last_awlen))
        fail("AW request changed before it was accepted");
      if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wlast != last_wlast))
        fail("W beat changed before it was accepted");

      // Time each write request from its first cycle of AWVALID, whatever the ready pattern
      if (awvalid && !(last_awvalid && !last_awready)) begin
        write_request_tick = ticks;
        read_tick_before_write = last_read_tick;
      end

      // Note the first read request after the mark
      if (arvalid && !order_ar_seen) begin
        order_ar_seen = 1;
        order_ar_tick = ticks;
      end

      // Accept addresses and write data
      arready = random_ready();
      awready = random_ready();
      wready = random_ready();

      if (arvalid && arready) begin
        check_request("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, arregion);
        if (read_queue.size() >= 4)
          fail("a fifth read burst was issued while four were outstanding");
        read_queue.push_back({arlen, araddr});
        read_bursts++;
      end
      if (awvalid && awready) begin
        check_request("AW", awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awregion);
        if (write_open)
          fail("AW was issued before the previous write's B");
        write_queue.push_back({awlen, awaddr});
        write_open = 1;
        write_bursts++;
      end
      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("write strobes %h", wstrb));
        write_data_queue.push_back({wlast, wdata});
      end

      // Store write beats once their address is known
      while (write_queue.size() != 0 && write_data_queue.size() != 0 && !b_pending) begin
        logic [39:0] address;
        logic [7:0] length;
        logic last;
        logic [127:0] data;
        {length, address} = write_queue[0];
        {last, data} = write_data_queue.pop_front();
        address = address + {28'd0, write_beat[7:0], 4'd0};
        if (write_beat == 0) begin
          write_error = 0;
          write_resp = 0;
        end
        if (last != (write_beat == length))
          fail($sformatf("WLAST %0d on beat %0d of %0d", last, write_beat + 1, length + 1));
        if (!mapped(address)) begin
          write_error = 1;
          write_resp = 2'b11;
        end else if (in_range(address, write_error_base, write_error_limit)) begin
          write_error = 1;
          if (write_resp == 0)
            write_resp = write_error_resp;
        end else if (b_latency != 0) begin
          held_writes.push_back({address, data});
        end else begin
          write_beat_at(address, data);
        end
        if (write_beat == length) begin
          void'(write_queue.pop_front());
          write_beat = 0;
          b_pending = 1;
          b_delay = b_latency != 0 ? b_latency : $urandom % 4;
          if (write_error)
            write_error_bursts++;
        end else begin
          write_beat++;
        end
      end

      // Write response
      if (bvalid && bready) begin
        bvalid = 0;
        write_open = 0;
        if (order_b_count < ORDER_SLOTS)
          order_b_tick[order_b_count] = ticks;
        order_b_count++;
      end else if (!bvalid && b_pending) begin
        if (b_delay == 0) begin
          bvalid = 1;
          bid = 0;
          bresp = write_resp;
          b_pending = 0;
          while (held_writes.size() != 0) begin
            logic [39:0] held_address;
            logic [127:0] held_data;
            {held_address, held_data} = held_writes.pop_front();
            write_beat_at(held_address, held_data);
          end
        end else begin
          b_delay--;
        end
      end
      if (bvalid && b_pending)
        fail("internal write response overlap");

      // Read data
      if (rvalid && rready) begin
        last_read_tick = ticks;
        if (rlast) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
        rvalid = 0;
      end
      if (!rvalid && read_queue.size() != 0 && random_ready()) begin
        logic [39:0] address;
        logic [7:0] length;
        {length, address} = read_queue[0];
        address = address + {28'd0, read_beat[7:0], 4'd0};
        rvalid = 1;
        rid = 0;
        rlast = read_beat == length;
        if (!mapped(address)) begin
          rdata = '0;
          rresp = 2'b11;
          read_error_beats++;
        end else begin
          rdata = read_beat_at(address);
          rresp = in_range(address, read_error_base, read_error_limit) ? read_error_resp : 2'b00;
          if (rresp != 0)
            read_error_beats++;
        end
      end

      last_arvalid = arvalid;
      last_arready = arready;
      last_araddr = araddr;
      last_arlen = arlen;
      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr = awaddr;
      last_awlen = awlen;
      last_wvalid = wvalid;
      last_wready = wready;
      last_wdata = wdata;
      last_wlast = wlast;
    end
  end

  initial begin
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    rlast = 0;
    rdata = '0;
    rresp = 0;
    rid = 0;
    bvalid = 0;
    bresp = 0;
    bid = 0;
    clear();
  end

endmodule
