module energy_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [5:0]  sample_index,
  input  logic [31:0] sample_data,
  input  logic        stream_valid,
  input  logic [5:0]  stream_word,
  input  logic [31:0] stream_data,
  input  logic [31:0] tolerance,
  input  logic        flip_input_request,
  input  logic        flip_parity_request,
  output logic        flip_input_applied,
  output logic        flip_parity_applied,
  output logic        input_restart,
  output logic        input_latch,
  output logic        input_parity_error,
  output logic        latched_parity_error,
  output logic        output_parity_error,
  output logic        done,
  output logic        fail
);

  logic               square_q_pending;
  logic               square_last_pending;
  logic signed [15:0] square_input;
  logic signed [15:0] held_q;
  logic [2:0]         input_valid;
  logic [2:0]         input_first;
  logic [2:0]         input_last;
  logic [31:0]        input_square;
  logic [39:0]        input_energy;
  logic               input_energy_parity;
  logic               input_energy_error;
  logic [39:0]        latched_energy;
  logic               latched_energy_parity;
  logic signed [47:0] lower_bound;
  logic signed [47:0] upper_bound;

  logic [2:0]         output_valid;
  logic [2:0]         output_first;
  logic [2:0]         output_last;
  logic [31:0]        square_i;
  logic [31:0]        square_q;
  logic [32:0]        square_sum;
  logic [39:0]        output_energy;
  logic               output_energy_parity;
  logic               output_energy_error;
  logic               output_complete;
  logic signed [47:0] scaled_output_energy;

  // one squarer takes I, then Q on the next clock
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      square_input <= sample_data[31:16];
      held_q <= sample_data[15:0];
    end else if (square_q_pending) begin
      square_input <= held_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q_pending <= 1'b0;
      square_last_pending <= 1'b0;
      input_valid <= 3'd0;
      input_first <= 3'd0;
      input_last <= 3'd0;
    end else begin
      square_q_pending <= sample_valid;
      square_last_pending <= sample_valid && sample_index == 6'd63;
      input_valid <= {input_valid[1:0], sample_valid || square_q_pending};
      input_first <= {input_first[1:0], sample_valid && sample_index == 6'd0};
      input_last <= {input_last[1:0], square_q_pending && square_last_pending};
    end
  end

  squarer u_input_squarer (
    .clk    (clk),
    .value  (square_input),
    .square (input_square)
  );

  // input energy
  assign input_restart = input_valid[2] && input_first[2];
  assign flip_input_applied = input_restart && flip_input_request;

  parity_accumulator #(
    .FLIP_BIT (30)
  ) u_input_energy (
    .clk          (clk),
    .rst_n        (rst_n),
    .update       (input_valid[2]),
    .restart      (input_first[2]),
    .addend       ({8'd0, input_square}),
    .flip_value   (flip_input_applied),
    .flip_parity  (1'b0),
    .value        (input_energy),
    .parity       (input_energy_parity),
    .parity_error (input_energy_error)
  );

  assign input_parity_error = input_energy_error;

  // latched one clock after the last square is added, because the next frame starts before the verdict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_latch <= 1'b0;
    end else begin
      input_latch <= input_valid[2] && input_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_energy <= 40'd0;
      latched_energy_parity <= 1'b0;
    end else if (input_latch) begin
      latched_energy <= input_energy;
      latched_energy_parity <= input_energy_parity;
    end
  end

  assign latched_parity_error = ^{latched_energy, latched_energy_parity};

  // bounds ready long before the last output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_bound <= 48'sd0;
      upper_bound <= 48'sd0;
    end else begin
      lower_bound <= $signed({8'd0, latched_energy}) - $signed({16'd0, tolerance});
      upper_bound <= $signed({8'd0, latched_energy}) + $signed({16'd0, tolerance});
    end
  end

  // output energy
  squarer u_output_squarer_i (
    .clk    (clk),
    .value  (stream_data[31:16]),
    .square (square_i)
  );

  squarer u_output_squarer_q (
    .clk    (clk),
    .value  (stream_data[15:0]),
    .square (square_q)
  );

  always_ff @(posedge clk) begin
    square_sum <= {1'b0, square_i} + {1'b0, square_q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 3'd0;
      output_first <= 3'd0;
      output_last <= 3'd0;
    end else begin
      output_valid <= {output_valid[1:0], stream_valid};
      output_first <= {output_first[1:0], stream_word == 6'd0};
      output_last <= {output_last[1:0], stream_word == 6'd63};
    end
  end

  assign flip_parity_applied = output_valid[2] && output_first[2] && flip_parity_request;

  parity_accumulator #(
    .FLIP_BIT (0)
  ) u_output_energy (
    .clk          (clk),
    .rst_n        (rst_n),
    .update       (output_valid[2]),
    .restart      (output_first[2]),
    .addend       ({7'd0, square_sum}),
    .flip_value   (1'b0),
    .flip_parity  (flip_parity_applied),
    .value        (output_energy),
    .parity       (output_energy_parity),
    .parity_error (output_energy_error)
  );

  assign output_parity_error = output_energy_error;

  // one-clock compare of 64 E_out against the bounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_complete <= 1'b0;
    end else begin
      output_complete <= output_valid[2] && output_last[2];
    end
  end

  assign scaled_output_energy = $signed({2'd0, output_energy, 6'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= output_complete;
      fail <= (scaled_output_energy < lower_bound) || (scaled_output_energy > upper_bound);
    end
  end

endmodule
