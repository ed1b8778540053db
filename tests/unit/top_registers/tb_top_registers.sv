`timescale 1ns / 1ps

module tb_top_registers;

  localparam logic [7:0] ADDR_SCRUB_CTRL = 8'h01;
  localparam logic [7:0] ADDR_GOLD_ADDR = 8'h05;
  localparam logic [7:0] ADDR_GOLD_WDATA = 8'h06;
  localparam logic [7:0] ADDR_GOLD_CMD = 8'h08;
  localparam logic [7:0] ADDR_FAULT_FLAGS = 8'h10;
  localparam logic [7:0] ADDR_FAULT_MASK = 8'h11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scrub_enable;
  logic [3:0]  bank_select;
  logic        gold_request;
  logic        gold_write;
  logic [8:0]  gold_address;
  logic [38:0] gold_codeword;
  logic [20:0] config_mask;
  logic [20:0] config_clear;
  logic        config_double_error;

  int          errors = 0;
  int          requests = 0;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;

  always #20.0 clk = ~clk;

  top_registers dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .scrub_enable        (scrub_enable),
    .bank_select         (bank_select),
    .loaded              (4'd0),
    .pass_running        (1'b0),
    .passes_completed    (16'd0),
    .single_count        (16'd0),
    .double_count        (16'd0),
    .ded_address         (9'd0),
    .ded_found           (1'b0),
    .ded_event           (1'b0),
    .gold_request        (gold_request),
    .gold_write          (gold_write),
    .gold_address        (gold_address),
    .gold_codeword       (gold_codeword),
    .gold_read_valid     (1'b0),
    .gold_read_data      (39'd0),
    .fault_flags         (21'd0),
    .fault_count         (32'd0),
    .config_mask         (config_mask),
    .config_clear        (config_clear),
    .config_double_error (config_double_error),
    .config_taken        (1'b0)
  );

  task automatic error(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // golden copy requests as the scrubber takes them
  always @(posedge clk) begin
    if (rst_n && gold_request) begin
      requests++;
      request_write = gold_write;
      request_address = gold_address;
      request_data = gold_codeword[31:0];
    end
  end

  // one write packet to this node: header, address, four data bytes from the lowest
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes = '{8'h80, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    for (int k = 0; k < 6; k++) begin
      @(negedge clk);
      ring_in_frame = k == 0;
      ring_in_data = bytes[k];
    end
    @(negedge clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
    repeat (3) @(negedge clk);
  endtask

  task automatic check_reset_outputs(input string why);
    if (scrub_enable !== 1'b0 || bank_select !== 4'd0 || gold_request !== 1'b0 || gold_write !== 1'b0
        || config_mask !== 21'd0 || config_clear !== 21'd0 || config_double_error !== 1'b0
        || ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
      error($sformatf("%s: scrub %b banks %04b gold request %b write %b mask %06h clear %06h double %b ring %b %02h",
                      why, scrub_enable, bank_select, gold_request, gold_write, config_mask, config_clear,
                      config_double_error, ring_out_frame, ring_out_data));
  endtask

  task automatic expect_request(input logic write, input logic [8:0] address, input logic [31:0] data,
                                input int count, input string why);
    if (requests != count || request_write !== write || request_address !== address
        || (write && request_data !== data))
      error($sformatf("%s: request %0d write %b address %0d data %08h, expected %0d %b %0d %08h", why, requests,
                      request_write, request_address, request_data, count, write, address, data));
  endtask

  // every output returns to its reset value with the ring reset, the golden write qualifier too
  initial begin
    repeat (3) @(negedge clk);
    check_reset_outputs("in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    ring_write(ADDR_SCRUB_CTRL, 32'h0000_00A1);
    ring_write(ADDR_FAULT_MASK, 32'h0012_3456);
    ring_write(ADDR_FAULT_FLAGS, 32'h0000_0011);
    ring_write(ADDR_GOLD_ADDR, 32'h0000_0123);
    ring_write(ADDR_GOLD_WDATA, 32'hCAFE_F00D);
    expect_request(1'b1, 9'h123, 32'hCAFE_F00D, 1, "golden write");
    if (scrub_enable !== 1'b1 || bank_select !== 4'hA || config_mask !== 21'h12_3456 || gold_write !== 1'b1
        || config_clear !== 21'h00_0011)
      error($sformatf("before reset: scrub %b banks %04b mask %06h gold write %b clear %06h", scrub_enable,
                      bank_select, config_mask, gold_write, config_clear));

    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check_reset_outputs("in a ring reset");
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
      check_reset_outputs("after a ring reset");
    end

    ring_write(ADDR_GOLD_CMD, 32'h0000_0001);
    expect_request(1'b0, 9'h000, 32'h0, 2, "golden read after the reset");

    if (errors != 0)
      $fatal(1, "tb_top_registers: %0d errors", errors);
    $display("tb_top_registers: %0d golden requests, every output at its reset value after a ring reset", requests);
    $finish;
  end

endmodule
