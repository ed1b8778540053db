module branch_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               acc_done,
  input  logic signed [29:0] lane0_i,
  input  logic signed [29:0] lane0_q,
  input  logic signed [29:0] lane1_i,
  input  logic signed [29:0] lane1_q,
  input  logic [5:0]         branch_index,
  input  logic               branch_parity_error,
  output logic               br_valid,
  output logic [5:0]         br_index,
  output logic [31:0]        br_data,
  output logic               br_parity_error,
  output logic               br_saturated
);

  localparam logic signed [18:0] LIMIT = 19'sd16383;

  logic               sum_valid;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic [5:0]         sum_index;
  logic               sum_error;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic               high_i;
  logic               low_i;
  logic               high_q;
  logic               low_q;
  logic [15:0]        limited_i;
  logic [15:0]        limited_q;

  // branch sum; lane 0 already holds the rounding constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      sum_i <= 31'(lane0_i) + 31'(lane1_i);
      sum_q <= 31'(lane0_q) + 31'(lane1_q);
      sum_index <= branch_index;
      sum_error <= branch_parity_error;
    end
  end

  // scale by 2^-12 and limit to +-16383
  assign scaled_i = sum_i[30:12];
  assign scaled_q = sum_q[30:12];
  assign high_i = scaled_i > LIMIT;
  assign low_i = scaled_i < -LIMIT;
  assign high_q = scaled_q > LIMIT;
  assign low_q = scaled_q < -LIMIT;

  always_comb begin
    limited_i = scaled_i[15:0];
    if (high_i) begin
      limited_i = 16'sd16383;
    end else if (low_i) begin
      limited_i = -16'sd16383;
    end
  end

  always_comb begin
    limited_q = scaled_q[15:0];
    if (high_q) begin
      limited_q = 16'sd16383;
    end else if (low_q) begin
      limited_q = -16'sd16383;
    end
  end

  // branch output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      br_valid <= 1'b0;
      br_index <= 6'd0;
      br_data <= 32'd0;
      br_parity_error <= 1'b0;
      br_saturated <= 1'b0;
    end else begin
      br_valid <= sum_valid;
      br_saturated <= sum_valid && (high_i || low_i || high_q || low_q);
      if (sum_valid) begin
        br_index <= sum_index;
        br_data <= {limited_i, limited_q};
        br_parity_error <= sum_error;
      end
    end
  end

endmodule
