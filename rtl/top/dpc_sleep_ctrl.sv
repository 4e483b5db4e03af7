// Cluster sleep and wake

module dpc_sleep_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] pm_sleep_req,
  input  logic [3:0] pm_idle,
  input  logic [3:0] pm_wake_req,
  output logic [3:0] pm_clk_en
);

  // Gate a cluster once it is both asleep and idle, and ungate it on a wake request.
  // A wake request also holds off the sleep, so that the gate never closes for a single cycle.
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
    logic go_to_sleep;
    logic wake_up;

    assign go_to_sleep = pm_sleep_req[cluster] && pm_idle[cluster] && !pm_wake_req[cluster];
    assign wake_up = pm_wake_req[cluster];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pm_clk_en[cluster] <= 1'b1;
      end else if (pm_clk_en[cluster] && go_to_sleep) begin
        pm_clk_en[cluster] <= 1'b0;
      end else if (!pm_clk_en[cluster] && wake_up) begin
        pm_clk_en[cluster] <= 1'b1;
      end
    end
  end

endmodule
