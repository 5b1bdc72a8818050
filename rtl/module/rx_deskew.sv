// Per-lane bit-granular deskew aligned to the latest lane's marker.
module rx_deskew #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [271:0] lane_data,
  input  logic [67:0]  lane_used,
  input  logic         search_start,
  input  logic         search,
  output logic [271:0] deskewed_data,
  output logic         frame_marker,        // deskewed_data holds the marker on every used lane
  output logic         aligned,
  output logic         deskew_failed
);

  localparam int LANES = 68;
  localparam int SPREAD_LIMIT = 4 * DESKEW_DEPTH - 1;
  // The marker must land on slot 0, so the latest lane may need up to three
  // bits on top of the spread.
  localparam int DELAY_LIMIT = SPREAD_LIMIT + 3;
  localparam int HISTORY_BITS = DELAY_LIMIT;
  localparam int WINDOW_BITS = HISTORY_BITS + 4;
  localparam int DELAY_BITS = $clog2(DELAY_LIMIT + 2);
  localparam int QUIET_CYCLES = 8;

  // SEARCH CONTROL
  logic [LANES-1:0] detect;
  logic [LANES-1:0] seen;
  logic [LANES-1:0] latest_at_0;
  logic [LANES-1:0] latest_at_1;
  logic [LANES-1:0] latest_at_2;
  logic [LANES-1:0] lane_too_far;
  logic [LANES-1:0] pattern_found;
  logic [LANES-1:0] found_delayed;
  logic             search_open;
  logic             armed;
  logic [3:0]       quiet_count;
  logic             all_seen;
  logic             check_spread;
  logic [1:0]       latest_offset;

  assign all_seen = &(seen | detect | ~lane_used);
  assign search_open = search && armed && !aligned;

  // Arm after a gap with no marker on any lane, so that the search starts at
  // the head of a marker group rather than inside it.
  always_ff @(posedge clk) begin
    if (!reset_n || search_start) begin
      armed <= 1'b0;
      quiet_count <= 4'd0;
      aligned <= 1'b0;
      check_spread <= 1'b0;
      latest_offset <= 2'd0;
      deskew_failed <= 1'b0;
    end else if (search) begin
      if (!armed) begin
        if (|(found_delayed & lane_used)) begin
          quiet_count <= 4'd0;
        end else if (quiet_count == 4'(QUIET_CYCLES - 1)) begin
          armed <= 1'b1;
        end else begin
          quiet_count <= quiet_count + 4'd1;
        end
      end

      check_spread <= armed && !aligned && all_seen;
      if (armed && !aligned && all_seen) begin
        aligned <= 1'b1;
        latest_offset <= |latest_at_0 ? 2'd0 : |latest_at_1 ? 2'd1 : |latest_at_2 ? 2'd2 : 2'd3;
      end

      if (check_spread && |lane_too_far) begin
        deskew_failed <= 1'b1;
      end
    end
  end

  // LANES
  // Marker detection is registered before the search uses it, so every step of the search is a cycle later
  // than the window it looked at. Each lane starts its delay count one cycle later too, so the delays, which
  // only count the cycles between the lanes' markers, come out the same.
  logic [LANES-1:0] lane_output_marker;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [HISTORY_BITS-1:0] history;
    logic [WINDOW_BITS-1:0]  window;          // bit 0 newest
    logic [WINDOW_BITS-1:0]  shifted;
    logic [DELAY_BITS-1:0]   delay;
    logic [1:0]              offset;
    logic [1:0]              offset_delayed;

    assign window = {history, lane_data[4*p], lane_data[4*p+1], lane_data[4*p+2], lane_data[4*p+3]};

    always_ff @(posedge clk) begin
      history <= window[HISTORY_BITS-1:0];
    end

    // Marker starting in this cycle's slot 0 or up to three bits earlier
    always_comb begin
      pattern_found[p] = 1'b1;
      offset = 2'd0;
      if (window[6:3] == 4'b1111) begin
        offset = 2'd3;
      end else if (window[5:2] == 4'b1111) begin
        offset = 2'd2;
      end else if (window[4:1] == 4'b1111) begin
        offset = 2'd1;
      end else if (window[3:0] == 4'b1111) begin
        offset = 2'd0;
      end else begin
        pattern_found[p] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        found_delayed[p] <= 1'b0;
        offset_delayed <= 2'd0;
      end else begin
        found_delayed[p] <= pattern_found[p];
        offset_delayed <= offset;
      end
    end

    assign detect[p] = search_open && lane_used[p] && !seen[p] && found_delayed[p];
    assign latest_at_0[p] = detect[p] && offset_delayed == 2'd0;
    assign latest_at_1[p] = detect[p] && offset_delayed == 2'd1;
    assign latest_at_2[p] = detect[p] && offset_delayed == 2'd2;
    assign lane_too_far[p] = lane_used[p] && 32'(delay) > SPREAD_LIMIT + 32'(latest_offset);

    // Delay counts bits from this lane's marker to the latest lane's slot 0
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        seen[p] <= 1'b0;
        delay <= '0;
      end else if (search_start) begin
        seen[p] <= 1'b0;
      end else if (detect[p]) begin
        seen[p] <= 1'b1;
        delay <= DELAY_BITS'(offset_delayed);
      end else if (search && seen[p] && !aligned) begin
        if (32'(delay) + 4 > DELAY_LIMIT) begin
          delay <= DELAY_BITS'(DELAY_LIMIT + 1);
        end else begin
          delay <= delay + DELAY_BITS'(4);
        end
      end
    end

    assign shifted = window >> delay;

    always_ff @(posedge clk) begin
      deskewed_data[4*p+0] <= shifted[3];
      deskewed_data[4*p+1] <= shifted[2];
      deskewed_data[4*p+2] <= shifted[1];
      deskewed_data[4*p+3] <= shifted[0];
    end

    assign lane_output_marker[p] = !lane_used[p] || deskewed_data[4*p +: 4] == 4'b1111;
  end

  // The marker is read from the deskew output register, so the barrel shift stays off this path
  logic aligned_delayed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned_delayed <= 1'b0;
    end else begin
      aligned_delayed <= aligned;
    end
  end

  assign frame_marker = aligned_delayed && &lane_output_marker;

endmodule
