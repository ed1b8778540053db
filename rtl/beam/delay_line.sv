module delay_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rd_en0,
  input  logic        rd_en1,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en0,
  input  logic [7:0]  wr_addr0,
  input  logic [31:0] wr_data0,
  input  logic        wr_en1,
  input  logic [7:0]  wr_addr1,
  input  logic        clear,
  input  logic        leaving_load,
  input  logic [23:0] new_sample,
  input  logic        tap_valid,
  input  logic        tap_first,
  output logic [23:0] lane0_sample,
  output logic [23:0] lane1_sample,
  output logic        parity_error
);

  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic [24:0] leaving_word;
  logic [31:0] wr_data1;
  logic        parity_fail0;
  logic        parity_fail1;

  // lane 0: taps 0 to 3
  sram_2p_256x32 u_lane0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rd_en     (rd_en0),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data0),
    .wr_en     (wr_en0),
    .wr_addr   (wr_addr0),
    .wr_data   (wr_data0)
  );

  // the word leaving lane 0 moves to lane 1 with its stored parity
  always_ff @(posedge clk) begin
    if (leaving_load) begin
      leaving_word <= rd_data0[24:0];
    end
  end

  assign wr_data1 = clear ? 32'd0 : {7'd0, leaving_word};

  // lane 1: taps 4 to 7
  sram_2p_256x32 u_lane1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rd_en     (rd_en1),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data1),
    .wr_en     (wr_en1),
    .wr_addr   (wr_addr1),
    .wr_data   (wr_data1)
  );

  // parity of every tap read; lane 1 is not read in slot 0
  assign parity_fail0 = ^rd_data0[24:0];
  assign parity_fail1 = ^rd_data1[24:0];
  assign parity_error = tap_valid && (parity_fail0 || (!tap_first && parity_fail1));

  // slot 0 takes tap 0 from the new sample and tap 4 from the leaving word
  assign lane0_sample = tap_first ? new_sample : rd_data0[23:0];
  assign lane1_sample = tap_first ? rd_data0[23:0] : rd_data1[23:0];

endmodule
