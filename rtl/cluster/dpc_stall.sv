// Cluster stall register

module dpc_stall #(
  parameter int COPIES = 7
) (
  input  logic              clk,
  input  logic              gate_en,
  input  logic [3:0][3:0]   needs,
  input  logic [3:0][3:0]   needs_next,
  input  logic [3:0]        byte_recv_valid_next,
  input  logic [3:0]        byte_send_full_next,
  input  logic              word_recv_valid_next,
  input  logic              word_send_full_next,
  output logic [COPIES-1:0] advance
);

  logic [3:0][3:0] needs_following;
  logic            stall_next;

  // Take the quad state of the next cycle, which holds when the gated edge is skipped
  assign needs_following = gate_en ? needs_next : needs;

  // Decide the stall of the next cycle from its needs and flags
  always_comb begin
    stall_next = 1'b0;
    for (int q = 0; q < 4; q++) begin
      stall_next = stall_next | (needs_following[q][0] & ~byte_recv_valid_next[q]) | (needs_following[q][1] & byte_send_full_next[q]);
      stall_next = stall_next | (needs_following[q][2] & ~word_recv_valid_next) | (needs_following[q][3] & word_send_full_next);
    end
  end

  // Register one copy for each group of loads. Keep every copy, so that synthesis does not
  // merge them into one flop and placement can put each next to its own loads. The copies
  // take no reset, because the decided stall is 0 in every reset cycle that the gated clock
  // reaches, and the root gate stays open from the second cycle of a reset.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic advance_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      advance_copy <= ~stall_next;
    end

    assign advance[k] = advance_copy;
  end

endmodule
