// Switch forwarding

module dpc_switch_router #(
  parameter int WIDTH = 8,
  parameter bit ACTIVITY_GATE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [14:0]           route,
  input  logic [4:0][4:0]       select,
  input  logic [4:0][WIDTH-1:0] in_data,
  input  logic [4:0]            in_valid,
  output logic [4:0]            in_pop,
  input  logic [4:0]            out_room,
  output logic [4:0][WIDTH-1:0] out_data,
  output logic [4:0]            out_take
);

  logic [4:0][4:0] selected_by;
  logic [4:0]      taken;
  logic [4:0]      taken_next;
  logic [4:0]      done;
  logic [14:0]     route_last;
  logic [4:0]      rerouted;
  logic [4:0]      taken_now;
  logic            router_clk;

  for (genvar o = 0; o < 5; o++) begin : g_output
    logic [4:0][WIDTH-1:0] term;

    // Take the input select one-hot from its own register, decoded from the route field
    for (genvar i = 0; i < 5; i++) begin : g_input
      assign selected_by[i][o] = select[o][i];
      assign term[i] = {WIDTH{select[o][i]}} & in_data[i];
    end

    // Forget a taken head when the output's route changes, so the new input's head is not skipped
    assign rerouted[o] = (route[3*o +: 3] != route_last[3*o +: 3]);
    assign taken_now[o] = taken[o] & ~rerouted[o];

    // Take each head once
    assign out_take[o] = (|(select[o] & in_valid)) & out_room[o] & ~taken_now[o];
    assign done[o] = taken_now[o] | out_take[o];
    assign out_data[o] = term[0] | term[1] | term[2] | term[3] | term[4];

    // Wait for a multicast to finish once the head is taken
    assign taken_next[o] = done[o] & ~(|(select[o] & in_pop));
  end

  // Release a head once every output that selects it has taken it
  for (genvar i = 0; i < 5; i++) begin : g_release
    assign in_pop[i] = in_valid[i] & (|selected_by[i]) & (&(done | ~selected_by[i]));
  end

  // Clock the state only in reset, on a route change, on a take and while a head is marked taken,
  // where it runs on the free-running clock
  if (ACTIVITY_GATE) begin : g_activity_gate
    dpc_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (rst | (|rerouted) | (|taken) | (|out_take)),
      .test_enable (1'b0),
      .clk_out     (router_clk)
    );
  end else begin : g_clock
    assign router_clk = clk;
  end

  always_ff @(posedge router_clk) begin
    if (rst) begin
      taken <= '0;
      route_last <= '0;
    end else begin
      taken <= taken_next;
      route_last <= route;
    end
  end

`ifndef SYNTHESIS
  // Check the selects against the route fields, once a whole reset has been seen
  logic reset_seen;

  dpc_reset_seen u_reset_seen (
    .clk   (clk),
    .reset (rst),
    .seen  (reset_seen)
  );

  always @(posedge clk) begin
    for (int o = 0; o < 5; o++) begin
      for (int i = 0; i < 5; i++) begin
        if (reset_seen && !rst && select[o][i] != (route[3*o +: 3] == 3'(i + 1))) begin
          $error("dpc_switch_router: select of output %0d does not match its route", o);
        end
      end
    end
  end
`endif

endmodule
