interface tb_ring_if (
  input logic   clk_ring,
  input logic   rst_ring_n,
  input longint ring_edge
);
  logic [8:0] next_byte = '0;
  logic [7:0] in_data = '0;
  logic       in_frame = 1'b0;
  logic [7:0] out_data;
  logic       out_frame;

  // the agent sets the next byte in the low phase; it is driven here, at
  // the rising edge, so that the design sees it like any other input
  always @(posedge clk_ring) begin
    in_frame <= next_byte[8];
    in_data <= next_byte[7:0];
  end
endinterface
