module tb_sample_driver (
  input  logic        clk_samp,
  input  longint      samp_edge,
  output logic [23:0] samp_data,
  output logic [1:0]  samp_beam,
  output logic        samp_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 16384;
  localparam int MAX_ROTATIONS = 32768;

  typedef enum int {IDLE, PLAY, GARBAGE} mode_t;

  logic [31:0] stim [0:MAX_LINES];
  int lines = 0;
  int continuous_lines = 0;
  int loop_lines = 0;
  string case_name = "";

  mode_t mode = IDLE;
  bit looping = 0;
  int position = 0;
  longint played = 0;
  longint start_edge = 0;
  bit started = 0;
  int garbage_tag = 0;

  // distributor rules, tracked from the start of the stream
  int expected_tag = 0;
  int rotations = 0;
  longint rotation_edge [0:MAX_ROTATIONS-1];
  logic [3:0] input_flags = '0;

  int errors = 0;

  initial begin
    samp_data = '0;
    samp_beam = '0;
    samp_valid = 1'b0;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %0.3f ns: sample driver: %s", $realtime, message);
  endtask

  task automatic load(string name);
    string path;
    int handle;
    path = {"tests/cases/", name, "_stim.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= MAX_LINES; i++)
      stim[i] = '0;
    $readmemh(path, stim);
    lines = int'(stim[0]);
    if (lines <= 0 || lines > MAX_LINES) begin
      fail($sformatf("%s holds %0d lines", path, lines));
      lines = 0;
      return;
    end
    case_name = name;

    continuous_lines = 0;
    while (continuous_lines < lines && stim[1 + continuous_lines][26] == 1'b1
           && int'(stim[1 + continuous_lines][25:24]) == continuous_lines % 4)
      continuous_lines++;
    loop_lines = continuous_lines / 256 * 256;
    $display("INFO stimulus %s: %0d lines, %0d continuous, loop of %0d rounds",
             name, lines, continuous_lines, loop_lines / 256);
  endtask

  // the distributor's tag rules, to know when rotations end
  task automatic track(int tag, longint capture_edge);
    if (tag == expected_tag) begin
      complete_or_advance(tag, capture_edge);
    end else if (tag > expected_tag) begin
      for (int slot = expected_tag; slot < tag; slot++)
        input_flags[slot] = 1'b1;
      complete_or_advance(tag, capture_edge);
    end else if (tag == expected_tag - 1) begin
      input_flags[tag] = 1'b1;
    end else begin
      for (int slot = expected_tag; slot < 4; slot++)
        input_flags[slot] = 1'b1;
      close_rotation(capture_edge);
      for (int slot = 0; slot < tag; slot++)
        input_flags[slot] = 1'b1;
      expected_tag = tag + 1;
    end
  endtask

  task automatic complete_or_advance(int tag, longint capture_edge);
    if (tag == 3) begin
      close_rotation(capture_edge);
      expected_tag = 0;
    end else begin
      expected_tag = tag + 1;
    end
  endtask

  task automatic close_rotation(longint capture_edge);
    if (rotations < MAX_ROTATIONS)
      rotation_edge[rotations] = capture_edge;
    rotations++;
  endtask

  always @(posedge clk_samp) begin
    logic [31:0] word;
    case (mode)
      PLAY: begin
        word = stim[1 + position];
        samp_valid <= word[26];
        samp_beam <= word[25:24];
        samp_data <= word[23:0];
        if (!started) begin
          started = 1;
          start_edge = samp_edge + 1;
        end
        if (word[26])
          track(int'(word[25:24]), samp_edge + 1);
        position++;
        played++;
        if (looping && position == loop_lines) begin
          position = 0;
        end else if (position == lines) begin
          mode = IDLE;
        end
      end
      GARBAGE: begin
        samp_valid <= 1'b1;
        samp_beam <= 2'(garbage_tag);
        samp_data <= 24'($urandom);
        garbage_tag = (garbage_tag + 1) % 4;
      end
      default: begin
        samp_valid <= 1'b0;
        samp_beam <= 2'($urandom);
        samp_data <= 24'($urandom);
      end
    endcase
  end

  // starts at the next clock; the first line is captured one edge later
  task automatic play(bit loop);
    if (loop && loop_lines == 0)
      fail({"stimulus ", case_name, " has no whole round to loop over"});
    looping = loop;
    position = 0;
    played = 0;
    started = 0;
    expected_tag = 0;
    rotations = 0;
    input_flags = '0;
    mode = PLAY;
    @(posedge clk_samp);
    #0.001;
  endtask

  task automatic garbage();
    garbage_tag = 0;
    mode = GARBAGE;
  endtask

  task automatic stop();
    mode = IDLE;
    looping = 0;
  endtask

  function automatic bit playing();
    return mode == PLAY;
  endfunction

  // edge at which rotation r is completed in a continuous stream
  function automatic longint predicted_edge(longint rotation);
    return start_edge + 4 * rotation + 3;
  endfunction

endmodule
