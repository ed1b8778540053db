module beam_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] samp_data,
  input  logic [1:0]  samp_beam,
  input  logic        samp_valid,
  output logic        handoff_valid,
  output logic [3:0]  handoff_first,
  output logic [95:0] handoff_data,
  output logic [3:0]  input_fault
);

  // the partitions clear their memories before the first sample
  localparam logic [8:0] START_DELAY = 9'd288;

  logic [8:0]  start_count;
  logic        accepting;
  logic        input_valid;
  logic [1:0]  input_tag;
  logic [23:0] input_data;
  logic        aligned;
  logic [1:0]  expected;
  logic [2:0]  present;
  logic [23:0] slot_data [3];
  logic [5:0]  rotation;

  logic        take;
  logic        tag_equal;
  logic        tag_skip;
  logic        tag_repeat;
  logic        tag_back;
  logic        complete;
  logic        handoff;
  logic [3:0]  fault;
  logic [95:0] gathered;
  logic [3:0]  first;

  // start after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 9'd0;
    end else if (start_count != START_DELAY) begin
      start_count <= start_count + 9'd1;
    end
  end

  assign accepting = (start_count == START_DELAY);

  // west edge input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= samp_valid && accepting;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= samp_beam;
    input_data <= samp_data;
  end

  // tag cases
  assign take = input_valid && (aligned || input_tag == 2'd0);
  assign tag_equal = (input_tag == expected);
  assign tag_skip = (input_tag > expected);
  assign tag_repeat = (expected != 2'd0) && (input_tag == expected - 2'd1);
  assign tag_back = (expected >= 2'd2) && (input_tag < expected - 2'd1);
  assign complete = take && (tag_equal || tag_skip) && (input_tag == 2'd3);
  assign handoff = complete || (take && tag_back);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fault[b] = take && ((tag_skip && b >= expected && b < input_tag)
                          || (tag_repeat && b == input_tag)
                          || (tag_back && (b >= expected || b < input_tag)));
    end
  end

  // slots not filled in this rotation are handed over as zero; slot 3 only matters at a hand-over
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      if (b < expected && present[b]) begin
        gathered[24*b +: 24] = slot_data[b];
      end else begin
        gathered[24*b +: 24] = 24'd0;
      end
    end
    gathered[95:72] = tag_back ? 24'd0 : input_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first[b] = (rotation == 6'(16 * b));
    end
  end

  // rotation state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expected <= 2'd0;
      present <= 3'd0;
      rotation <= 6'd0;
    end else if (take) begin
      aligned <= 1'b1;
      if (handoff) begin
        rotation <= rotation + 6'd1;
      end
      if (tag_equal || tag_skip) begin
        for (int b = 0; b < 3; b++) begin
          if (b >= expected && b < input_tag) begin
            present[b] <= 1'b0;
          end
        end
        if (input_tag != 2'd3) begin
          present[input_tag] <= 1'b1;
          expected <= input_tag + 2'd1;
        end else begin
          expected <= 2'd0;
        end
      end else if (tag_repeat) begin
        present[input_tag] <= 1'b0;
      end else if (tag_back) begin
        for (int b = 0; b < 3; b++) begin
          if (b < input_tag) begin
            present[b] <= 1'b0;
          end
        end
        present[input_tag] <= 1'b1;
        expected <= input_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && input_tag != 2'd3 && !tag_repeat) begin
      slot_data[input_tag] <= input_data;
    end
  end

  // gather register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      handoff_first <= 4'd0;
      input_fault <= 4'd0;
    end else begin
      handoff_valid <= handoff;
      handoff_first <= handoff ? first : 4'd0;
      input_fault <= fault;
    end
  end

  always_ff @(posedge clk) begin
    handoff_data <= gathered;
  end

endmodule
