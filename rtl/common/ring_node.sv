module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic [7:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // header byte fields
  localparam int WRITE_BIT = 7;
  localparam int DONE_BIT = 6;

  logic [2:0]  byte_index;
  logic        in_packet;
  logic        serving;
  logic        serve_write;
  logic [23:0] read_hold;
  logic [7:0]  next_data;
  logic        header_here;
  logic [2:0]  header_hop;

  assign header_hop = in_data[5:3];
  assign header_here = in_frame && !in_data[DONE_BIT] && (header_hop == 3'd0);

  // byte position within a packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
      in_packet <= 1'b0;
    end else if (in_frame) begin
      byte_index <= 3'd1;
      in_packet <= 1'b1;
    end else if (in_packet) begin
      if (byte_index == 3'd5) begin
        in_packet <= 1'b0;
        byte_index <= 3'd0;
      end else begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // request served by this node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      serve_write <= 1'b0;
    end else if (in_frame) begin
      serving <= header_here;
      serve_write <= in_data[WRITE_BIT];
    end else if (in_packet && byte_index == 3'd5) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= 8'd0;
    end else if (in_packet && byte_index == 3'd1 && serving) begin
      reg_addr <= in_data;
    end
  end

  // write data, least significant byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wdata <= 32'd0;
    end else if (in_packet && serving && serve_write && byte_index >= 3'd2) begin
      reg_wdata <= {in_data, reg_wdata[31:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= in_packet && serving && serve_write && !in_frame && byte_index == 3'd5;
    end
  end

  // read data is taken whole when its first byte passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= 24'd0;
    end else if (in_packet && serving && !serve_write && byte_index == 3'd2) begin
      read_hold <= reg_rdata[31:8];
    end else if (in_packet && serving && !serve_write && byte_index > 3'd2) begin
      read_hold <= {8'd0, read_hold[23:8]};
    end
  end

  always_comb begin
    next_data = in_data;
    if (in_frame && !in_data[DONE_BIT]) begin
      if (header_here) begin
        next_data[DONE_BIT] = 1'b1;
      end else begin
        next_data[5:3] = header_hop - 3'd1;
      end
    end else if (in_packet && serving && !serve_write && byte_index == 3'd2) begin
      next_data = reg_rdata[7:0];
    end else if (in_packet && serving && !serve_write && byte_index > 3'd2) begin
      next_data = read_hold[7:0];
    end
  end

  // one clock per node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data <= next_data;
      out_frame <= in_frame;
    end
  end

endmodule
