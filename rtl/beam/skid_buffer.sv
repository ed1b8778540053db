module skid_buffer #(
  parameter int DEPTH = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LEVEL_WIDTH = $clog2(DEPTH + 1);

  logic [31:0]              entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [LEVEL_WIDTH-1:0]   level;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        write_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
        read_pointer <= '0;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (push && !pop) begin
      level <= level + 1'b1;
    end else if (pop && !push) begin
      level <= level - 1'b1;
    end
  end

  assign head_data = entries[read_pointer];
  assign empty = (level == '0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && level == LEVEL_WIDTH'(DEPTH)))
        else $error("skid_buffer: overflow, a branch output was lost");
      assert (!(pop && empty))
        else $error("skid_buffer: pop while empty");
    end
  end

endmodule
