// Partition register slice on the register bus from the top.
module module_regs (
  input  logic         clk,
  input  logic         reset_n,

  // Register bus
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // Control
  output logic         retrain_request,
  input  logic         retrain_taken,
  output logic [7:0]   crc_threshold,
  output logic [15:0]  replay_timeout,

  // Status
  input  logic [3:0]   link_state,
  input  logic         link_up,
  input  logic         status_unrepairable,
  input  logic         status_deskew_failed,
  input  logic         replaying,
  input  logic [19:0]  rx_map,
  input  logic [19:0]  tx_map,
  input  logic [679:0] lane_errors,

  // Lost flits at a partner link-reset
  input  logic         window_dropped,
  input  logic [5:0]   window_count,
  input  logic         partial_lost,

  // Events, in counter order
  input  logic [7:0]   counter_event
);

  localparam int COUNTERS = 8;
  localparam int LANES = 68;

  localparam logic [7:0] INDEX_LINK_CTRL      = 8'd0;
  localparam logic [7:0] INDEX_REPLAY_TIMEOUT = 8'd1;
  localparam logic [7:0] INDEX_LINK_STATUS    = 8'd2;
  localparam logic [7:0] INDEX_RX_REPAIR_MAP  = 8'd3;
  localparam logic [7:0] INDEX_TX_REPAIR_MAP  = 8'd4;
  localparam logic [7:0] INDEX_LOST_FLITS     = 8'd5;
  localparam logic [7:0] INDEX_COUNTER        = 8'd6;
  localparam logic [7:0] INDEX_LANE_ERRORS    = 8'd128;

  // EDGE REGISTERS
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[15:0];
  end

  logic write_now;

  assign write_now = request && write;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retrain_request <= 1'b0;
      crc_threshold <= 8'd8;
      replay_timeout <= 16'd512;
    end else begin
      if (write_now && address == INDEX_LINK_CTRL && write_data[0]) begin
        retrain_request <= 1'b1;
      end else if (retrain_taken) begin
        retrain_request <= 1'b0;
      end
      if (write_now && address == INDEX_LINK_CTRL) begin
        crc_threshold <= write_data[15:8];
      end
      if (write_now && address == INDEX_REPLAY_TIMEOUT) begin
        replay_timeout <= write_data[15:0];
      end
    end
  end

  // LOST FLITS
  logic [15:0] lost_flits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost_flits <= 16'd0;
    end else if (window_dropped) begin
      lost_flits <= 16'(window_count) + 16'(partial_lost);
    end else if (write_now && address == INDEX_LOST_FLITS) begin
      lost_flits <= 16'd0;
    end
  end

  // EVENT COUNTERS
  // A clearing write wins over an increment in the same cycle
  logic [15:0] counter [COUNTERS];

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[k] <= 16'd0;
      end else if (write_now && address == INDEX_COUNTER + 8'(k)) begin
        counter[k] <= 16'd0;
      end else if (counter_event[k] && counter[k] != 16'hFFFF) begin
        counter[k] <= counter[k] + 16'd1;
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int p = 0; p < LANES; p++) begin
      if (address == INDEX_LANE_ERRORS + 8'(p)) begin
        read_value = 32'(lane_errors[10*p +: 10]);
      end
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (address == INDEX_COUNTER + 8'(k)) begin
        read_value = 32'(counter[k]);
      end
    end
    if (address < INDEX_COUNTER) begin
      case (address)
        INDEX_LINK_CTRL:      read_value = {16'd0, crc_threshold, 7'd0, retrain_request};
        INDEX_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
        INDEX_LINK_STATUS:    read_value = {24'd0, replaying, status_deskew_failed, status_unrepairable, link_up, link_state};
        INDEX_RX_REPAIR_MAP:  read_value = {12'd0, rx_map};
        INDEX_TX_REPAIR_MAP:  read_value = {12'd0, tx_map};
        INDEX_LOST_FLITS:     read_value = {16'd0, lost_flits};
        default:              read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_rdata <= 32'd0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
      if (request) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
