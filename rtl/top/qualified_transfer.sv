module qualified_transfer #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_taken,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_valid
);

  logic             request;
  logic [WIDTH-1:0] hold;
  logic             acknowledge;
  logic             request_sync;
  logic             acknowledge_sync;
  logic             arrived;

  // source side: a new word is held whenever the last one was acknowledged
  sync2 u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign source_taken = (acknowledge_sync == request);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      hold <= '0;
    end else if (source_taken) begin
      request <= ~request;
      hold <= source_data;
    end
  end

  // destination side: the held word is stable once the toggle is seen
  sync2 u_request_sync (
    .clk      (dest_clk),
    .rst_n    (dest_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign arrived = (request_sync != acknowledge);

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_data <= '0;
      dest_valid <= 1'b0;
    end else begin
      dest_valid <= arrived;
      if (arrived) begin
        acknowledge <= request_sync;
        dest_data <= hold;
      end
    end
  end

endmodule
