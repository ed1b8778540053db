module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        scrub_enable,
  output logic [3:0]  bank_select,
  input  logic [3:0]  loaded,
  input  logic        pass_running,
  input  logic [15:0] passes_completed,
  input  logic [15:0] single_count,
  input  logic [15:0] double_count,
  input  logic [8:0]  ded_address,
  input  logic        ded_found,
  input  logic        ded_event,
  output logic        gold_request,
  output logic        gold_write,
  output logic [8:0]  gold_address,
  output logic [38:0] gold_codeword,
  input  logic        gold_read_valid,
  input  logic [38:0] gold_read_data,
  input  logic [20:0] fault_flags,
  input  logic [31:0] fault_count,
  output logic [20:0] config_mask,
  output logic [20:0] config_clear,
  output logic        config_double_error,
  input  logic        config_taken
);

  localparam logic [31:0] ID_VALUE = 32'h5046_4254;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRUB_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SCRUB_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SCRUB_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_DED_ADDR = 8'h04;
  localparam logic [7:0] ADDR_GOLD_ADDR = 8'h05;
  localparam logic [7:0] ADDR_GOLD_WDATA = 8'h06;
  localparam logic [7:0] ADDR_GOLD_CHECK = 8'h07;
  localparam logic [7:0] ADDR_GOLD_CMD = 8'h08;
  localparam logic [7:0] ADDR_GOLD_RDATA = 8'h09;
  localparam logic [7:0] ADDR_GOLD_RCHECK = 8'h0a;
  localparam logic [7:0] ADDR_FAULT_FLAGS = 8'h10;
  localparam logic [7:0] ADDR_FAULT_MASK = 8'h11;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h12;

  logic [7:0]  reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [8:0]  gold_pointer;
  logic [6:0]  raw_check;
  logic        raw_enable;
  logic [6:0]  encoded_check;
  logic [31:0] read_data;
  logic [6:0]  read_check;
  logic [20:0] clear_pending;
  logic        double_pending;
  logic        write_flags;

  ring_node u_ring_node (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (ring_in_data),
    .in_frame  (ring_in_frame),
    .out_data  (ring_out_data),
    .out_frame (ring_out_frame),
    .reg_addr  (reg_addr),
    .reg_write (reg_write),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // read multiplexer
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = ID_VALUE;
      ADDR_SCRUB_CTRL: reg_rdata = {24'd0, bank_select, 3'd0, scrub_enable};
      ADDR_SCRUB_STATUS: reg_rdata = {passes_completed, 11'd0, pass_running, loaded};
      ADDR_SCRUB_ERRORS: reg_rdata = {double_count, single_count};
      ADDR_DED_ADDR: reg_rdata = {ded_found, 22'd0, ded_address};
      ADDR_GOLD_ADDR: reg_rdata = {23'd0, gold_pointer};
      ADDR_GOLD_CHECK: reg_rdata = {raw_enable, 24'd0, raw_check};
      ADDR_GOLD_RDATA: reg_rdata = read_data;
      ADDR_GOLD_RCHECK: reg_rdata = {25'd0, read_check};
      ADDR_FAULT_FLAGS: reg_rdata = {11'd0, fault_flags};
      ADDR_FAULT_MASK: reg_rdata = {11'd0, config_mask};
      ADDR_FAULT_COUNT: reg_rdata = fault_count;
      default: reg_rdata = 32'd0;
    endcase
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_enable <= 1'b0;
      bank_select <= 4'd0;
      raw_check <= 7'd0;
      raw_enable <= 1'b0;
      config_mask <= 21'd0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_SCRUB_CTRL: begin
          scrub_enable <= reg_wdata[0];
          bank_select <= reg_wdata[7:4];
        end
        ADDR_GOLD_CHECK: begin
          raw_check <= reg_wdata[6:0];
          raw_enable <= reg_wdata[31];
        end
        ADDR_FAULT_MASK: begin
          config_mask <= reg_wdata[20:0];
        end
        default: begin
        end
      endcase
    end
  end

  // golden copy access from the ring
  secded_encode u_encode (
    .data  (reg_wdata),
    .check (encoded_check)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_pointer <= 9'd0;
      gold_request <= 1'b0;
      gold_write <= 1'b0;
    end else begin
      gold_request <= 1'b0;
      if (reg_write && reg_addr == ADDR_GOLD_ADDR) begin
        gold_pointer <= reg_wdata[8:0];
      end else if (reg_write && reg_addr == ADDR_GOLD_WDATA) begin
        gold_request <= 1'b1;
        gold_write <= 1'b1;
        gold_pointer <= gold_pointer + 9'd1;
      end else if (reg_write && reg_addr == ADDR_GOLD_CMD && reg_wdata[0]) begin
        gold_request <= 1'b1;
        gold_write <= 1'b0;
        gold_pointer <= gold_pointer + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write && (reg_addr == ADDR_GOLD_WDATA || reg_addr == ADDR_GOLD_CMD)) begin
      gold_address <= gold_pointer;
      gold_codeword <= {raw_enable ? raw_check : encoded_check, reg_wdata};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      read_check <= 7'd0;
    end else if (gold_read_valid) begin
      read_data <= gold_read_data[31:0];
      read_check <= gold_read_data[38:32];
    end
  end

  // clears and double errors wait here until the clk_samp transfer takes them
  assign write_flags = reg_write && reg_addr == ADDR_FAULT_FLAGS;
  assign config_clear = clear_pending;
  assign config_double_error = double_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 21'd0;
      double_pending <= 1'b0;
    end else begin
      clear_pending <= (config_taken ? 21'd0 : clear_pending) | (write_flags ? reg_wdata[20:0] : 21'd0);
      double_pending <= (!config_taken && double_pending) || ded_event;
    end
  end

endmodule
