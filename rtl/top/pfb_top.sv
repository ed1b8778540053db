module pfb_top (
  input  logic        clk_samp,
  input  logic        rst_samp_n,
  input  logic [23:0] samp_data,
  input  logic [1:0]  samp_beam,
  input  logic        samp_valid,
  output logic [31:0] chan_data,
  output logic [7:0]  chan_tag,
  output logic        chan_valid,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        fault_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  logic         samp_rst_n;
  logic         ring_rst_n;
  logic         partition_rst_n;

  logic         handoff_valid;
  logic [3:0]   handoff_first;
  logic [95:0]  handoff_data;
  logic [3:0]   input_fault;
  logic [3:0]   fault_input_late;

  logic [23:0]  beam_in_data [4];
  logic         beam_in_valid [4];
  logic         beam_in_first [4];
  logic [31:0]  beam_out_data [4];
  logic [5:0]   beam_out_channel [4];
  logic         beam_out_valid [4];
  logic         beam_chk_valid [4];
  logic [3:0]   beam_chk_fail [4];

  logic [3:0]   return_valid;
  logic [23:0]  return_channel;
  logic [127:0] return_data;
  logic [3:0]   return_chk_valid;
  logic [15:0]  return_chk_fail;

  logic [3:0]   loaded_ring;
  logic [3:0]   loaded_samp;
  logic [3:0]   frame_emit;
  logic [3:0]   verdict_valid;
  logic [15:0]  verdict_fail;

  logic [20:0]  collector_flags [3];
  logic [31:0]  collector_count [3];
  logic [20:0]  collector_mask [3];
  logic [2:0]   collector_irq;
  logic [20:0]  voted_flags;
  logic [31:0]  voted_count;
  logic         voted_irq;

  logic [42:0]  config_ring;
  logic         config_taken;
  logic [42:0]  config_samp;
  logic         config_valid;
  logic [52:0]  status_ring;

  logic         scrub_enable;
  logic [3:0]   bank_select;
  logic         pass_running;
  logic [15:0]  passes_completed;
  logic [15:0]  single_count;
  logic [15:0]  double_count;
  logic [8:0]   ded_address;
  logic         ded_found;
  logic         ded_event;
  logic         gold_request;
  logic         gold_write;
  logic [8:0]   gold_address;
  logic [38:0]  gold_codeword;
  logic         gold_read_valid;
  logic [38:0]  gold_read_data;
  logic [31:0]  coef_addr;
  logic [127:0] coef_data;
  logic [3:0]   coef_req;
  logic [3:0]   coef_ack;

  logic [7:0]   ring_data [5];
  logic         ring_frame [5];

  // reset synchronizers
  reset_sync u_reset_samp (
    .clk       (clk_samp),
    .rst_n_in  (rst_samp_n),
    .test_mode (test_mode),
    .rst_n_out (samp_rst_n)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // the scrubber's view of the partitions' clk_samp reset
  reset_sync u_reset_partition_view (
    .clk       (clk_ring),
    .rst_n_in  (rst_samp_n),
    .test_mode (test_mode),
    .rst_n_out (partition_rst_n)
  );

  // sample distribution
  beam_distributor u_distributor (
    .clk           (clk_samp),
    .rst_n         (samp_rst_n),
    .samp_data     (samp_data),
    .samp_beam     (samp_beam),
    .samp_valid    (samp_valid),
    .handoff_valid (handoff_valid),
    .handoff_first (handoff_first),
    .handoff_data  (handoff_data),
    .input_fault   (input_fault)
  );

  for (genvar i = 0; i < 4; i++) begin : g_corridor
    logic [25:0] to_beam;
    logic [43:0] from_beam;

    corridor_pipe #(.WIDTH(26), .STAGES(2)) u_to_beam (
      .clk      (clk_samp),
      .rst_n    (samp_rst_n),
      .in_bits  ({handoff_valid, handoff_first[i], handoff_data[24*i +: 24]}),
      .out_bits (to_beam)
    );

    assign beam_in_valid[i] = to_beam[25];
    assign beam_in_first[i] = to_beam[24];
    assign beam_in_data[i] = to_beam[23:0];

    corridor_pipe #(.WIDTH(44), .STAGES(2)) u_from_beam (
      .clk      (clk_samp),
      .rst_n    (samp_rst_n),
      .in_bits  ({beam_out_valid[i], beam_out_channel[i], beam_out_data[i], beam_chk_valid[i], beam_chk_fail[i]}),
      .out_bits (from_beam)
    );

    assign return_valid[i] = from_beam[43];
    assign return_channel[6*i +: 6] = from_beam[42:37];
    assign return_data[32*i +: 32] = from_beam[36:5];
    assign return_chk_valid[i] = from_beam[4];
    assign return_chk_fail[4*i +: 4] = from_beam[3:0];
  end

  corridor_pipe #(.WIDTH(4), .STAGES(2)) u_input_fault_pipe (
    .clk      (clk_samp),
    .rst_n    (samp_rst_n),
    .in_bits  (input_fault),
    .out_bits (fault_input_late)
  );

  // partitions
  pfb_beam u_beam0 (
    .clk_samp       (clk_samp),
    .clk_ring       (clk_ring),
    .rst_samp_n     (rst_samp_n),
    .rst_ring_n     (rst_ring_n),
    .in_data        (beam_in_data[0]),
    .in_valid       (beam_in_valid[0]),
    .in_first       (beam_in_first[0]),
    .out_data       (beam_out_data[0]),
    .out_channel    (beam_out_channel[0]),
    .out_valid      (beam_out_valid[0]),
    .chk_valid      (beam_chk_valid[0]),
    .chk_fail       (beam_chk_fail[0]),
    .coef_addr      (coef_addr[8*0 +: 8]),
    .coef_data      (coef_data[32*0 +: 32]),
    .coef_req       (coef_req[0]),
    .coef_ack       (coef_ack[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*0 +: 6]),
    .scan_out       (scan_out[6*0 +: 6])
  );

  pfb_beam u_beam1 (
    .clk_samp       (clk_samp),
    .clk_ring       (clk_ring),
    .rst_samp_n     (rst_samp_n),
    .rst_ring_n     (rst_ring_n),
    .in_data        (beam_in_data[1]),
    .in_valid       (beam_in_valid[1]),
    .in_first       (beam_in_first[1]),
    .out_data       (beam_out_data[1]),
    .out_channel    (beam_out_channel[1]),
    .out_valid      (beam_out_valid[1]),
    .chk_valid      (beam_chk_valid[1]),
    .chk_fail       (beam_chk_fail[1]),
    .coef_addr      (coef_addr[8*1 +: 8]),
    .coef_data      (coef_data[32*1 +: 32]),
    .coef_req       (coef_req[1]),
    .coef_ack       (coef_ack[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*1 +: 6]),
    .scan_out       (scan_out[6*1 +: 6])
  );

  pfb_beam u_beam2 (
    .clk_samp       (clk_samp),
    .clk_ring       (clk_ring),
    .rst_samp_n     (rst_samp_n),
    .rst_ring_n     (rst_ring_n),
    .in_data        (beam_in_data[2]),
    .in_valid       (beam_in_valid[2]),
    .in_first       (beam_in_first[2]),
    .out_data       (beam_out_data[2]),
    .out_channel    (beam_out_channel[2]),
    .out_valid      (beam_out_valid[2]),
    .chk_valid      (beam_chk_valid[2]),
    .chk_fail       (beam_chk_fail[2]),
    .coef_addr      (coef_addr[8*2 +: 8]),
    .coef_data      (coef_data[32*2 +: 32]),
    .coef_req       (coef_req[2]),
    .coef_ack       (coef_ack[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*2 +: 6]),
    .scan_out       (scan_out[6*2 +: 6])
  );

  pfb_beam u_beam3 (
    .clk_samp       (clk_samp),
    .clk_ring       (clk_ring),
    .rst_samp_n     (rst_samp_n),
    .rst_ring_n     (rst_ring_n),
    .in_data        (beam_in_data[3]),
    .in_valid       (beam_in_valid[3]),
    .in_first       (beam_in_first[3]),
    .out_data       (beam_out_data[3]),
    .out_channel    (beam_out_channel[3]),
    .out_valid      (beam_out_valid[3]),
    .chk_valid      (beam_chk_valid[3]),
    .chk_fail       (beam_chk_fail[3]),
    .coef_addr      (coef_addr[8*3 +: 8]),
    .coef_data      (coef_data[32*3 +: 32]),
    .coef_req       (coef_req[3]),
    .coef_ack       (coef_ack[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*3 +: 6]),
    .scan_out       (scan_out[6*3 +: 6])
  );
  // register ring: top node, then partitions 0 to 3
  assign ring_out_data = ring_data[4];
  assign ring_out_frame = ring_frame[4];

  // top chains are stitched in the layout
  assign scan_out[27:24] = 4'd0;

  // reorder buffer
  sync2 #(.WIDTH(4)) u_loaded_sync (
    .clk      (clk_samp),
    .rst_n    (samp_rst_n),
    .async_in (loaded_ring),
    .sync_out (loaded_samp)
  );

  reorder_buffer u_reorder (
    .clk          (clk_samp),
    .rst_n        (samp_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .part_valid   (return_valid),
    .part_channel (return_channel),
    .part_data    (return_data),
    .frame_start  (handoff_first),
    .loaded       (loaded_samp),
    .frame_emit   (frame_emit),
    .chan_data    (chan_data),
    .chan_tag     (chan_tag),
    .chan_valid   (chan_valid)
  );

  // fault collector, three voted copies
  assign verdict_valid = return_chk_valid & frame_emit;
  assign verdict_fail = return_chk_fail;

  fault_collector u_collector0 (
    .clk                 (clk_samp),
    .rst_n               (samp_rst_n),
    .verdict_valid       (verdict_valid),
    .verdict_fail        (verdict_fail),
    .input_fault         (fault_input_late),
    .config_valid        (config_valid),
    .config_mask         (config_samp[20:0]),
    .config_clear        (config_samp[41:21]),
    .config_double_error (config_samp[42]),
    .peer_flags          ('{collector_flags[1], collector_flags[2]}),
    .peer_count          ('{collector_count[1], collector_count[2]}),
    .peer_mask           ('{collector_mask[1], collector_mask[2]}),
    .flags               (collector_flags[0]),
    .count               (collector_count[0]),
    .mask                (collector_mask[0]),
    .irq                 (collector_irq[0])
  );

  fault_collector u_collector1 (
    .clk                 (clk_samp),
    .rst_n               (samp_rst_n),
    .verdict_valid       (verdict_valid),
    .verdict_fail        (verdict_fail),
    .input_fault         (fault_input_late),
    .config_valid        (config_valid),
    .config_mask         (config_samp[20:0]),
    .config_clear        (config_samp[41:21]),
    .config_double_error (config_samp[42]),
    .peer_flags          ('{collector_flags[0], collector_flags[2]}),
    .peer_count          ('{collector_count[0], collector_count[2]}),
    .peer_mask           ('{collector_mask[0], collector_mask[2]}),
    .flags               (collector_flags[1]),
    .count               (collector_count[1]),
    .mask                (collector_mask[1]),
    .irq                 (collector_irq[1])
  );

  fault_collector u_collector2 (
    .clk                 (clk_samp),
    .rst_n               (samp_rst_n),
    .verdict_valid       (verdict_valid),
    .verdict_fail        (verdict_fail),
    .input_fault         (fault_input_late),
    .config_valid        (config_valid),
    .config_mask         (config_samp[20:0]),
    .config_clear        (config_samp[41:21]),
    .config_double_error (config_samp[42]),
    .peer_flags          ('{collector_flags[0], collector_flags[1]}),
    .peer_count          ('{collector_count[0], collector_count[1]}),
    .peer_mask           ('{collector_mask[0], collector_mask[1]}),
    .flags               (collector_flags[2]),
    .count               (collector_count[2]),
    .mask                (collector_mask[2]),
    .irq                 (collector_irq[2])
  );
  majority_vote #(.WIDTH(1)) u_vote_irq (
    .copy_a (collector_irq[0]),
    .copy_b (collector_irq[1]),
    .copy_c (collector_irq[2]),
    .voted  (voted_irq)
  );

  always_ff @(posedge clk_samp or negedge samp_rst_n) begin
    if (!samp_rst_n) begin
      fault_irq <= 1'b0;
    end else begin
      fault_irq <= voted_irq;
    end
  end

  majority_vote #(.WIDTH(21)) u_vote_flags (
    .copy_a (collector_flags[0]),
    .copy_b (collector_flags[1]),
    .copy_c (collector_flags[2]),
    .voted  (voted_flags)
  );

  majority_vote #(.WIDTH(32)) u_vote_count (
    .copy_a (collector_count[0]),
    .copy_b (collector_count[1]),
    .copy_c (collector_count[2]),
    .voted  (voted_count)
  );

  // clock crossings of the fault registers
  qualified_transfer #(.WIDTH(43)) u_config_transfer (
    .source_clk   (clk_ring),
    .source_rst_n (ring_rst_n),
    .source_data  (config_ring),
    .source_taken (config_taken),
    .dest_clk     (clk_samp),
    .dest_rst_n   (samp_rst_n),
    .dest_data    (config_samp),
    .dest_valid   (config_valid)
  );

  qualified_transfer #(.WIDTH(53)) u_status_transfer (
    .source_clk   (clk_samp),
    .source_rst_n (samp_rst_n),
    .source_data  ({voted_flags, voted_count}),
    .source_taken (),
    .dest_clk     (clk_ring),
    .dest_rst_n   (ring_rst_n),
    .dest_data    (status_ring),
    .dest_valid   ()
  );

  // ring registers
  top_registers u_registers (
    .clk                 (clk_ring),
    .rst_n               (ring_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_data[0]),
    .ring_out_frame      (ring_frame[0]),
    .scrub_enable        (scrub_enable),
    .bank_select         (bank_select),
    .loaded              (loaded_ring),
    .pass_running        (pass_running),
    .passes_completed    (passes_completed),
    .single_count        (single_count),
    .double_count        (double_count),
    .ded_address         (ded_address),
    .ded_found           (ded_found),
    .ded_event           (ded_event),
    .gold_request        (gold_request),
    .gold_write          (gold_write),
    .gold_address        (gold_address),
    .gold_codeword       (gold_codeword),
    .gold_read_valid     (gold_read_valid),
    .gold_read_data      (gold_read_data),
    .fault_flags         (status_ring[52:32]),
    .fault_count         (status_ring[31:0]),
    .config_mask         (config_ring[20:0]),
    .config_clear        (config_ring[41:21]),
    .config_double_error (config_ring[42]),
    .config_taken        (config_taken)
  );

  // scrubber and golden copy
  scrubber u_scrubber (
    .clk              (clk_ring),
    .rst_n            (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .partition_rst_n  (partition_rst_n),
    .enable           (scrub_enable),
    .bank_select      (bank_select),
    .ring_request     (gold_request),
    .ring_write       (gold_write),
    .ring_address     (gold_address),
    .ring_codeword    (gold_codeword),
    .ring_read_valid  (gold_read_valid),
    .ring_read_data   (gold_read_data),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coef_req         (coef_req),
    .coef_ack         (coef_ack),
    .loaded           (loaded_ring),
    .pass_running     (pass_running),
    .passes_completed (passes_completed),
    .single_count     (single_count),
    .double_count     (double_count),
    .ded_address      (ded_address),
    .ded_found        (ded_found),
    .ded_event        (ded_event)
  );

endmodule
