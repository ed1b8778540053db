`timescale 1ns / 1ps

module tb_pfb_beam;

  // tolerances from tests/cases/tolerances.txt
  localparam logic [31:0] TOL_ENERGY = 32'd16777216;
  localparam logic [31:0] TOL_CHECKSUM = 32'd1048576;

  logic clk_samp = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_samp_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #3.7035 clk_samp = !clk_samp;
  always #20.0 clk_ring = !clk_ring;

  logic [23:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [31:0] out_data;
  logic [5:0]  out_channel;
  logic        out_valid;
  logic        chk_valid;
  logic [3:0]  chk_fail;
  logic [7:0]  coef_addr = '0;
  logic [31:0] coef_data = '0;
  logic        coef_req = 1'b0;
  logic        coef_ack;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [5:0]  scan_out;

  pfb_beam #(
    .NUM_CHECKSUMS      (2),
    .TOL_ENERGY_RESET   (TOL_ENERGY),
    .TOL_CHECKSUM_RESET (TOL_CHECKSUM)
  ) dut (
    .clk_samp       (clk_samp),
    .clk_ring       (clk_ring),
    .rst_samp_n     (rst_samp_n),
    .rst_ring_n     (rst_ring_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_valid      (out_valid),
    .chk_valid      (chk_valid),
    .chk_fail       (chk_fail),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .coef_req       (coef_req),
    .coef_ack       (coef_ack),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // case files: a count line, then the data lines
  logic [63:0] golden [513];
  logic [26:0] stimulus [3841];
  logic [39:0] expected_stream [3073];
  logic [31:0] expected_frames [16][64];
  int          expected_count = 0;
  logic [23:0] beam_samples [1024];
  int          sample_count = 0;

  initial begin
    $readmemh("tests/cases/golden.hex", golden);
    $readmemh("tests/cases/workload_stim.hex", stimulus);
    $readmemh("tests/cases/workload_expect.hex", expected_stream);
    for (int k = 1; k <= int'(stimulus[0]); k++) begin
      if (stimulus[k][26] && stimulus[k][25:24] == 2'd0) begin
        beam_samples[sample_count] = stimulus[k][23:0];
        sample_count++;
      end
    end
    for (int k = 1; k <= int'(expected_stream[0]); k++) begin
      if (expected_stream[k][39:38] == 2'd0) begin
        expected_frames[expected_count / 64][expected_stream[k][37:32]] = expected_stream[k][31:0];
        expected_count++;
      end
    end
  end

  // output frames, collected by channel
  logic [31:0] output_frame [64];
  int          outputs_in_frame = 0;
  int          frames_checked = 0;
  int          frames_out = 0;
  int          verdicts = 0;
  int          failing_verdicts = 0;

  always @(negedge clk_samp) begin
    if (out_valid) begin
      output_frame[out_channel] = out_data;
      outputs_in_frame++;
      if (outputs_in_frame == 64 && frames_checked < expected_count / 64) begin
        for (int c = 0; c < 64; c++) begin
          check(output_frame[c] == expected_frames[frames_checked][c],
                $sformatf("frame %0d channel %0d is %h, expected %h", frames_checked, c,
                          output_frame[c], expected_frames[frames_checked][c]));
        end
        frames_checked++;
      end
      if (outputs_in_frame == 64) begin
        outputs_in_frame = 0;
        frames_out++;
      end
    end
    if (chk_valid) begin
      verdicts++;
      if (chk_fail != 4'd0) begin
        failing_verdicts++;
      end
    end
  end

  // scrubber side of the coefficient crossing
  logic [1:0] ack_sync = '0;

  always @(posedge clk_ring) begin
    ack_sync <= {ack_sync[0], coef_ack};
  end

  task automatic coef_write(input logic [7:0] address, input logic [31:0] data);
    logic reference;
    reference = ack_sync[1];
    @(negedge clk_ring);
    coef_addr = address;
    coef_data = data;
    coef_req = !coef_req;
    while (ack_sync[1] == reference) begin
      @(posedge clk_ring);
    end
  endtask

  initial begin
    #100;
    rst_samp_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (300) @(negedge clk_samp);

    // bank 0 of the golden copy
    for (int a = 0; a < 256; a++) begin
      coef_write(8'(a), golden[a + 1][31:0]);
    end

    // beam 0 alone, one sample every four clocks
    for (int k = 0; k < sample_count; k++) begin
      @(negedge clk_samp);
      in_valid = 1'b1;
      in_first = (k % 64 == 0);
      in_data = beam_samples[k];
      @(negedge clk_samp);
      in_valid = 1'b0;
      in_first = 1'b0;
      repeat (2) @(negedge clk_samp);
    end
    repeat (400) @(negedge clk_samp);

    check(frames_checked == expected_count / 64,
          $sformatf("%0d frames checked, %0d expected", frames_checked, expected_count / 64));
    check(verdicts == frames_out, $sformatf("%0d verdicts for %0d frames", verdicts, frames_out));
    check(failing_verdicts == 0, $sformatf("%0d failing verdicts", failing_verdicts));
    $display("%0d frames of beam 0 checked, %0d verdicts", frames_checked, verdicts);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "tb_pfb_beam failed");
    end
    $finish;
  end

endmodule
